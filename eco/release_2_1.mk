# Release 2.1: the no-temporal-reference flag in bit 53, a metal-only functional ECO on the 1 GHz grade. The
# patch is applied to a copy of the grade's patched tree, and the copy's cases are written again by its own
# generator.
R21_NAME = release_2_1
R21_DIR = $(BUILD)/$(R21_NAME)
R21_TREE = $(R21_DIR)/tree
R21_PATCH = eco/$(R21_NAME).patch

# the grade's copy that the patch applies to; another folder holding a built tree and its design.json can
# stand in, read only
R21_BASE_DIR = $(GRADE_DIR)
R21_BASE_TREE = $(R21_BASE_DIR)/tree

# the files that the copy takes from the tree
R21_SOURCES = $(sort $(GRADE_SOURCES) $(R21_PATCH) eco/$(R21_NAME).mk eco/design_json.py scripts/compare_cases.py)

.PHONY: r21_tree r21_test

r21_tree: $(R21_DIR)/design.json

# patched copy of the grade's copy, with the cases written again by its own generator
$(R21_DIR)/tree.sha256: $(R21_SOURCES) $(R21_BASE_DIR)/tree.sha256 FORCE
	$(call update_stamp,$^,patch generate release 2.1 on $(R21_BASE_TREE))

$(R21_DIR)/design.json: $(R21_DIR)/tree.sha256 $(R21_BASE_DIR)/design.json eco/design_json.py
	rm -rf $(R21_TREE)
	mkdir -p $(R21_TREE)
	rsync -a $(R21_BASE_TREE)/ $(R21_TREE)/
	patch -p1 -d $(R21_TREE) --no-backup-if-mismatch -s < $(R21_PATCH)
	cd $(R21_TREE) && touch -r $(abspath $(R21_PATCH)) $$(sed -n 's|^+++ b/||p' $(abspath $(R21_PATCH)))
	cd $(R21_TREE) && python3 model/gen_cases.py > $(abspath $(R21_DIR))/gen_cases.log
	python3 eco/design_json.py $(R21_TREE) $@

# model tests of the copy, and its cases against release 2.0's: bit 53 alone may differ, and only in the
# profiles of the first two complete frames after each pixel reset. The crossing run gains the frames that show
# the flag, after its own trials
r21_test: $(R21_DIR)/design.json
	cd $(R21_TREE) && python3 -m pytest -q tests
	python3 scripts/compare_cases.py --before $(R21_BASE_TREE)/tests/cases --after $(R21_TREE)/tests/cases \
	  --no-temporal-bit 53 --extended crossing

# the same and the copy's bench, for continuous integration; coverage, mutants and the planted faults are left
# to the whole sign-off
.PHONY: r21_check
r21_check: r21_test
	signoff run $(R21_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(R21_DIR)/signoff_check \
	  -j $(THREADS)

# The metal-only change. The copy's RTL is synthesized by its own flow, the changed registers' cones are cut
# at nets that release 2.0 already has and mapped onto its spare cells (eco/spare_cone.py), and the edits
# are made on release 2.0's routed database, where only the changed nets are routed again. A first round
# is timed on extracted wires and writes spare hold cells for the ends under the ECO stage's hold target;
# the second round makes the plan and those repairs from the start again and must leave no repair.
R21_CONFIG = signoff/$(DESIGN)_2_1.toml
R21_BUILD = $(abspath $(R21_DIR))/build
R21_VARIABLES = BUILD=$(R21_BUILD) FLOW_SETTINGS=grade/settings_1ghz.tcl SYNTH_FLAVOURS="LVT SLVT RVT" \
  THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)
r21_make = $(MAKE) --no-print-directory -C $(R21_TREE) $(R21_VARIABLES)
R21_SYNTH = $(R21_BUILD)/synth/$(DESIGN).v
# the change's layout and views stand outside the copy's build folder, whose own flow would build a layout there
R21_FINISH = $(abspath $(R21_DIR))/finish
R21_ODB = $(R21_FINISH)/$(DESIGN).odb
R21_DEF = $(R21_FINISH)/$(DESIGN).def
R21_GDS = $(R21_FINISH)/$(DESIGN).gds
R21_VIEWS = $(abspath $(R21_DIR))/views
R21_RELEASE_VIEWS = views/release_2_1
R21_CHECKS = $(R21_DIR)/checks
R21_SETTINGS = grade/settings_1ghz.tcl
R21_SDC = $(R21_TREE)/constraints/func.sdc
# the setup guard of the grade, which the estimate before routing is held to
R21_SETUP_GUARD = 10
SPARE_LIBS = $(foreach group,INVBUF_LVT_SS_nldm_220122 SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 \
  OA_LVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 \
  OA_RVT_SS_nldm_211120 INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 \
  OA_SLVT_SS_nldm_211120,$(PLATFORM_LIB)/asap7sc7p5t_$(group).lib.gz) \
  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
PLATFORM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
R21_START_DB = $(GRADE_ODB)
R21_START_DEF = $(GRADE_DEF)
# The changed nets keep three tracks clear of every clock wire on its own layer and, from M4 up, one track clear
# of its footprint on the layers just above and below, so that the clock nets keep release 2.0's extraction
# closely enough for the clock figures to stay release 2.0's.
r21_env = FLOW_SETTINGS=$(R21_SETTINGS) FUNC_SDC=$(R21_SDC) ECO_CLOCK_HALO=3 ECO_CLOCK_CROSS=1 ECO_CLOCK_CROSS_FROM=M4

.PHONY: r21_synth r21_cone r21_layout r21_gds r21_views r21_release_views r21_equiv r21_layout_checks \
  r21_signoff r21_slack r21_memory_hold r21_timing r21_picture

r21_synth: $(R21_DIR)/design.json
	$(r21_make) synth

# the plan: changed registers, taps, gates per register and the spare cells that make them
$(R21_DIR)/cone/inputs.sha256: $(R21_DIR)/design.json eco/spare_cone.py eco/cone.py FORCE
	$(call update_stamp,$(filter-out FORCE,$^) $(R21_START_DEF),spare cone)

$(R21_DIR)/cone/edits.tcl: $(R21_DIR)/cone/inputs.sha256
	$(r21_make) synth
	python3 eco/spare_cone.py --release $(GRADE_VIEWS)/$(DESIGN).v --patched $(R21_SYNTH) --lib $(SPARE_LIBS) \
	  --lef $(CELL_LEFS) --def $(R21_START_DEF) --report $(R21_DIR)/cone/cone.txt --taps $(R21_DIR)/cone/taps.tsv \
	  --edits $@.new --registers $(R21_DIR)/cone/registers.txt --depth 4 --extra 1 --prefix eco_2_1
	mv $@.new $@

r21_cone: $(R21_DIR)/cone/edits.tcl

# One round of a metal-only change on spare cells: edits, output folder, finish folder, environment, start
# database and DEF, setup guard of the estimate, prefix of new names. Release 3.1 runs the same round.
define spare_round
	@mkdir -p $(2)
	$(4) ECO_START_DB=$(5) ECO_EDITS="$(1)" ECO_OUTPUT=$(2)/layout ECO_SETUP_GUARD=$(7) \
	  $(call pnr_run,eco/spare_layout.tcl,$(2)/layout.log) > /dev/null || { grep "^eco:\|rror" $(2)/layout.log | tail -20; exit 1; }
	@grep "^eco:" $(2)/layout.log
	python3 eco/splice_def.py --edited $(2)/layout/edited.def --scratch $(2)/layout/scratch.def \
	  --nets $(2)/layout/changed_nets.txt --release $(6) --output $(2)/layout/spliced.def
	$(4) ECO_SPLICED_DEF=$(2)/layout/spliced.def ECO_ROUTED_DB=$(2)/layout/routed.odb \
	  $(call pnr_run,eco/spare_import.tcl,$(2)/import.log) > /dev/null || { grep "^eco:\|rror" $(2)/import.log | tail; exit 1; }
	$(4) ECO_ROUTED_DB=$(2)/layout/routed.odb ECO_OUTPUT=$(3) ECO_USED=$(2)/layout/used_cells.txt \
	  ECO_REPAIR_EDITS=$(2)/repair.tcl ECO_PREFIX=$(8) \
	  $(call pnr_run,eco/spare_finish.tcl,$(2)/finish.log) > /dev/null || { grep "^eco:\|rror" $(2)/finish.log | tail; exit 1; }
	@grep "^eco:" $(2)/finish.log
endef

# one round of release 2.1's layout: edits, output folder, finish folder
r21_round = $(call spare_round,$(1),$(2),$(3),$(r21_env),$(R21_START_DB),$(R21_START_DEF),$(R21_SETUP_GUARD),eco_2_1)

R21_ROUND_SCRIPTS = eco/spare_layout.tcl eco/splice_def.py eco/spare_import.tcl eco/spare_finish.tcl flow/settings.tcl \
  $(R21_SETTINGS)
$(R21_DIR)/round_a/inputs.sha256: $(R21_DIR)/cone/edits.tcl $(R21_ROUND_SCRIPTS) FORCE
	$(call update_stamp,$(filter-out FORCE,$^) $(R21_START_DB) $(R21_SDC),$(r21_env) round a)

$(R21_DIR)/round_a/repair.tcl: $(R21_DIR)/round_a/inputs.sha256
	$(call r21_round,$(abspath $(R21_DIR))/cone/edits.tcl,$(R21_DIR)/round_a,$(R21_DIR)/round_a/finish)

$(R21_DIR)/round_b/inputs.sha256: $(R21_DIR)/round_a/repair.tcl $(R21_DIR)/round_a/inputs.sha256 FORCE
	$(call update_stamp,$(filter-out FORCE,$^) $(R21_DIR)/cone/edits.tcl,round b)

$(R21_ODB) $(R21_DEF) &: $(R21_DIR)/round_b/inputs.sha256
	$(call r21_round,$(abspath $(R21_DIR))/cone/edits.tcl $(abspath $(R21_DIR))/round_a/repair.tcl,$(R21_DIR)/round_b,$(R21_FINISH))
	@! grep -q "^eco_connect" $(R21_DIR)/round_b/repair.tcl || { echo "r21: the second round still leaves hold misses"; \
	  rm -f $(R21_ODB) $(R21_DEF); exit 1; }

r21_layout: $(R21_DEF)

$(R21_GDS): $(R21_DEF) scripts/merge_gds.py
	klayout -b -r scripts/merge_gds.py -rd def_file=$(R21_DEF) -rd output=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty='fake.*' > $(R21_FINISH)/merge_gds.log 2>&1 \
	  || { tail -20 $(R21_FINISH)/merge_gds.log; exit 1; }

r21_gds: $(R21_GDS)

# hand-off views of release 2.1, by the copy's own view rules
r21_views: $(R21_GDS)
	$(r21_make) views STAGE_DB=$(R21_ODB) VIEWS_DIR=$(R21_VIEWS)

r21_release_views: r21_views
	mkdir -p $(R21_RELEASE_VIEWS)
	cp $(addprefix $(R21_VIEWS)/,$(RELEASE_VIEWS)) $(R21_RELEASE_VIEWS)/

# the routed netlist against the copy's RTL; the spare flip-flops that hold the new registers take the
# registers' names in the compared copy, from the plan
r21_equiv: $(R21_DEF)
	cd $(R21_TREE) && tools/equiv.sh $(R21_DEF) $(R21_BUILD)/synth $(abspath $(R21_DIR))/equiv $(THREADS) \
	  $(abspath $(R21_DIR))/cone/registers.txt

r21_signoff: $(R21_GDS) r21_views
	signoff run $(R21_CONFIG) -D build=$(BUILD) --out $(R21_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

r21_slack: $(R21_GDS)
	signoff run $(R21_CONFIG) -D build=$(BUILD) --only slack,electrical --out $(R21_DIR)/signoff_slack -j $(SIGNOFF_JOBS)

# clock figures of the change beside the release's: the same tree, so the same figures
R21_CLOCK_LOGS = $(R21_FINISH)/clock_figures.log $(VIEW_CORNERS:%=$(R21_FINISH)/clock_corners_%.log)
GRADE_CLOCK_LOGS = $(GRADE_BUILD)/finish/clock_figures.log $(VIEW_CORNERS:%=$(GRADE_BUILD)/finish/clock_corners_%.log)

# the project's own checks of the routed change
r21_layout_checks: r21_views
	@mkdir -p $(R21_CHECKS)
	@failed=""; \
	python3 scripts/rule_figures.py --def $(R21_DEF) --lef $(RULE_LEFS) || failed="$$failed rule_figures"; \
	{ BUILD_DIR=$(R21_DIR) $(r21_env) $(call pnr_run,scripts/clock_figures.tcl,$(R21_FINISH)/clock_figures.log) > /dev/null \
	  && grep "^clock_figures:\|^FIGURE" $(R21_FINISH)/clock_figures.log; } || failed="$$failed clock_figures"; \
	for corner in $(VIEW_CORNERS); do \
	  { BUILD_DIR=$(R21_DIR) $(r21_env) CORNER=$$corner CLOCK_SPEF=$(R21_VIEWS)/$(DESIGN)_$$corner.spef \
	    $(call pnr_run,scripts/clock_corners.tcl,$(R21_FINISH)/clock_corners_$$corner.log) > /dev/null \
	    && grep "^clock_corners:" $(R21_FINISH)/clock_corners_$$corner.log; } || failed="$$failed clock_corners_$$corner"; \
	done; \
	python3 scripts/compare_clocks.py --release $(GRADE_CLOCK_LOGS) --change $(R21_CLOCK_LOGS) || failed="$$failed clock_equal"; \
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(R21_DEF) SCAN_CHAINS=$(GRADE_BUILD)/scan_stitch/scan_chains.txt \
	  CHECKS_DIR=$(R21_CHECKS) || failed="$$failed scan-shift"; \
	$(r21_make) four-state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_LAYOUT=$(R21_DEF) CHECKS_DIR=$(R21_CHECKS) \
	  || failed="$$failed four-state-gates"; \
	$(MAKE) --no-print-directory vt-mix VT_LAYOUT=$(R21_DEF) SLVT_LIMIT=$(GRADE_VT_LIMIT) || failed="$$failed vt-mix"; \
	$(MAKE) --no-print-directory r21_spares || failed="$$failed spares"; \
	$(MAKE) --no-print-directory r21_masks || failed="$$failed masks"; \
	if [ -n "$$failed" ]; then echo "r21_layout_checks: failed:$$failed"; exit 1; fi; \
	echo "r21_layout_checks: every check passed"

# hold at the memory inputs at FF on sign-off's parasitics, against the 20 ps margin
r21_memory_hold: $(R21_DIR)/signoff/parasitics/FF.spef
	@mkdir -p $(R21_CHECKS)
	MEMORY_HOLD_DB=$(R21_ODB) MEMORY_HOLD_SPEF=$(R21_DIR)/signoff/parasitics/FF.spef \
	  MEMORY_HOLD_MARGIN=$(MEMORY_HOLD_MARGIN) MEMORY_HOLD_REPORT=$(R21_CHECKS)/memory_hold.rpt FUNC_SDC=$(R21_SDC) \
	  $(call pnr_run,scripts/memory_hold.tcl,$(R21_CHECKS)/memory_hold.log) > /dev/null \
	  || { tail -20 $(R21_CHECKS)/memory_hold.log; exit 1; }
	@grep "^memory_hold:" $(R21_CHECKS)/memory_hold.log

$(R21_DIR)/signoff/parasitics/FF.spef:
	@test -f $@ || { echo "r21_memory_hold: $@ is missing; make r21_signoff writes it"; exit 1; }

# timing by unit on sign-off's parasitics, and the port arcs of the output beat against release 2.0's views
r21_timing: $(R21_DIR)/design.json
	@mkdir -p $(R21_DIR)/analysis
	@test -f $(R21_DIR)/signoff/parasitics/SS.spef || { echo "r21_timing: the sign-off parasitics are missing"; exit 1; }
	ANALYSIS_DB=$(R21_ODB) ANALYSIS_SPEF=$(R21_DIR)/signoff/parasitics/SS.spef ANALYSIS_SDC=$(R21_SDC) \
	  ANALYSIS_REPORT=$(R21_DIR)/analysis/release_2_1.tsv ANALYSIS_FROM="m_axis_tready" \
	  $(call pnr_run,scripts/period_analysis.tcl,$(R21_DIR)/analysis/release_2_1.log) > /dev/null \
	  || { tail -20 $(R21_DIR)/analysis/release_2_1.log; exit 1; }
	@grep "^period_analysis:" $(R21_DIR)/analysis/release_2_1.log
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/port_arcs.py $(GRADE_RELEASE_VIEWS)/$(DESIGN)_$$corner.lib $(R21_VIEWS)/$(DESIGN)_$$corner.lib \
	    --ports "m_axis_tdata[52]" "m_axis_tdata[53]" "m_axis_tdata[54]" "m_axis_tdata[55]" m_axis_tready || exit 1; \
	done

# close view of the change for the documents; selection needs the GUI, drawn off screen
r21_picture: $(R21_DEF) eco/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R21_DEF) PICTURE_PNG=$(R21_DIR)/change_full.png \
	  PICTURE_CELLS=$(R21_DIR)/round_b/layout/used_cells.txt PICTURE_NETS=$(R21_DIR)/round_b/layout/changed_nets.txt \
	  openroad -gui -no_init -no_splash -exit eco/spare_picture.tcl > $(R21_DIR)/picture.log 2>&1 \
	  || { tail -20 $(R21_DIR)/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(R21_DIR)/change_full.png $(R21_DIR)/change.png --factor 2

# the masks: a by-layer XOR of release 2.1's GDS against release 2.0's, every base layer identical, and the
# power grid above the signal layers too
r21_masks: $(R21_GDS)
	@mkdir -p $(R21_CHECKS)
	python3 scripts/mask_compare.py --before $(GRADE_BUILD)/finish/$(DESIGN).gds --after $(R21_GDS) \
	  --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --held V7 M8 V8 M9 \
	  --threads $(THREADS) > $(R21_CHECKS)/mask_compare.log || { cat $(R21_CHECKS)/mask_compare.log; exit 1; }
	@grep -v "^mask_compare:   " $(R21_CHECKS)/mask_compare.log

# the spares after the change: used by group and type, the mix left, every unused one still tied
r21_spares: $(R21_DEF)
	python3 scripts/spare_report.py --release $(GRADE_DEF) --def $(R21_DEF) \
	  --planned-gates $$(sed -n 's/^spare gates \([0-9]*\),.*/\1/p' $(R21_DIR)/cone/cone.txt) \
	  --planned-flip-flops $$(sed -n 's/^spare gates [0-9]*, spare flip-flops \([0-9]*\),.*/\1/p' $(R21_DIR)/cone/cone.txt)

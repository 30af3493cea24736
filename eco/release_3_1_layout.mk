# The metal-only change of release 3.1 on release 3.0's routed layout. The copy's RTL is synthesized by its
# own flow with the derivative's settings, the changed registers' cones are cut at release 3.0's nets of
# equal function and at the copy's named wires and mapped onto release 3.0's spare cells, and the edits are
# made on release 3.0's routed database, where only the changed nets are routed again. Both rounds time the
# routed wires at SS, TT and FF and hold the memory inputs to the derivative's own hold target.
R31_BUILD = $(abspath $(R31_DIR))/build
R31_SETTINGS = $(K4_SETTINGS)
R31_VARIABLES = BUILD=$(R31_BUILD) FLOW_SETTINGS=$(R31_SETTINGS) SYNTH_FLAVOURS="LVT SLVT RVT" THREADS=$(THREADS) \
  SIGNOFF_JOBS=$(SIGNOFF_JOBS)
r31_make = $(MAKE) --no-print-directory -C $(R31_TREE) $(R31_VARIABLES)
R31_SYNTH = $(R31_BUILD)/synth/$(DESIGN).v
# the change's layout and views stand outside the copy's build folder, whose own flow would build a layout there
R31_FINISH = $(abspath $(R31_DIR))/finish
R31_ODB = $(R31_FINISH)/$(DESIGN).odb
R31_DEF = $(R31_FINISH)/$(DESIGN).def
R31_GDS = $(R31_FINISH)/$(DESIGN).gds
R31_VIEWS = $(abspath $(R31_DIR))/views
R31_RELEASE_VIEWS = views/release_3_1
R31_CHECKS = $(abspath $(R31_DIR))/checks
R31_SDC = $(R31_TREE)/constraints/func.sdc
R31_START_DB = $(K4_ODB)
R31_START_DEF = $(K4_DEF)
R31_RELEASE_NETLIST = $(K4_VIEWS)/$(DESIGN).v
R31_SETUP_GUARD = 10

# The plan's cut points: each queue entry's load select, read term and the head selection, named in the
# copy's output unit. The history's bit 38 was written from release 3.0's word register, which the copy keeps
# unread; the three hold cells that release 3.0 put in front of the memory pin stay there, the new tree
# feeding the first of them.
R31_CUTS = 'stream.queue_list_full_load*' 'stream.queue_list_full_read*' stream.queue_head_list_full
R31_NEW_PIN = history.memory.memory/wd_in[38]
R31_CONE_OPTIONS = --depth 4 --extra 1 --prefix eco_3_1 --cut $(R31_CUTS) --memory-inputs \
  --near-loads --keep-pin-buffers --tap-load-cost 10 --x-safe

# The rounds time SS, TT and FF, and hold the memory inputs to memory_hold_target on the flow's timing; the
# spare hold cell nearest the history's new write pin is kept for that pin. Hold ends that release 3.0
# already had, timed the same way, are repaired only where the change makes them worse. The tracks beside
# the clock wires are closed to the changed nets, so that the clock figures stay release 3.0's.
R31_HOLD_BASELINE = $(abspath $(R31_DIR))/release_timing/hold_ends.tsv
r31_env = FLOW_SETTINGS=$(R31_SETTINGS) FUNC_SDC=$(R31_SDC) ECO_CORNERS="slow typical fast" ECO_MEMORY_HOLD=1 \
  ECO_RESERVED_PINS="$(R31_NEW_PIN)" ECO_HOLD_BASELINE=$(R31_HOLD_BASELINE) ECO_CLOCK_HALO=3

.PHONY: r31_synth r31_cone r31_layout r31_gds r31_views r31_release_views r31_equiv r31_layout_checks r31_signoff \
  r31_slack r31_memory_hold r31_timing r31_picture r31_masks r31_spares

r31_synth: $(R31_DIR)/design.json
	$(r31_make) synth

# the plan: changed registers and pins, taps, cut points, gates per register and the spare cells that make
# them; the options are read from this file's content
$(R31_DIR)/cone/inputs.sha256: $(R31_DIR)/design.json eco/spare_cone.py eco/cone.py eco/release_3_1_layout.mk FORCE \
  | k4_views
	$(call update_stamp,$(filter-out FORCE,$^) $(R31_START_DEF) $(R31_RELEASE_NETLIST),spare cone)

$(R31_DIR)/cone/edits.tcl: $(R31_DIR)/cone/inputs.sha256
	$(r31_make) synth
	python3 eco/spare_cone.py --release $(R31_RELEASE_NETLIST) --patched $(R31_SYNTH) --lib $(SPARE_LIBS) \
	  --lef $(CELL_LEFS) --def $(R31_START_DEF) --report $(R31_DIR)/cone/cone.txt --taps $(R31_DIR)/cone/taps.tsv \
	  --edits $@.new --registers $(R31_DIR)/cone/registers.txt $(R31_CONE_OPTIONS)
	mv $@.new $@

r31_cone: $(R31_DIR)/cone/edits.tcl

# release 3.0 timed by the rounds' own finish stage, for its hold ends
$(R31_DIR)/release_timing/inputs.sha256: $(R31_DIR)/design.json eco/spare_finish.tcl flow/settings.tcl $(R31_SETTINGS) \
  FORCE | k4_gds
	$(call update_stamp,$(filter-out FORCE,$^) $(R31_START_DB) $(R31_SDC),$(r31_env) release timing)

$(R31_HOLD_BASELINE): $(R31_DIR)/release_timing/inputs.sha256
	: > $(R31_DIR)/release_timing/no_cells.txt
	$(r31_env) ECO_HOLD_BASELINE= ECO_ROUTED_DB=$(R31_START_DB) ECO_OUTPUT=$(R31_DIR)/release_timing \
	  ECO_USED=$(R31_DIR)/release_timing/no_cells.txt ECO_REPAIR_EDITS=$(R31_DIR)/release_timing/repair.tcl \
	  ECO_PREFIX=eco_3_1 $(call pnr_run,eco/spare_finish.tcl,$(R31_DIR)/release_timing/finish.log) > /dev/null \
	  || { grep "^eco:\|rror" $(R31_DIR)/release_timing/finish.log | tail; exit 1; }
	@grep "^eco:" $(R31_DIR)/release_timing/finish.log

r31_round = $(call spare_round,$(1),$(2),$(3),$(r31_env),$(R31_START_DB),$(R31_START_DEF),$(R31_SETUP_GUARD),eco_3_1)

R31_ROUND_SCRIPTS = eco/spare_layout.tcl eco/splice_def.py eco/spare_import.tcl eco/spare_finish.tcl flow/settings.tcl \
  $(R31_SETTINGS)
$(R31_DIR)/round_a/inputs.sha256: $(R31_DIR)/cone/edits.tcl $(R31_HOLD_BASELINE) $(R31_ROUND_SCRIPTS) FORCE
	$(call update_stamp,$(filter-out FORCE,$^) $(R31_START_DB) $(R31_SDC),$(r31_env) round a)

$(R31_DIR)/round_a/repair.tcl: $(R31_DIR)/round_a/inputs.sha256
	$(call r31_round,$(abspath $(R31_DIR))/cone/edits.tcl,$(R31_DIR)/round_a,$(R31_DIR)/round_a/finish)

$(R31_DIR)/round_b/inputs.sha256: $(R31_DIR)/round_a/repair.tcl $(R31_DIR)/round_a/inputs.sha256 FORCE
	$(call update_stamp,$(filter-out FORCE,$^) $(R31_DIR)/cone/edits.tcl,round b)

$(R31_ODB) $(R31_DEF) &: $(R31_DIR)/round_b/inputs.sha256
	$(call r31_round,$(abspath $(R31_DIR))/cone/edits.tcl $(abspath $(R31_DIR))/round_a/repair.tcl,$(R31_DIR)/round_b,$(R31_FINISH))
	@! grep -q "^eco_connect" $(R31_DIR)/round_b/repair.tcl || { echo "r31: the second round still leaves hold misses"; \
	  rm -f $(R31_ODB) $(R31_DEF); exit 1; }

r31_layout: $(R31_DEF)

$(R31_GDS): $(R31_DEF) scripts/merge_gds.py
	klayout -b -r scripts/merge_gds.py -rd def_file=$(R31_DEF) -rd output=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty='fake.*' > $(R31_FINISH)/merge_gds.log 2>&1 \
	  || { tail -20 $(R31_FINISH)/merge_gds.log; exit 1; }

r31_gds: $(R31_GDS)

# hand-off views of release 3.1, by the copy's own view rules
r31_views: $(R31_GDS)
	$(r31_make) views STAGE_DB=$(R31_ODB) VIEWS_DIR=$(R31_VIEWS)

r31_release_views: r31_views
	mkdir -p $(R31_RELEASE_VIEWS)
	cp $(addprefix $(R31_VIEWS)/,$(RELEASE_VIEWS)) $(R31_RELEASE_VIEWS)/

# the routed netlist against the copy's RTL; the spare flip-flops that hold the new registers take the
# registers' names in the compared copy, from the plan
r31_equiv: $(R31_DEF)
	cd $(R31_TREE) && tools/equiv.sh $(R31_DEF) $(R31_BUILD)/synth $(abspath $(R31_DIR))/equiv $(THREADS) \
	  $(abspath $(R31_DIR))/cone/registers.txt

r31_signoff: $(R31_GDS) r31_views
	signoff run $(R31_CONFIG) -D build=$(BUILD) --out $(R31_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# the groups of sign-off that the layout alone decides, between layouts
r31_slack: $(R31_GDS)
	signoff run $(R31_CONFIG) -D build=$(BUILD) --only slack,electrical,frozen,goals --out $(R31_DIR)/signoff_try \
	  -j $(SIGNOFF_JOBS)

# clock figures of the change beside the release's: the same tree, so the same figures
R31_CLOCK_LOGS = $(R31_FINISH)/clock_figures.log $(VIEW_CORNERS:%=$(R31_FINISH)/clock_corners_%.log)
K4_CLOCK_LOGS = $(K4_BUILD)/finish/clock_figures.log $(VIEW_CORNERS:%=$(K4_BUILD)/finish/clock_corners_%.log)

# the project's own checks of the routed change
r31_layout_checks: r31_views
	@mkdir -p $(R31_CHECKS)
	@failed=""; \
	python3 scripts/rule_figures.py --def $(R31_DEF) --lef $(RULE_LEFS) || failed="$$failed rule_figures"; \
	{ BUILD_DIR=$(R31_DIR) $(r31_env) $(call pnr_run,scripts/clock_figures.tcl,$(R31_FINISH)/clock_figures.log) > /dev/null \
	  && grep "^clock_figures:\|^FIGURE" $(R31_FINISH)/clock_figures.log; } || failed="$$failed clock_figures"; \
	for corner in $(VIEW_CORNERS); do \
	  { BUILD_DIR=$(R31_DIR) $(r31_env) CORNER=$$corner CLOCK_SPEF=$(R31_VIEWS)/$(DESIGN)_$$corner.spef \
	    $(call pnr_run,scripts/clock_corners.tcl,$(R31_FINISH)/clock_corners_$$corner.log) > /dev/null \
	    && grep "^clock_corners:" $(R31_FINISH)/clock_corners_$$corner.log; } || failed="$$failed clock_corners_$$corner"; \
	done; \
	for log in $(K4_CLOCK_LOGS); do \
	  test -f $$log || { $(k4_make) clock_figures clock_corners > /dev/null; break; }; \
	done; \
	python3 scripts/compare_clocks.py --release $(K4_CLOCK_LOGS) --change $(R31_CLOCK_LOGS) || failed="$$failed clock_equal"; \
	$(r31_make) scan-shift SCAN_LAYOUT=$(R31_DEF) SCAN_CHAINS=$(K4_BUILD)/scan_stitch/scan_chains.txt \
	  CHECKS_DIR=$(R31_CHECKS) || failed="$$failed scan-shift"; \
	$(r31_make) four-state CHECKS_DIR=$(R31_CHECKS) || failed="$$failed four-state"; \
	$(r31_make) four-state FOUR_STATE_LAYOUT=$(R31_DEF) CHECKS_DIR=$(R31_CHECKS) || failed="$$failed four-state-gates"; \
	$(r31_make) vt-mix VT_LAYOUT=$(R31_DEF) SLVT_LIMIT=$(K4_VT_LIMIT) || failed="$$failed vt-mix"; \
	$(MAKE) --no-print-directory r31_spares || failed="$$failed spares"; \
	$(MAKE) --no-print-directory r31_masks || failed="$$failed masks"; \
	if [ -n "$$failed" ]; then echo "r31_layout_checks: failed:$$failed"; exit 1; fi; \
	echo "r31_layout_checks: every check passed"

# hold at the memory inputs at FF on sign-off's parasitics, against the 20 ps margin, the new pin named
r31_memory_hold: $(R31_DIR)/signoff/parasitics/FF.spef
	@mkdir -p $(R31_CHECKS)
	MEMORY_HOLD_DB=$(R31_ODB) MEMORY_HOLD_SPEF=$(R31_DIR)/signoff/parasitics/FF.spef \
	  MEMORY_HOLD_MARGIN=$(MEMORY_HOLD_MARGIN) MEMORY_HOLD_REPORT=$(R31_CHECKS)/memory_hold.rpt FUNC_SDC=$(R31_SDC) \
	  MEMORY_HOLD_PINS="$(R31_NEW_PIN)" \
	  $(call pnr_run,scripts/memory_hold.tcl,$(R31_CHECKS)/memory_hold.log) > /dev/null \
	  || { tail -20 $(R31_CHECKS)/memory_hold.log; exit 1; }
	@grep "^memory_hold:" $(R31_CHECKS)/memory_hold.log

$(R31_DIR)/signoff/parasitics/FF.spef $(R31_DIR)/signoff/parasitics/SS.spef:
	@test -f $@ || { echo "r31: $@ is missing; make r31_signoff writes it"; exit 1; }

# timing by unit on sign-off's parasitics at SS, and the port arcs of the output beat against release 3.0's
# views
r31_timing: $(R31_DIR)/signoff/parasitics/SS.spef
	@mkdir -p $(R31_DIR)/analysis
	ANALYSIS_DB=$(R31_ODB) ANALYSIS_SPEF=$(R31_DIR)/signoff/parasitics/SS.spef ANALYSIS_SDC=$(R31_SDC) \
	  ANALYSIS_REPORT=$(R31_DIR)/analysis/release_3_1.tsv ANALYSIS_FROM="m_axis_tready" \
	  $(call pnr_run,scripts/period_analysis.tcl,$(R31_DIR)/analysis/release_3_1.log) > /dev/null \
	  || { tail -20 $(R31_DIR)/analysis/release_3_1.log; exit 1; }
	@grep "^period_analysis:" $(R31_DIR)/analysis/release_3_1.log
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/port_arcs.py $(K4_RELEASE_VIEWS)/$(DESIGN)_$$corner.lib $(R31_VIEWS)/$(DESIGN)_$$corner.lib \
	    --ports "m_axis_tdata[53]" "m_axis_tdata[54]" "m_axis_tdata[55]" m_axis_tready || exit 1; \
	done

# close view of the change for the documents; selection needs the GUI, drawn off screen
r31_picture: $(R31_DEF) eco/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(R31_DEF) PICTURE_PNG=$(R31_DIR)/change_full.png \
	  PICTURE_CELLS=$(R31_DIR)/round_b/layout/used_cells.txt PICTURE_NETS=$(R31_DIR)/round_b/layout/changed_nets.txt \
	  openroad -gui -no_init -no_splash -exit eco/spare_picture.tcl > $(R31_DIR)/picture.log 2>&1 \
	  || { tail -20 $(R31_DIR)/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(R31_DIR)/change_full.png $(R31_DIR)/change.png --factor 2

# the masks: a by-layer XOR of release 3.1's GDS against release 3.0's, every base layer identical, and the
# power grid above the signal layers too
r31_masks: $(R31_GDS)
	@mkdir -p $(R31_CHECKS)
	python3 scripts/mask_compare.py --before $(K4_GDS) --after $(R31_GDS) \
	  --layer-properties $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --held V7 M8 V8 M9 \
	  --threads $(THREADS) > $(R31_CHECKS)/mask_compare.log || { cat $(R31_CHECKS)/mask_compare.log; exit 1; }
	@grep -v "^mask_compare:   " $(R31_CHECKS)/mask_compare.log

# the spares after the change: used by group and type, the mix left, every unused one still tied
r31_spares: $(R31_DEF)
	python3 scripts/spare_report.py --release $(K4_DEF) --def $(R31_DEF) \
	  --planned-gates $$(sed -n 's/^spare gates \([0-9]*\),.*/\1/p' $(R31_DIR)/cone/cone.txt) \
	  --planned-flip-flops $$(sed -n 's/^spare gates [0-9]*, spare flip-flops \([0-9]*\),.*/\1/p' $(R31_DIR)/cone/cone.txt)

# Release 1.1: the fusion-conflict flag, made as an ECO on release 1.0's routed database. The patch is
# applied to a copy of the tree, whose RTL is synthesized, and the changed registers' cones are copied
# into the routed database.
ECO_NAME = release_1_1
ECO_DIR = $(BUILD)/$(ECO_NAME)
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCH = eco/$(ECO_NAME).patch
ECO_PREFIX = eco_1_1
ECO_CONFIG = signoff/$(DESIGN)_1_1.toml
ECO_ODB = $(ECO_DIR)/finish/$(DESIGN).odb
ECO_DEF = $(ECO_DIR)/finish/$(DESIGN).def
ECO_GDS = $(ECO_DIR)/finish/$(DESIGN).gds
ECO_CHAINS = $(ECO_DIR)/layout/scan_chains.txt
ECO_VIEWS = $(ECO_DIR)/views
RELEASE_ODB = $(call stage_file,finish,odb)
RELEASE_CHAINS = $(BUILD)/scan_stitch/scan_chains.txt
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram7_2048x39.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

# the files that the copy takes from the tree
ECO_SOURCES = $(ECO_PATCH) design.json Makefile $(RTL) $(CONSTRAINTS) $(sort $(wildcard macros/*.v model/*.py \
  tb/*.sv tb/models/*.v tests/*.py tests/*.sv tests/cases/*)) tools/synth.tcl tools/tools.mk tools/equiv.sh \
  tools/simulate.sh tools/remove_output.py tools/netlist_from_def.tcl scripts/checks.mk scripts/simulation_files.py \
  scripts/simulation_netlist.py

.PHONY: eco_tree eco_synth eco_cone eco_layout eco_finish eco_gds eco_views eco_release_views eco_layout_checks \
  eco_equiv eco_test eco_check eco_signoff eco_picture

eco_tree: $(ECO_DIR)/design.json
eco_synth: $(ECO_DIR)/synth/$(DESIGN).v
eco_cone: $(ECO_DIR)/cone/cone.tcl
eco_layout: $(ECO_DIR)/layout/routed.odb
eco_finish: $(ECO_ODB)
eco_gds: $(ECO_GDS)

# patched copy, with the cases written again by its own generator
$(ECO_DIR)/tree.sha256: $(ECO_SOURCES) FORCE
	$(call update_stamp,$^,patch generate)

$(ECO_DIR)/design.json: $(ECO_DIR)/tree.sha256 eco/design_json.py
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	rsync -a --exclude /build --exclude /.git --exclude /views --exclude /runs ./ $(ECO_TREE)/
	patch -p1 -d $(ECO_TREE) --no-backup-if-mismatch -s < $(ECO_PATCH)
	cd $(ECO_TREE) && python3 model/gen_cases.py > $(abspath $(ECO_DIR))/gen_cases.log
	python3 eco/design_json.py $(ECO_TREE) $@

# model tests of the copy, and its cases against release 1.0's: only the flag may differ
eco_test: $(ECO_DIR)/design.json
	cd $(ECO_TREE) && python3 -m pytest -q tests
	python3 scripts/compare_cases.py --before tests/cases --after $(ECO_TREE)/tests/cases --bits 55

# the same, and the copy's bench and coverage, for continuous integration
eco_check: eco_test
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage --out $(ECO_DIR)/signoff_check \
	  -j $(THREADS)

$(ECO_DIR)/synth/$(DESIGN).v: $(ECO_DIR)/design.json
	mkdir -p $(ECO_DIR)/synth
	cd $(ECO_TREE) && $(call synth_run,$(abspath $(ECO_DIR))/synth) > $(abspath $(ECO_DIR))/synth/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|SLVT share" $(ECO_DIR)/synth/synth.log

$(ECO_DIR)/cone/cone.tcl: $(ECO_DIR)/synth/$(DESIGN).v $(BUILD)/synth/$(DESIGN).v eco/cone.py
	mkdir -p $(ECO_DIR)/cone
	python3 eco/cone.py --patched $(ECO_DIR)/synth/$(DESIGN).v --release $(BUILD)/synth/$(DESIGN).v \
	  --lef $(CELL_LEFS) --prefix $(ECO_PREFIX) --tcl $@ --report $(ECO_DIR)/cone/cone.txt

# the cones into the routed database, placed, clocked, stitched and routed
eco_layout_env = ECO_START_DB=$(RELEASE_ODB) ECO_CONE=$(ECO_DIR)/cone/cone.tcl ECO_CHAINS=$(RELEASE_CHAINS) \
  ECO_OUTPUT=$(ECO_DIR)/layout ECO_PREFIX=$(ECO_PREFIX)
$(ECO_DIR)/layout/inputs.sha256: $(RELEASE_ODB) $(RELEASE_CHAINS) $(ECO_DIR)/cone/cone.tcl eco/layout.tcl \
  flow/settings.tcl $(FUNC_SDC) $(ROUTE_HOOKS) FORCE
	$(call update_stamp,$^,$(eco_layout_env) $(call pnr_run,eco/layout.tcl,$(ECO_DIR)/layout/layout.log))

$(ECO_DIR)/layout/routed.odb $(ECO_CHAINS) &: $(ECO_DIR)/layout/inputs.sha256
	$(eco_layout_env) $(call pnr_run,eco/layout.tcl,$(ECO_DIR)/layout/layout.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/layout/layout.log; exit 1; }
	@grep "^eco: cells\|^eco: fillers\|^eco: .* nets to route\|joins scan chain\|clock of" $(ECO_DIR)/layout/layout.log

# timing on extracted wires, repair where it misses, and the final checks
eco_finish_env = ECO_ROUTED_DB=$(ECO_DIR)/layout/routed.odb ECO_OUTPUT=$(ECO_DIR)/finish ECO_PREFIX=$(ECO_PREFIX)
$(ECO_DIR)/finish/inputs.sha256: $(ECO_DIR)/layout/routed.odb eco/finish.tcl flow/settings.tcl $(FUNC_SDC) \
  $(ECO_REPAIR) FORCE
	$(call update_stamp,$^,$(eco_finish_env) $(call pnr_run,eco/finish.tcl,$(ECO_DIR)/finish/finish.log))

$(ECO_ODB) $(ECO_DEF) &: $(ECO_DIR)/finish/inputs.sha256
	$(eco_finish_env) $(call pnr_run,eco/finish.tcl,$(ECO_DIR)/finish/finish.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/finish/finish.log; exit 1; }
	@grep "^eco:" $(ECO_DIR)/finish/finish.log

$(ECO_GDS): $(ECO_DEF) scripts/merge_gds.py
	klayout -b -r scripts/merge_gds.py -rd def_file=$(ECO_DEF) -rd output=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty='fake.*' > $(ECO_DIR)/finish/merge_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish/merge_gds.log; exit 1; }

# hand-off views of release 1.1, committed beside release 1.0's
ECO_RELEASE_VIEWS = views/release_1_1
eco_views: $(ECO_ODB)
	$(MAKE) --no-print-directory views STAGE_DB=$(ECO_ODB) VIEWS_DIR=$(ECO_VIEWS)

eco_release_views: eco_views
	mkdir -p $(ECO_RELEASE_VIEWS)
	cp $(addprefix $(ECO_VIEWS)/,$(RELEASE_VIEWS)) $(ECO_RELEASE_VIEWS)/

# the ECO's netlist against the patched RTL
eco_equiv: $(ECO_DEF) $(ECO_DIR)/synth/$(DESIGN).v
	cd $(ECO_TREE) && tools/equiv.sh $(abspath $(ECO_DEF)) $(abspath $(ECO_DIR))/synth $(abspath $(ECO_DIR))/equiv \
	  $(THREADS)

# the project's own checks on the ECO database
eco_layout_checks: $(ECO_ODB) $(ECO_DEF) eco_views
	@failed=""; \
	python3 scripts/rule_figures.py --def $(ECO_DEF) --lef $(RULE_LEFS) || failed="$$failed rule_figures"; \
	{ BUILD_DIR=$(ECO_DIR) $(call pnr_run,scripts/clock_figures.tcl,$(ECO_DIR)/finish/clock_figures.log) > /dev/null \
	  && grep "^clock_figures:\|^FIGURE" $(ECO_DIR)/finish/clock_figures.log; } || failed="$$failed clock_figures"; \
	for corner in $(VIEW_CORNERS); do \
	  { BUILD_DIR=$(ECO_DIR) CORNER=$$corner CLOCK_SPEF=$(ECO_VIEWS)/$(DESIGN)_$$corner.spef \
	    $(call pnr_run,scripts/clock_corners.tcl,$(ECO_DIR)/finish/clock_corners_$$corner.log) > /dev/null \
	    && grep "^clock_corners:" $(ECO_DIR)/finish/clock_corners_$$corner.log; } || failed="$$failed clock_corners_$$corner"; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(ECO_DEF) SCAN_CHAINS=$(ECO_CHAINS) \
	  CHECKS_DIR=$(ECO_DIR)/checks || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory -C $(ECO_TREE) four-state BUILD=$(abspath $(ECO_DIR))/tree_build \
	  || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_LAYOUT=$(ECO_DEF) CHECKS_DIR=$(ECO_DIR)/checks \
	  || failed="$$failed four-state-gates"; \
	$(MAKE) --no-print-directory vt-mix VT_LAYOUT=$(ECO_DEF) || failed="$$failed vt-mix"; \
	if [ -n "$$failed" ]; then echo "eco_layout_checks: failed:$$failed"; exit 1; fi; \
	echo "eco_layout_checks: every check passed"

eco_signoff: $(ECO_GDS) eco_views
	signoff run $(ECO_CONFIG) -D build=$(BUILD) --out $(ECO_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# close view of the ECO's cells for the documents; selection needs the GUI, drawn off screen
eco_picture: $(ECO_DEF) eco/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DEF) PICTURE_PNG=$(ECO_DIR)/finish/eco_cells_full.png \
	  ECO_PREFIX=$(ECO_PREFIX) openroad -gui -no_init -no_splash -exit eco/picture.tcl > $(ECO_DIR)/finish/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(ECO_DIR)/finish/eco_cells_full.png $(ECO_DIR)/finish/eco_cells.png --factor 3

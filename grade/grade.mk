# Release 2.0: the 1 GHz grade, a new base layout of release 1.1's function. Release 1.1's patch and the
# grade's patch are applied to a copy of the tree, and the copy's own make flow builds the layout in a folder
# of its own, with the grade's settings file and threshold voltages as variables.
GRADE_NAME = grade_1ghz
GRADE_DIR = $(BUILD)/$(GRADE_NAME)
GRADE_TREE = $(GRADE_DIR)/tree
GRADE_BUILD = $(abspath $(GRADE_DIR))/build
GRADE_PATCH = grade/$(GRADE_NAME).patch
GRADE_CONFIG = signoff/$(DESIGN)_1ghz.toml
GRADE_VARIABLES = BUILD=$(GRADE_BUILD) FLOW_SETTINGS=grade/settings_1ghz.tcl SYNTH_FLAVOURS="LVT SLVT RVT" \
  PIN_SOURCE_DEF=$(abspath $(PLACED_DEF)) THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)
grade_make = $(MAKE) --no-print-directory -C $(GRADE_TREE) $(GRADE_VARIABLES)
GRADE_DEF = $(GRADE_BUILD)/finish/$(DESIGN).def
GRADE_ODB = $(GRADE_BUILD)/finish/$(DESIGN).odb
GRADE_VIEWS = $(GRADE_BUILD)/views
GRADE_RELEASE_VIEWS = views/$(GRADE_NAME)
GRADE_CHECKS = $(GRADE_DIR)/checks

# the utilization band of the grade's synthesis: 53.3% of the fixed core, within a point
GRADE_UTILIZATION = 53.3
GRADE_VT_LIMIT = 10

# the files that the copy takes from the tree
GRADE_SOURCES = $(sort $(ECO_SOURCES) $(GRADE_PATCH) $(filter-out %/__pycache__,$(wildcard flow/* scripts/* tools/* grade/*)) \
  eco/design_json.py)

.PHONY: grade_tree grade_test grade_check grade_synth grade_place grade_layout grade_gds grade_views \
  grade_release_views grade_layout_checks grade_equiv grade_memory_hold grade_spares grade_signoff grade_slack \
  grade_picture

grade_tree: $(GRADE_DIR)/design.json

# patched copy, with the cases written again by its own generator
$(GRADE_DIR)/tree.sha256: $(GRADE_SOURCES) FORCE
	$(call update_stamp,$^,patch generate grade)

$(GRADE_DIR)/design.json: $(GRADE_DIR)/tree.sha256 eco/design_json.py
	rm -rf $(GRADE_TREE)
	mkdir -p $(GRADE_TREE)
	rsync -a --exclude /build --exclude /.git --exclude /views --exclude /runs ./ $(GRADE_TREE)/
	patch -p1 -d $(GRADE_TREE) --no-backup-if-mismatch -s < $(ECO_PATCH)
	patch -p1 -d $(GRADE_TREE) --no-backup-if-mismatch -s < $(GRADE_PATCH)
	cd $(GRADE_TREE) && touch -r $(abspath $(GRADE_PATCH)) $$(sed -n 's|^+++ b/||p' $(abspath $(ECO_PATCH)) \
	  $(abspath $(GRADE_PATCH)))
	cd $(GRADE_TREE) && python3 model/gen_cases.py > $(abspath $(GRADE_DIR))/gen_cases.log
	python3 eco/design_json.py $(GRADE_TREE) $@

# model tests of the copy, and its cases against release 1.0's: only the flag may differ
grade_test: $(GRADE_DIR)/design.json
	cd $(GRADE_TREE) && python3 -m pytest -q tests
	python3 scripts/compare_cases.py --before tests/cases --after $(GRADE_TREE)/tests/cases --bits 55

# the same and the copy's bench, for continuous integration; coverage is release 1.1's, whose RTL the grade
# keeps, and is left to the whole sign-off
grade_check: grade_test
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(GRADE_DIR)/signoff_check \
	  -j $(THREADS)

# the grade's constraints and taps on its placed layout, for continuous integration
.PHONY: grade_early
grade_early: grade_place
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --early $(GRADE_BUILD)/place/$(DESIGN).def \
	  --out $(GRADE_DIR)/signoff_early -j $(THREADS)

# synthesis, layout and GDS by the copy's own flow
grade_synth: $(GRADE_DIR)/design.json
	$(grade_make) synth

grade_place: $(GRADE_DIR)/design.json $(PLACED_DEF)
	$(grade_make) place

grade_layout: $(GRADE_DIR)/design.json $(PLACED_DEF)
	$(grade_make) finish

grade_gds: $(GRADE_DIR)/design.json $(PLACED_DEF)
	$(grade_make) gds

grade_views: grade_gds
	$(grade_make) views

grade_release_views: grade_views
	mkdir -p $(GRADE_RELEASE_VIEWS)
	cp $(addprefix $(GRADE_VIEWS)/,$(RELEASE_VIEWS)) $(GRADE_RELEASE_VIEWS)/

# the netlist of the routed layout against the grade's RTL
grade_equiv: grade_gds
	cd $(GRADE_TREE) && tools/equiv.sh $(GRADE_DEF) $(GRADE_BUILD)/synth $(abspath $(GRADE_DIR))/equiv $(THREADS)

# hold at the memory inputs at FF on sign-off's parasitics, against the 20 ps margin
grade_memory_hold: $(GRADE_DIR)/signoff/parasitics/FF.spef
	@mkdir -p $(GRADE_CHECKS)
	MEMORY_HOLD_DB=$(GRADE_ODB) MEMORY_HOLD_SPEF=$(GRADE_DIR)/signoff/parasitics/FF.spef \
	  MEMORY_HOLD_MARGIN=$(MEMORY_HOLD_MARGIN) MEMORY_HOLD_REPORT=$(GRADE_CHECKS)/memory_hold.rpt \
	  FUNC_SDC=$(GRADE_TREE)/constraints/func.sdc \
	  $(call pnr_run,scripts/memory_hold.tcl,$(GRADE_CHECKS)/memory_hold.log) > /dev/null \
	  || { tail -20 $(GRADE_CHECKS)/memory_hold.log; exit 1; }
	@grep "^memory_hold:" $(GRADE_CHECKS)/memory_hold.log

# count, mix and reach of the spare groups, from the routed layout
grade_spares: grade_gds
	python3 scripts/spare_report.py --def $(GRADE_DEF) --settings grade/settings_1ghz.tcl \
	  --chains $(GRADE_BUILD)/scan_stitch/scan_chains.txt --limit 25 --halo 2 --channel 12 \
	  --macro-lef $(PLATFORM_LEF)/fakeram7_2048x39.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

# the project's own checks of the routed grade
grade_layout_checks: grade_views
	@failed=""; \
	for step in rule_figures clock_figures clock_corners; do \
	  $(grade_make) $$step || failed="$$failed $$step"; \
	done; \
	$(grade_make) scan-shift SCAN_LAYOUT=$(GRADE_DEF) || failed="$$failed scan-shift"; \
	$(grade_make) four-state || failed="$$failed four-state"; \
	$(grade_make) four-state FOUR_STATE_LAYOUT=$(GRADE_DEF) || failed="$$failed four-state-gates"; \
	$(grade_make) vt-mix VT_LAYOUT=$(GRADE_DEF) SLVT_LIMIT=$(GRADE_VT_LIMIT) || failed="$$failed vt-mix"; \
	$(grade_make) utilization UTILIZATION_TARGET=$(GRADE_UTILIZATION) || failed="$$failed utilization"; \
	$(MAKE) --no-print-directory grade_spares || failed="$$failed spares"; \
	if [ -n "$$failed" ]; then echo "grade_layout_checks: failed:$$failed"; exit 1; fi; \
	echo "grade_layout_checks: every check passed"

grade_signoff: grade_gds grade_views
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --out $(GRADE_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

$(GRADE_DIR)/signoff/parasitics/FF.spef:
	@test -f $@ || { echo "grade_memory_hold: $@ is missing; make grade_signoff writes it"; exit 1; }

# timing and electrical groups of sign-off alone, between layouts
grade_slack: grade_gds
	signoff run $(GRADE_CONFIG) -D build=$(BUILD) --only slack,electrical --out $(GRADE_DIR)/signoff_slack \
	  -j $(SIGNOFF_JOBS)

# picture of the routed grade with the spare groups marked
grade_picture: grade_gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(GRADE_DEF) PICTURE_PNG=$(GRADE_DIR)/spares_full.png \
	  openroad -gui -no_init -no_splash -exit grade/picture.tcl > $(GRADE_DIR)/picture.log 2>&1 \
	  || { tail -20 $(GRADE_DIR)/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(GRADE_DIR)/spares_full.png $(GRADE_DIR)/spares.png --factor 2

# release 1.0's layout timed at the grade's period, on release 1.0's sign-off parasitics, and the grade's own
# layout on its sign-off's, end by end and by unit
grade_analysis = ANALYSIS_DB=$(1) ANALYSIS_SPEF=$(2) ANALYSIS_SDC=$(GRADE_TREE)/constraints/func.sdc \
  ANALYSIS_REPORT=$(GRADE_DIR)/analysis/$(3).tsv ANALYSIS_FROM="m_axis_tready" \
  $(call pnr_run,scripts/period_analysis.tcl,$(GRADE_DIR)/analysis/$(3).log) > /dev/null \
  || { tail -20 $(GRADE_DIR)/analysis/$(3).log; exit 1; }; grep "^period_analysis:" $(GRADE_DIR)/analysis/$(3).log

.PHONY: grade_analysis grade_timing
grade_analysis: $(GRADE_DIR)/design.json
	@mkdir -p $(GRADE_DIR)/analysis
	@test -f $(BUILD)/signoff/full/parasitics/SS.spef || { echo "grade_analysis: release 1.0's sign-off parasitics are missing"; exit 1; }
	$(call grade_analysis,$(call stage_file,finish,odb),$(BUILD)/signoff/full/parasitics/SS.spef,release_1_0_at_1000)

grade_timing: $(GRADE_DIR)/design.json
	@mkdir -p $(GRADE_DIR)/analysis
	@test -f $(GRADE_DIR)/signoff/parasitics/SS.spef || { echo "grade_timing: the grade's sign-off parasitics are missing"; exit 1; }
	$(call grade_analysis,$(GRADE_ODB),$(GRADE_DIR)/signoff/parasitics/SS.spef,grade)

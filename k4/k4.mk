# Release 3.0: the four-candidate derivative, a new base layout at 800 MHz in an outline of its own. Release
# 1.1's and release 2.1's patches and the derivative's own are applied to a copy of the tree, and the copy's
# own make flow builds the layout in a folder of its own with the derivative's settings file.
K4_NAME = k4
K4_DIR = $(BUILD)/$(K4_NAME)
K4_TREE = $(K4_DIR)/tree
K4_BUILD = $(abspath $(K4_DIR))/build
K4_PATCHES = $(ECO_PATCH) $(R21_PATCH) k4/k4_function.patch k4/k4_flow.patch
K4_CONFIG = signoff/$(DESIGN)_k4.toml
K4_SETTINGS = k4/settings_k4.tcl
K4_VARIABLES = BUILD=$(K4_BUILD) FLOW_SETTINGS=$(K4_SETTINGS) SYNTH_FLAVOURS="LVT SLVT RVT" THREADS=$(THREADS) \
  SIGNOFF_JOBS=$(SIGNOFF_JOBS)
k4_make = $(MAKE) --no-print-directory -C $(K4_TREE) $(K4_VARIABLES)
K4_DEF = $(K4_BUILD)/finish/$(DESIGN).def
K4_ODB = $(K4_BUILD)/finish/$(DESIGN).odb
K4_GDS = $(K4_BUILD)/finish/$(DESIGN).gds
K4_PLACED_DEF = $(K4_BUILD)/place/$(DESIGN).def
K4_NETLIST = $(K4_BUILD)/synth/$(DESIGN).v
K4_VIEWS = $(K4_BUILD)/views
K4_RELEASE_VIEWS = views/k4
K4_CHECKS = $(K4_DIR)/checks
K4_SDC = $(K4_TREE)/constraints/func.sdc

# outline of the derivative (specification, Outline at K = 4) and its utilization band
K4_CORE = 188.406 226.26
K4_DIE_AREA_MAX = 45700
K4_UTILIZATION = 53.0
K4_CROSSINGS = 3
K4_SPARE_LIMIT = 50
K4_VT_LIMIT = 28

# the files that the copy takes from the tree
K4_SOURCES = $(sort $(ECO_SOURCES) $(K4_PATCHES) $(filter-out %/__pycache__ k4/tests,$(wildcard flow/* scripts/* tools/* k4/*)) \
  $(wildcard k4/tests/*.py) eco/design_json.py)

.PHONY: k4_tree k4_test k4_check k4_synth k4_place k4_early k4_floorplan_check k4_layout k4_gds k4_views \
  k4_release_views k4_equiv k4_layout_checks k4_spares k4_signoff k4_slack k4_memory_hold k4_timing k4_picture \
  k4_mutants

k4_tree: $(K4_DIR)/design.json

# patched copy, with the cases written again by its own generator at K = 4
$(K4_DIR)/tree.sha256: $(K4_SOURCES) FORCE
	$(call update_stamp,$^,patch generate k4)

$(K4_DIR)/design.json: $(K4_DIR)/tree.sha256 eco/design_json.py
	rm -rf $(K4_TREE)
	mkdir -p $(K4_TREE)
	rsync -a --exclude /build --exclude /.git --exclude /views --exclude /runs ./ $(K4_TREE)/
	for patch in $(K4_PATCHES); do patch -p1 -d $(K4_TREE) --no-backup-if-mismatch -s < $$patch || exit 1; done
	cd $(K4_TREE) && touch -r $(abspath k4/k4_function.patch) $$(sed -n 's|^+++ b/||p' $(abspath $(K4_PATCHES)) | sort -u)
	cd $(K4_TREE) && python3 model/gen_cases.py > $(abspath $(K4_DIR))/gen_cases.log
	python3 eco/design_json.py $(K4_TREE) $@

# synthesis, placement, layout and GDS by the copy's own flow
k4_synth: $(K4_DIR)/design.json
	$(k4_make) synth

k4_place: $(K4_DIR)/design.json
	$(k4_make) place

k4_layout: $(K4_DIR)/design.json
	$(k4_make) finish

k4_gds: $(K4_DIR)/design.json
	$(k4_make) gds

k4_views: k4_gds
	$(k4_make) views

k4_release_views: k4_views
	mkdir -p $(K4_RELEASE_VIEWS)
	cp $(addprefix $(K4_VIEWS)/,$(RELEASE_VIEWS)) $(K4_RELEASE_VIEWS)/

# the derivative's outline, macro rules, line-buffer crossings, pins and chains on its placed layout
k4_floorplan_check: k4_place
	@mkdir -p $(K4_CHECKS)
	cd $(K4_TREE) && python3 scripts/check_floorplan.py --def $(K4_PLACED_DEF) --netlist $(K4_NETLIST) \
	  --settings flow/settings.tcl $(K4_SETTINGS) --core $(K4_CORE) --die-area-max $(K4_DIE_AREA_MAX) \
	  --target-utilization $(K4_UTILIZATION) --line-buffer-crossings $(K4_CROSSINGS) | tee $(abspath $(K4_CHECKS))/floorplan.txt

# the derivative's constraints and taps on its placed layout, for continuous integration
k4_early: k4_place
	signoff run $(K4_CONFIG) -D build=$(BUILD) --early $(K4_PLACED_DEF) --out $(K4_DIR)/signoff_early -j $(THREADS)

# model tests of the copy, and its cases against release 2.1's (the derivative's own tests take the two trees)
k4_test: $(K4_DIR)/design.json $(R21_DIR)/design.json
	cd $(K4_TREE) && python3 -m pytest -q tests
	python3 scripts/compare_k4_cases.py --before $(R21_TREE) --after $(K4_TREE)
	K5_TREE=$(abspath $(R21_TREE)) K4_TREE=$(abspath $(K4_TREE)) python3 -m pytest -q k4/tests

# the same and the copy's bench, for continuous integration; coverage, mutants and the planted faults are left
# to the whole sign-off
k4_check: k4_test
	signoff run $(K4_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(K4_DIR)/signoff_check -j $(THREADS)

# the netlist of the routed layout against the derivative's synthesis
k4_equiv: k4_gds
	cd $(K4_TREE) && tools/equiv.sh $(K4_DEF) $(K4_BUILD)/synth $(abspath $(K4_DIR))/equiv $(THREADS)

# count, mix and reach of the spare groups, channels between the memories included
k4_spares: k4_gds
	python3 scripts/spare_report.py --def $(K4_DEF) --settings $(K4_SETTINGS) \
	  --chains $(K4_BUILD)/scan_stitch/scan_chains.txt --limit $(K4_SPARE_LIMIT) --halo 2 --channel 0 \
	  --macro-lef $(PLATFORM_LEF)/fakeram7_2048x39.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

# the project's own checks of the routed derivative
k4_layout_checks: k4_views
	@failed=""; \
	for step in rule_figures clock_figures clock_corners; do \
	  $(k4_make) $$step || failed="$$failed $$step"; \
	done; \
	$(k4_make) scan-shift SCAN_LAYOUT=$(K4_DEF) || failed="$$failed scan-shift"; \
	$(k4_make) four-state || failed="$$failed four-state"; \
	$(k4_make) four-state FOUR_STATE_LAYOUT=$(K4_DEF) || failed="$$failed four-state-gates"; \
	$(k4_make) vt-mix VT_LAYOUT=$(K4_DEF) SLVT_LIMIT=$(K4_VT_LIMIT) || failed="$$failed vt-mix"; \
	$(k4_make) utilization UTILIZATION_TARGET=$(K4_UTILIZATION) || failed="$$failed utilization"; \
	$(MAKE) --no-print-directory k4_floorplan_check || failed="$$failed floorplan_check"; \
	$(MAKE) --no-print-directory k4_spares || failed="$$failed spares"; \
	if [ -n "$$failed" ]; then echo "k4_layout_checks: failed:$$failed"; exit 1; fi; \
	echo "k4_layout_checks: every check passed"

k4_signoff: k4_gds k4_views
	signoff run $(K4_CONFIG) -D build=$(BUILD) --out $(K4_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# timing and electrical groups of sign-off alone, between layouts
k4_slack: k4_gds
	signoff run $(K4_CONFIG) -D build=$(BUILD) --only slack,electrical --out $(K4_DIR)/signoff_slack \
	  -j $(SIGNOFF_JOBS)

# hold at the memory inputs at FF on sign-off's parasitics, against the 20 ps margin
k4_memory_hold: $(K4_DIR)/signoff/parasitics/FF.spef
	@mkdir -p $(K4_CHECKS)
	MEMORY_HOLD_DB=$(K4_ODB) MEMORY_HOLD_SPEF=$(K4_DIR)/signoff/parasitics/FF.spef \
	  MEMORY_HOLD_MARGIN=$(MEMORY_HOLD_MARGIN) MEMORY_HOLD_REPORT=$(K4_CHECKS)/memory_hold.rpt FUNC_SDC=$(K4_SDC) \
	  $(call pnr_run,scripts/memory_hold.tcl,$(K4_CHECKS)/memory_hold.log) > /dev/null \
	  || { tail -20 $(K4_CHECKS)/memory_hold.log; exit 1; }
	@grep "^memory_hold:" $(K4_CHECKS)/memory_hold.log

$(K4_DIR)/signoff/parasitics/FF.spef $(K4_DIR)/signoff/parasitics/SS.spef:
	@test -f $@ || { echo "k4: $@ is missing; make k4_signoff writes it"; exit 1; }

# setup by unit on sign-off's parasitics at SS, and the port arcs of the output stream against release 2.1's
# views
k4_timing: $(K4_DIR)/signoff/parasitics/SS.spef
	@mkdir -p $(K4_DIR)/analysis
	ANALYSIS_DB=$(K4_ODB) ANALYSIS_SPEF=$(K4_DIR)/signoff/parasitics/SS.spef ANALYSIS_SDC=$(K4_SDC) \
	  ANALYSIS_REPORT=$(K4_DIR)/analysis/k4.tsv ANALYSIS_FROM="m_axis_tready" \
	  $(call pnr_run,scripts/period_analysis.tcl,$(K4_DIR)/analysis/k4.log) > /dev/null \
	  || { tail -20 $(K4_DIR)/analysis/k4.log; exit 1; }
	@grep "^period_analysis:" $(K4_DIR)/analysis/k4.log
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/port_arcs.py $(R21_RELEASE_VIEWS)/$(DESIGN)_$$corner.lib $(K4_VIEWS)/$(DESIGN)_$$corner.lib \
	    --ports "m_axis_tdata[0]" "m_axis_tdata[53]" "m_axis_tdata[55]" m_axis_tlast m_axis_tvalid m_axis_tready \
	    || exit 1; \
	done

# picture of the routed derivative with the spare groups marked, and of its placed layout with the estimated
# congestion over it
k4_picture: k4_gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(K4_DEF) PICTURE_PNG=$(K4_DIR)/spares_full.png \
	  openroad -gui -no_init -no_splash -exit grade/picture.tcl > $(K4_DIR)/picture.log 2>&1 \
	  || { tail -20 $(K4_DIR)/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(K4_DIR)/spares_full.png $(K4_DIR)/spares.png --factor 2
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(K4_PLACED_DEF) PICTURE_PNG=$(K4_DIR)/placed_full.png \
	  openroad -gui -no_init -no_splash -exit k4/placement_picture.tcl > $(K4_DIR)/placement_picture.log 2>&1 \
	  || { tail -20 $(K4_DIR)/placement_picture.log; exit 1; }
	python3 scripts/shrink_png.py $(K4_DIR)/placed_full.png $(K4_DIR)/placed.png --factor 3

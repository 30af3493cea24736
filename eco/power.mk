# Release 1.2: standard-cell power recovered on release 1.1's routed database by threshold swaps, with hold
# cells at the memory inputs. The function is release 1.1's, so the patched copy, its synthesis and its
# scan chains serve again.
POWER_NAME = release_1_2
POWER_DIR = $(BUILD)/$(POWER_NAME)
POWER_PREFIX = eco_1_2
POWER_CONFIG = signoff/$(DESIGN)_1_2.toml
POWER_ODB = $(POWER_DIR)/finish/$(DESIGN).odb
POWER_DEF = $(POWER_DIR)/finish/$(DESIGN).def
POWER_GDS = $(POWER_DIR)/finish/$(DESIGN).gds
POWER_VIEWS = $(POWER_DIR)/views
POWER_RELEASE_VIEWS = views/release_1_2
POWER_SCRIPTS = eco/power_common.tcl flow/settings.tcl $(FUNC_SDC)
MEMORY_HOLD_MARGIN = 20

.PHONY: power_analysis power_report power_layout power_finish power_gds power_views power_release_views \
  power_layout_checks power_equiv power_signoff power_memory_hold power_compare power_picture

power_analysis: $(POWER_DIR)/analysis/cells.tsv
power_layout: $(POWER_DIR)/layout/routed.odb
power_finish: $(POWER_ODB)
power_gds: $(POWER_GDS)

# the flow's timing of release 1.1, cell by cell and end by end
power_analysis_env = POWER_START_DB=$(ECO_ODB) POWER_OUTPUT=$(POWER_DIR)/analysis
$(POWER_DIR)/analysis/inputs.sha256: $(ECO_ODB) eco/power_analysis.tcl $(POWER_SCRIPTS) FORCE
	$(call update_stamp,$^,$(power_analysis_env) $(call pnr_run,eco/power_analysis.tcl,$(POWER_DIR)/analysis/analysis.log))

$(POWER_DIR)/analysis/cells.tsv $(POWER_DIR)/analysis/ends.tsv &: $(POWER_DIR)/analysis/inputs.sha256
	$(power_analysis_env) $(call pnr_run,eco/power_analysis.tcl,$(POWER_DIR)/analysis/analysis.log) > /dev/null \
	  || { tail -20 $(POWER_DIR)/analysis/analysis.log; exit 1; }
	@grep "^power_analysis:" $(POWER_DIR)/analysis/analysis.log

# the analysis itself, which reads release 1.1's sign-off reports of power and timing
power_report: $(POWER_DIR)/analysis/cells.tsv eco/power_analysis.py
	python3 eco/power_analysis.py --power $(ECO_DIR)/signoff/power/instances.tsv \
	  --cells $(POWER_DIR)/analysis/cells.tsv --ends $(POWER_DIR)/analysis/ends.tsv \
	  --signoff-timing $(ECO_DIR)/signoff/timing/func --liberty-dir $(PLATFORM)/lib/NLDM \
	  --output $(POWER_DIR)/analysis/analysis.rst

# swaps and hold cells, placed and routed
power_layout_env = POWER_START_DB=$(ECO_ODB) POWER_OUTPUT=$(POWER_DIR)/layout POWER_PREFIX=$(POWER_PREFIX)
$(POWER_DIR)/layout/inputs.sha256: $(ECO_ODB) eco/power_layout.tcl $(POWER_SCRIPTS) $(ROUTE_HOOKS) FORCE
	$(call update_stamp,$^,$(power_layout_env) $(call pnr_run,eco/power_layout.tcl,$(POWER_DIR)/layout/layout.log))

$(POWER_DIR)/layout/routed.odb: $(POWER_DIR)/layout/inputs.sha256
	$(power_layout_env) $(call pnr_run,eco/power_layout.tcl,$(POWER_DIR)/layout/layout.log) > /dev/null \
	  || { tail -20 $(POWER_DIR)/layout/layout.log; exit 1; }
	@grep "^power: .*\(swaps kept\|hold cells at\|cells added\|fillers\|nets to route\|settled\)" \
	  $(POWER_DIR)/layout/layout.log

# timing on extracted wires, repair where a margin is missed, and the final checks
power_finish_env = POWER_ROUTED_DB=$(POWER_DIR)/layout/routed.odb POWER_OUTPUT=$(POWER_DIR)/finish \
  POWER_PREFIX=$(POWER_PREFIX)
$(POWER_DIR)/finish/inputs.sha256: $(POWER_DIR)/layout/routed.odb eco/power_finish.tcl $(POWER_SCRIPTS) \
  $(ECO_REPAIR) FORCE
	$(call update_stamp,$^,$(power_finish_env) $(call pnr_run,eco/power_finish.tcl,$(POWER_DIR)/finish/finish.log))

$(POWER_ODB) $(POWER_DEF) &: $(POWER_DIR)/finish/inputs.sha256
	$(power_finish_env) $(call pnr_run,eco/power_finish.tcl,$(POWER_DIR)/finish/finish.log) > /dev/null \
	  || { tail -20 $(POWER_DIR)/finish/finish.log; exit 1; }
	@grep "^power:" $(POWER_DIR)/finish/finish.log

$(POWER_GDS): $(POWER_DEF) scripts/merge_gds.py
	klayout -b -r scripts/merge_gds.py -rd def_file=$(POWER_DEF) -rd output=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty='fake.*' > $(POWER_DIR)/finish/merge_gds.log 2>&1 \
	  || { tail -20 $(POWER_DIR)/finish/merge_gds.log; exit 1; }

# hand-off views of release 1.2
power_views: $(POWER_ODB)
	$(MAKE) --no-print-directory views STAGE_DB=$(POWER_ODB) VIEWS_DIR=$(POWER_VIEWS)

power_release_views: power_views
	mkdir -p $(POWER_RELEASE_VIEWS)
	cp $(addprefix $(POWER_VIEWS)/,$(RELEASE_VIEWS)) $(POWER_RELEASE_VIEWS)/

# the netlist against release 1.1's patched RTL
power_equiv: $(POWER_DEF) eco_synth
	cd $(ECO_TREE) && tools/equiv.sh $(abspath $(POWER_DEF)) $(abspath $(ECO_DIR))/synth \
	  $(abspath $(POWER_DIR))/equiv $(THREADS)

# the project's own checks on the database
power_layout_checks: $(POWER_ODB) $(POWER_DEF) power_views
	@failed=""; \
	python3 scripts/rule_figures.py --def $(POWER_DEF) --lef $(RULE_LEFS) || failed="$$failed rule_figures"; \
	{ BUILD_DIR=$(POWER_DIR) $(call pnr_run,scripts/clock_figures.tcl,$(POWER_DIR)/finish/clock_figures.log) > /dev/null \
	  && grep "^clock_figures:\|^FIGURE" $(POWER_DIR)/finish/clock_figures.log; } || failed="$$failed clock_figures"; \
	for corner in $(VIEW_CORNERS); do \
	  { BUILD_DIR=$(POWER_DIR) CORNER=$$corner CLOCK_SPEF=$(POWER_VIEWS)/$(DESIGN)_$$corner.spef \
	    $(call pnr_run,scripts/clock_corners.tcl,$(POWER_DIR)/finish/clock_corners_$$corner.log) > /dev/null \
	    && grep "^clock_corners:" $(POWER_DIR)/finish/clock_corners_$$corner.log; } || failed="$$failed clock_corners_$$corner"; \
	done; \
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(POWER_DEF) SCAN_CHAINS=$(ECO_CHAINS) \
	  CHECKS_DIR=$(POWER_DIR)/checks || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_LAYOUT=$(POWER_DEF) CHECKS_DIR=$(POWER_DIR)/checks \
	  || failed="$$failed four-state-gates"; \
	$(MAKE) --no-print-directory vt-mix VT_LAYOUT=$(POWER_DEF) || failed="$$failed vt-mix"; \
	if [ -n "$$failed" ]; then echo "power_layout_checks: failed:$$failed"; exit 1; fi; \
	echo "power_layout_checks: every check passed"

power_signoff: $(POWER_GDS) power_views
	signoff run $(POWER_CONFIG) -D build=$(BUILD) --out $(POWER_DIR)/signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# hold at the memory inputs at FF, on the sign-off's own extraction of the final database
MEMORY_HOLD_DB ?= $(POWER_ODB)
MEMORY_HOLD_SPEF ?= $(POWER_DIR)/signoff/parasitics/FF.spef
MEMORY_HOLD_REPORT ?= $(POWER_DIR)/checks/memory_hold.tsv
power_memory_hold:
	@mkdir -p $(dir $(MEMORY_HOLD_REPORT))
	MEMORY_HOLD_DB=$(MEMORY_HOLD_DB) MEMORY_HOLD_SPEF=$(MEMORY_HOLD_SPEF) MEMORY_HOLD_MARGIN=$(MEMORY_HOLD_MARGIN) \
	  MEMORY_HOLD_REPORT=$(MEMORY_HOLD_REPORT) \
	  $(call pnr_run,scripts/memory_hold.tcl,$(basename $(MEMORY_HOLD_REPORT)).log) > /dev/null \
	  || { grep "^memory_hold:" $(basename $(MEMORY_HOLD_REPORT)).log; exit 1; }
	@grep "^memory_hold:" $(basename $(MEMORY_HOLD_REPORT)).log

# power before and after, by class and unit, from the two sign-off runs
power_compare: $(POWER_DIR)/analysis/cells.tsv eco/power_analysis.py
	python3 eco/power_analysis.py --power $(ECO_DIR)/signoff/power/instances.tsv \
	  --after $(POWER_DIR)/signoff/power/instances.tsv \
	  --cells $(POWER_DIR)/analysis/cells.tsv --ends $(POWER_DIR)/analysis/ends.tsv \
	  --signoff-timing $(ECO_DIR)/signoff/timing/func --liberty-dir $(PLATFORM)/lib/NLDM \
	  --output $(POWER_DIR)/analysis/compare.rst

# the whole block, with the hold cells at the memory inputs highlighted, for the documents
power_picture: $(POWER_DEF) eco/power_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(POWER_DEF) PICTURE_PNG=$(POWER_DIR)/finish/hold_cells_full.png \
	  ECO_PREFIX=$(POWER_PREFIX) openroad -gui -no_init -no_splash -exit eco/power_picture.tcl \
	  > $(POWER_DIR)/finish/picture.log 2>&1 || { tail -20 $(POWER_DIR)/finish/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(POWER_DIR)/finish/hold_cells_full.png $(POWER_DIR)/finish/hold_cells.png --factor 2

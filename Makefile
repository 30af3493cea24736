THREADS ?= 4
BUILD ?= build
DESIGN = height_engine
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
# --record renews runs/signoff.csv after a change that moves the main figures
SIGNOFF_FLAGS ?=
# parallel jobs of the sign-off command, apart from the layout's pinned thread count
SIGNOFF_JOBS ?= $(THREADS)

include tools/tools.mk

RTL = $(sort $(wildcard rtl/*.sv))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))
STAGES = floorplan pdn scan_swap global_place_first scan_stitch place place_timing

# stage checkpoints, named as flow/settings.tcl writes them
stage_file = $(BUILD)/$(1)/$(DESIGN).$(2)
PLACED_DEF = $(call stage_file,place,def)

export BUILD_DIR = $(BUILD)
export NETLIST = $(BUILD)/synth/$(DESIGN).v
export FUNC_SDC = constraints/func.sdc
export SHIFT_SDC = constraints/shift.sdc
export NUM_CORES = $(THREADS)

.PHONY: synth floorplan pdn scan place test equiv early floorplan_check check ci clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(call stage_file,floorplan,odb)
pdn: $(call stage_file,pdn,odb)
scan: $(call stage_file,scan_stitch,odb)
place: $(call stage_file,place_timing,odb)

# A stage runs again when the content of its inputs or its command changes, not their dates. Each stamp
# holds a hash of both and is rewritten only when that hash changes.
define update_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(2))' '$(TOOL_VERSIONS)'; cat $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha256: $(RTL) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call update_stamp,$^,$(call synth_run,$(BUILD)/synth))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha256
	$(call synth_run,$(BUILD)/synth) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|SLVT share" $(BUILD)/synth/synth.log

# settings of a trial build (TRIAL_<NAME> in the environment, see flow/settings.tcl), hashed into the stamps
trial_settings = $(foreach name,$(sort $(filter TRIAL_%,$(.VARIABLES))),$(name)=$($(name)))

# the settings file of another grade, read after flow/settings.tcl
export FLOW_SETTINGS ?=
# a DEF whose pins the floorplan copies, so that another grade keeps the release's pins
export PIN_SOURCE_DEF ?=

# layout stages, each on the checkpoint of the one before: stage, input, output
define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(2) flow/$(1).tcl flow/settings.tcl $(FLOW_SETTINGS) $(sort $(CONSTRAINTS) $(FUNC_SDC) $(SHIFT_SDC)) \
  FORCE
	$$(call update_stamp,$$^,$$(call pnr_run,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) $$(trial_settings))

$(3): $(BUILD)/$(1)/inputs.sha256
	$$(call pnr_run,flow/$(1).tcl,$(BUILD)/$(1)/$(1).log) > /dev/null || { tail -20 $(BUILD)/$(1)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v,$(call stage_file,floorplan,odb)))
$(eval $(call layout_stage,pdn,$(call stage_file,floorplan,odb),$(call stage_file,pdn,odb)))
$(eval $(call layout_stage,scan_swap,$(call stage_file,pdn,odb),$(call stage_file,scan_swap,odb)))
$(eval $(call layout_stage,global_place_first,$(call stage_file,scan_swap,odb),$(call stage_file,global_place_first,odb)))
$(eval $(call layout_stage,scan_stitch,$(call stage_file,global_place_first,odb),$(call stage_file,scan_stitch,odb)))
$(eval $(call layout_stage,place,$(call stage_file,scan_stitch,odb),$(call stage_file,place,odb)))
$(eval $(call layout_stage,place_timing,$(call stage_file,place,odb),$(call stage_file,place_timing,odb)))

$(BUILD)/floorplan/inputs.sha256: $(PIN_SOURCE_DEF)
$(BUILD)/global_place_first/inputs.sha256: flow/spares.tcl
$(PLACED_DEF): $(call stage_file,place,odb) ;

# checks
test:
	python3 -m pytest -q tests

equiv: place
	$(call equiv_run,$(PLACED_DEF),$(BUILD)/synth,$(BUILD)/equiv)

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(THREADS)

floorplan_check: place
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --settings flow/settings.tcl --netlist $(NETLIST)

check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/check -j $(THREADS)

# The derivative's steps run beside the main flow's, two make jobs at a time, each with THREADS.
CI_STEPS = test check place equiv early floorplan_check eco_check grade_check grade_early r21_check \
  k4_check k4_early k4_floorplan_check r31_check
CI_JOBS ?= 2
ci:
	$(MAKE) --no-print-directory -j$(CI_JOBS) $(CI_STEPS)

clean:
	rm -rf $(addprefix $(BUILD)/,synth $(STAGES) equiv signoff/early signoff/check)

# the project's own checks and the hand-off views
include scripts/checks.mk
include flow/views.mk
include flow/back_end.mk
include eco/eco.mk
include eco/power.mk
include grade/grade.mk
include eco/release_2_1.mk
include k4/k4.mk
include eco/release_3_1.mk
include eco/release_3_1_layout.mk

# the whole sign-off from the build folder: layout to GDS, the views, the sign-off command and the project's
# own checks; every step runs, and the target fails at the end if any of them failed. Release 1.0's layout,
# the 1 GHz grade's, which takes release 1.0's pins once it is placed, and the derivative's are built side by
# side. Release 3.1's copy is only tested here; make r31_release makes and signs off its change.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory -k -j3 gds grade_views k4_views || failed="$$failed layouts"; \
	for step in views rule_figures clock_figures clock_corners; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory scan-shift SCAN_LAYOUT=$(FINAL_DEF) || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory four-state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_LAYOUT=$(FINAL_DEF) || failed="$$failed four-state-gates"; \
	$(MAKE) --no-print-directory vt-mix VT_LAYOUT=$(FINAL_DEF) || failed="$$failed vt-mix"; \
	$(MAKE) --no-print-directory utilization || failed="$$failed utilization"; \
	for step in eco_test eco_gds eco_views eco_layout_checks eco_equiv eco_signoff; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in power_gds power_views power_layout_checks power_equiv power_signoff power_memory_hold power_compare; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in grade_gds grade_views grade_layout_checks grade_equiv grade_signoff grade_memory_hold grade_timing \
	  grade_analysis; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in r21_test r21_gds r21_views r21_layout_checks r21_equiv r21_signoff r21_memory_hold r21_timing; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for step in k4_test k4_gds k4_views k4_layout_checks k4_equiv k4_signoff k4_memory_hold k4_timing; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory r31_check || failed="$$failed r31_check"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# release 3.1, not yet released: its change is made on the derivative's layout and signed off apart
.PHONY: r31_release
r31_release:
	@failed=""; \
	for step in r31_test r31_gds r31_views r31_layout_checks r31_equiv r31_signoff r31_memory_hold r31_timing; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make r31_release: failed:$$failed"; exit 1; fi; \
	echo "make r31_release: every step passed"

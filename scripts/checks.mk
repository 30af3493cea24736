# checks of a stage beside the sign-off command; each takes the stage's layout as a variable
CHECKS_DIR = $(BUILD)/checks
SCAN_LAYOUT ?= $(BUILD)/place/$(DESIGN).def
SCAN_CHAINS ?= $(BUILD)/scan_stitch/scan_chains.txt
FOUR_STATE_LAYOUT ?=
FOUR_STATE_SEEDS ?= 1 2 3 4
VT_LAYOUT ?= $(BUILD)/place/$(DESIGN).def
SLVT_LIMIT ?= 28
UTILIZATION_DEF ?= $(BUILD)/place/$(DESIGN).def
UTILIZATION_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
UTILIZATION_TARGET ?= 53
UTILIZATION_BAND ?= 1.0

.PHONY: scan-shift four-state vt-mix utilization

# gate netlist of a layout, with the LVT and SLVT cells named for their RVT models: layout, output stem
define simulation_netlist
	@mkdir -p $(CHECKS_DIR)
	$(if $(filter %.def,$(1)),LAYOUT_DEF=$(abspath $(1)) NETLIST_OUT=$(abspath $(2)).v \
		$(call pnr_run,tools/netlist_from_def.tcl,$(2)_netlist.log) > /dev/null,cp $(1) $(2).v)
	python3 scripts/simulation_netlist.py $(2).v $(2)_rvt.v
endef

scan-shift: $(SCAN_LAYOUT)
	$(call simulation_netlist,$(SCAN_LAYOUT),$(CHECKS_DIR)/scan_shift)
	python3 scripts/simulation_files.py --netlist $(CHECKS_DIR)/scan_shift_rvt.v --bench tests/scan_shift_tb.sv \
		--output $(CHECKS_DIR)/scan_shift.f
	tools/simulate.sh gates $(CHECKS_DIR)/scan_shift.f scan_shift_tb $(CHECKS_DIR)/scan_shift.log $(THREADS) \
		+chains=$(abspath $(SCAN_CHAINS))

# on the RTL, from unknown and from random start states, unless FOUR_STATE_LAYOUT names a DEF or netlist
four-state: $(FOUR_STATE_LAYOUT)
ifeq ($(FOUR_STATE_LAYOUT),)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/simulation_files.py --design design.json --bench tests/four_state_tb.sv \
		--output $(CHECKS_DIR)/four_state.f
	tools/simulate.sh rtl $(CHECKS_DIR)/four_state.f four_state_tb $(CHECKS_DIR)/four_state.log $(THREADS)
	$(foreach seed,$(FOUR_STATE_SEEDS),tools/simulate.sh rtl-random:$(seed) $(CHECKS_DIR)/four_state.f four_state_tb \
		$(CHECKS_DIR)/four_state_random_$(seed).log $(THREADS) | grep "^FIGURE four_state_signature" &&) true
	@test $$(grep -h "^FIGURE four_state_signature" $(CHECKS_DIR)/four_state.log \
		$(FOUR_STATE_SEEDS:%=$(CHECKS_DIR)/four_state_random_%.log) | sort -u | wc -l) -eq 1 \
		|| { echo "four_state: FAIL, the outputs depend on the start state"; exit 1; }
	@echo "four_state: PASS, the same outputs from an unknown start and from random start seeds $(FOUR_STATE_SEEDS)"
else
	$(call simulation_netlist,$(FOUR_STATE_LAYOUT),$(CHECKS_DIR)/four_state)
	python3 scripts/simulation_files.py --netlist $(CHECKS_DIR)/four_state_rvt.v --bench tests/four_state_tb.sv \
		--output $(CHECKS_DIR)/four_state_gates.f
	tools/simulate.sh gates $(CHECKS_DIR)/four_state_gates.f four_state_tb $(CHECKS_DIR)/four_state_gates.log $(THREADS)
endif

vt-mix: $(VT_LAYOUT)
	python3 scripts/vt_mix.py $(VT_LAYOUT) --limit $(SLVT_LIMIT)

# The floorplan check already measures utilization, from the synthesized netlist against the 53% target and
# from the layout for information. Its other figures are left to that check.
utilization: $(UTILIZATION_DEF) $(UTILIZATION_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_floorplan.py --def $(UTILIZATION_DEF) --netlist $(UTILIZATION_NETLIST) \
		--target-utilization $(UTILIZATION_TARGET) --utilization-band $(UTILIZATION_BAND) > $(CHECKS_DIR)/floorplan.txt || true
	@grep -E "^(core_um|netlist_area_um2|utilization_pct|placed_utilization_pct) " $(CHECKS_DIR)/floorplan.txt
	@grep -q "^utilization_pct " $(CHECKS_DIR)/floorplan.txt && ! grep -q "^utilization_pct .*MISS" $(CHECKS_DIR)/floorplan.txt

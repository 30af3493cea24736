SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -exit
SIM = poppy sim
EQUIV = eqcheck

TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# synthesis into a folder: netlist, stages for the equivalence check, reports; SYNTH_FLAVOURS names the
# threshold voltages of the logic when a build sets it
SYNTH_FLAVOURS ?=
synth_run = $(SYNTH) tools/synth.tcl $(1) $(THREADS)$(if $(SYNTH_FLAVOURS), "" "$(SYNTH_FLAVOURS)")

# one layout stage: script, log
pnr_run = $(PNR) -threads $(THREADS) -log $(2) $(1)

# router settings beyond OpenROAD's commands, sourced by the routing stages
export ROUTE_HOOKS = tools/route_hooks.tcl

# repair of the routed database, sourced by the ECO stage
export ECO_REPAIR = tools/eco_repair.tcl

# equivalence of a layout (DEF or netlist) with the RTL: layout, synthesis folder, work folder
equiv_run = tools/equiv.sh $(1) $(2) $(3) $(THREADS)

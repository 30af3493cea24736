# hand-off views of a stage's database
STAGE_DB ?= $(BUILD)/finish/$(DESIGN).odb
CLOCK_TREE_BUILT ?= 1
VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_CONSTRAINTS = $(wildcard constraints/*.sdc)
PLATFORM = $(FLOW_HOME)/platforms/asap7

# one view session: script name, log name, extra environment
define view_run
	@mkdir -p $(VIEWS_DIR)/logs
	$(3) STAGE_DB=$(STAGE_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=constraints/views.sdc CLOCK_TREE_BUILT=$(CLOCK_TREE_BUILT) \
	  $(call pnr_run,flow/view_$(1).tcl,$(VIEWS_DIR)/logs/$(2).log) > /dev/null \
	  || { tail -20 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
endef

.PHONY: views lef liberty netlist spef sdc release_views

views: lef liberty netlist spef sdc
lef: $(VIEWS_DIR)/$(DESIGN).lef
liberty: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.lib)
netlist: $(VIEWS_DIR)/$(DESIGN).v
spef: $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
sdc: $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc)

# the abstract fails when it blocks a reserved track
$(VIEWS_DIR)/$(DESIGN).lef: $(STAGE_DB) flow/view_lef.tcl flow/settings.tcl scripts/check_lef_tracks.py scripts/view_header.py
	$(call view_run,lef,lef)
	python3 scripts/view_header.py $@ flow/view_lef.tcl
	python3 scripts/check_lef_tracks.py $@ --tech $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  --tracks $(PLATFORM)/openRoad/make_tracks.tcl --layers M6 M7 --period 4 | tee $(VIEWS_DIR)/logs/lef_tracks.rpt

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(STAGE_DB) flow/view_liberty.tcl flow/settings.tcl $(VIEW_CONSTRAINTS) \
  scripts/view_header.py
	$(call view_run,liberty,liberty_$*,CORNER=$*)
	python3 scripts/view_header.py $@ flow/view_liberty.tcl

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_power.v &: $(STAGE_DB) flow/view_netlist.tcl flow/settings.tcl
	$(call view_run,netlist,netlist)

$(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef) $(VIEWS_DIR)/$(DESIGN).def &: $(STAGE_DB) flow/view_spef.tcl flow/settings.tcl
	$(call view_run,spef,spef)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(STAGE_DB) flow/view_sdc.tcl flow/settings.tcl $(VIEW_CONSTRAINTS)
	$(call view_run,sdc,sdc_$*,MODE=$*)

# the abstract and the timing models of a release, committed under views/ and proven equal to a fresh build
# by the sign-off's rebuilt check
RELEASE_VIEWS = $(DESIGN).lef $(VIEW_CORNERS:%=$(DESIGN)_%.lib)
release_views: lef liberty
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(RELEASE_VIEWS)) views/

# clock tree, routing and finish, on the placed checkpoint
BACK_END_STAGES = cts route_global route_detail eco finish
FINAL_DEF = $(call stage_file,finish,def)
FINAL_GDS = $(call stage_file,finish,gds)

.PHONY: cts route_global route_detail eco finish gds rule_figures clock_figures back_end clean_back_end picture

cts: $(call stage_file,cts,odb)
route_global: $(call stage_file,route_global,odb)
route_detail: $(call stage_file,route_detail,odb)
eco: $(call stage_file,eco,odb)
finish: $(call stage_file,finish,odb)
gds: $(FINAL_GDS)

$(eval $(call layout_stage,cts,$(call stage_file,place,odb),$(call stage_file,cts,odb)))
$(eval $(call layout_stage,route_global,$(call stage_file,cts,odb),$(call stage_file,route_global,odb)))
$(BUILD)/route_global/inputs.sha256: $(ROUTE_HOOKS)
$(eval $(call layout_stage,route_detail,$(call stage_file,route_global,odb),$(call stage_file,route_detail,odb)))
# the ECO on the routed database, a copy of it when nothing needs repair
$(eval $(call layout_stage,eco,$(call stage_file,route_detail,odb),$(call stage_file,eco,odb)))
$(BUILD)/eco/inputs.sha256: $(ECO_REPAIR)
$(eval $(call layout_stage,finish,$(call stage_file,eco,odb),$(call stage_file,finish,odb)))

$(call stage_file,cts,def): $(call stage_file,cts,odb) ;
$(call stage_file,route_global,def): $(call stage_file,route_global,odb) ;
$(call stage_file,route_detail,def): $(call stage_file,route_detail,odb) ;
$(call stage_file,eco,def): $(call stage_file,eco,odb) ;
$(FINAL_DEF): $(call stage_file,finish,odb) ;

# merged layout; the memories have no layout of their own and stay empty cells
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	klayout -b -r scripts/merge_gds.py -rd def_file=$(FINAL_DEF) -rd output=$@ \
	  -rd platform=$(FLOW_HOME)/platforms/asap7 -rd empty='fake.*' > $(BUILD)/finish/merge_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/finish/merge_gds.log; exit 1; }

# manufacturability and clock tree figures of the final layout
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
RULE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_LEF)/fakeram7_2048x39.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

rule_figures: $(FINAL_DEF)
	python3 scripts/rule_figures.py --def $(FINAL_DEF) --lef $(RULE_LEFS)

clock_figures: $(call stage_file,finish,odb)
	$(call pnr_run,scripts/clock_figures.tcl,$(BUILD)/finish/clock_figures.log) > /dev/null \
	  || { tail -20 $(BUILD)/finish/clock_figures.log; exit 1; }
	@grep "^clock_figures:\|^FIGURE" $(BUILD)/finish/clock_figures.log

# insertion delay and skew of both clocks at SS, TT and FF, one corner a session, for the integration notes
.PHONY: clock_corners
clock_corners: spef
	@for corner in $(VIEW_CORNERS); do \
	  CORNER=$$corner CLOCK_SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	    $(call pnr_run,scripts/clock_corners.tcl,$(BUILD)/finish/clock_corners_$$corner.log) > /dev/null \
	    || { tail -20 $(BUILD)/finish/clock_corners_$$corner.log; exit 1; }; \
	  grep "^clock_corners:" $(BUILD)/finish/clock_corners_$$corner.log; \
	done

back_end: gds rule_figures clock_figures

clean_back_end:
	rm -rf $(addprefix $(BUILD)/,$(BACK_END_STAGES))

# picture of the final layout for the documents, drawn at full size and reduced by two
picture: $(FINAL_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(BUILD)/finish/height_engine_full.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/finish/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/finish/picture.log; exit 1; }
	python3 scripts/shrink_png.py $(BUILD)/finish/height_engine_full.png $(BUILD)/finish/height_engine.png --factor 2

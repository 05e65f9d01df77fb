PNR := laypnr -no_splash -threads $(THREADS) -exit
TOOL_VERSIONS += $(shell laypnr --version 2>/dev/null | head -1)
FLOW_DIR := $(CURDIR)/flow
ECO_REPAIR := tools/eco_repair.tcl
PNR_SETTINGS := tools/pnr_settings.tcl
export FLOW_DIR ECO_REPAIR PNR_SETTINGS

# one session a stage; a failed stage leaves no database behind; the third argument sets the session's environment
define pnr_stage
	@mkdir -p $(RESULTS)/logs $(RESULTS)/reports
	@rm -f $@
	@echo "$(1): laypnr, log in $(RESULTS)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(3) $(PNR) -log $(RESULTS)/logs/$(1).log $(FLOW_DIR)/$(2).tcl > /dev/null 2>&1; then \
		echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	else \
		tail -20 $(RESULTS)/logs/$(1).log; echo "$(1): failed after $$(( $$(date +%s) - start )) s"; exit 1; \
	fi
endef

$(RESULTS)/1_floorplan.odb: $(RESULTS)/1_floorplan.stamp
	$(call pnr_stage,1_floorplan,floorplan)

$(RESULTS)/2_macros.odb: $(RESULTS)/2_macros.stamp
	$(call pnr_stage,2_macros,macros)

$(RESULTS)/3_pdn.odb: $(RESULTS)/3_pdn.stamp
	$(call pnr_stage,3_pdn,pdn)

$(RESULTS)/4_pins.odb $(RESULTS)/4_pins.def &: $(RESULTS)/4_pins.stamp
	$(call pnr_stage,4_pins,pins)

$(RESULTS)/5_place.odb $(RESULTS)/5_place.def &: $(RESULTS)/5_place.stamp
	$(call pnr_stage,5_place,place)

$(RESULTS)/6_cts.odb: $(RESULTS)/6_cts.stamp
	$(call pnr_stage,6_cts,cts)

$(RESULTS)/7_route.odb: $(RESULTS)/7_route.stamp
	$(call pnr_stage,7_route,route)

$(RESULTS)/7_eco.odb: $(RESULTS)/7_eco.stamp
	$(call pnr_stage,7_eco,eco)

$(RESULTS)/8_final.odb $(RESULTS)/8_final.def $(RESULTS)/8_final.spef &: $(RESULTS)/8_final.stamp
	$(call pnr_stage,8_final,final)

# abstract and netlist in one session, then each corner's model, parasitics and port timing in a session of its
# own with that corner's libraries alone
$(RESULTS)/$(DESIGN)_abstract.lef $(RESULTS)/views/$(DESIGN).v &: $(RESULTS)/views.stamp
	@mkdir -p $(RESULTS)/views
	$(call pnr_stage,views_abstract,views)

$(RESULTS)/views/$(DESIGN)_%.lib $(RESULTS)/views/$(DESIGN)_%.spef: $(RESULTS)/views.stamp
	@mkdir -p $(RESULTS)/views
	$(call pnr_stage,views_$*,views,VIEW_CORNER=$* CORNERS=$*)

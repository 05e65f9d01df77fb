source $::env(FLOW_DIR)/load.tcl
load_design 7_route.odb 1

# slew limit of this stage
# the repair rounds call the design repair only where a limit is broken, so the margin that placement keeps
# (SLEW_MARGIN) is lost on the routed wires; a limit of ECO_SLEW_LIMIT ps for this stage alone brings the
# design repair in where a slew passes it
if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
    set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
}

# repair on extracted wires
# the rounds of sizing, buffering and routing again are the router's own command, kept with its other files
source $::env(ECO_REPAIR)

drt::check_drc -output_file $reports/7_eco_drc.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage 7_eco
write_db $results/7_eco.odb

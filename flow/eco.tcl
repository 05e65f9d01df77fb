source $::env(FLOW_DIR)/load.tcl
load_design 7_route.odb 1

# repair on extracted wires
# the rounds of sizing, buffering and routing again are the router's own command, kept with its other files
source $::env(ECO_REPAIR)

drt::check_drc -output_file $reports/7_eco_drc.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage 7_eco
write_db $results/7_eco.odb

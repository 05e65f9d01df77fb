source $::env(FLOW_DIR)/load.tcl
load_design 7_route.odb 1

# repair on extracted wires
# each round extracts the routed design, repairs the ends that still miss, routes the changed nets again and
# takes the round back if slack got worse; the seed and thread count are fixed, so that a run repeats
repair_routed_timing -rounds 3 -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)] \
    -route_args [list -or_seed 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT)]

drt::check_drc -output_file $reports/7_eco_drc.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_stage 7_eco
write_db $results/7_eco.odb

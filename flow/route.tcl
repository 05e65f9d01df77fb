source $::env(FLOW_DIR)/load.tcl
load_design 6_cts.odb 1

# global route
# a route that overflows is not carried on to detailed routing
route_adjustments
if {[catch {global_route -congestion_report_file $reports/7_route_congestion.rpt} message]} {
    error "global routing overflows: $message"
}
estimate_parasitics -global_routing
report_stage 7_global_route
set routed_slack [sta::worst_slack -max]
if {$routed_slack < $::env(ROUTE_STOP_SLACK)} {
    error [format "slack on global routes %.1f ps is beyond the stop at %s ps" $routed_slack $::env(ROUTE_STOP_SLACK)]
}

# repair on global routes
repair_limits
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/7_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 7_repaired

# detailed route
# the seed and thread count are fixed, so that a run repeats
detailed_route -output_drc $reports/7_route_drc.rpt -or_seed 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# antennas
# the kit's LEF states no antenna rules, so this finds nothing unless the rules change
check_antennas -report_file $reports/7_route_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $reports/7_route_drc.rpt -or_seed 1 -droute_time_limit $::env(ROUTE_TIME_LIMIT)
    check_antennas -report_file $reports/7_route_antennas.rpt
}

write_db $results/7_route.odb

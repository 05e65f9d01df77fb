source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan.tcl
load_design 4_pins.odb

# scan flops
scan_swap

# first placement
# by wire length alone, to give the scan chains their order
global_placement -density $::env(PLACE_DENSITY)

# scan chains
scan_stitch $results/scan_chains.txt
scan_gates
scan_enable_tree
scan_mode_tree

# timing-driven placement
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY)

# port buffers
# every port gets a buffer of its own at the pin, the scan outputs behind their gates too; scan_en has its
# tree and the clocks theirs
buffer_ports
estimate_parasitics -placement
repair_limits

# timing repair
# the placed paths that missed (run fix-2: -54.6 ps) ran through nets of 28 to 36 loads and cells that
# repair for slew and load alone leaves in place, so setup is repaired here, ahead of legalization
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
improve_placement
check_placement -verbose

# judge
# a placement that misses by more than the stop slack, or overflows on global routes, is not carried on
estimate_parasitics -placement
report_stage 5_place
set placed_slack [sta::worst_slack -max]
if {$placed_slack < $::env(PLACE_STOP_SLACK)} {
    error [format "placed slack %.1f ps is beyond the stop at %s ps" $placed_slack $::env(PLACE_STOP_SLACK)]
}
route_adjustments
if {[catch {global_route -congestion_report_file $reports/5_place_congestion.rpt} message]} {
    error "placement does not route: $message"
}
estimate_parasitics -global_routing
report_stage 5_place_routed

write_db $results/5_place.odb
write_def $results/5_place.def

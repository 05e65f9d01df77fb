source $::env(FLOW_DIR)/load.tcl
load_design 7_eco.odb 1

# fill
# fillers of each threshold voltage alone; the decap cells' M1 shapes could come too close to the routed wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# checks
drt::check_drc -output_file $reports/8_final_drc.rpt

# a net that shares its name with an instance makes the written netlist unreadable to other tools
set instances [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] 1
}
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $instances [$net getName]]} {
        error "net [$net getName] has the name of an instance"
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# the database and DEF are written ahead of extraction, which drops the router's patches
write_db $results/8_final.odb
write_def $results/8_final.def

# parasitics
# the kit has one set of extraction rules, so the SPEF serves every corner of both modes
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_final.spef
read_spef $results/8_final.spef
report_stage 8_final
report_clock_skew -digits 1 >> $reports/8_final.rpt

# static drop
# M8 and M9 carry no resistance in the kit's estimate tables; the values are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach corner $::env(CORNERS) {
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -corner $corner -error_file $reports/8_final_ir_${net}_$corner.rpt \
            -voltage_file $reports/8_final_ir_${net}_$corner.csv
    }
}

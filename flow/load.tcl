set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env(LIBS_[string toupper $corner]) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {{sdc ""} {with_shift 1}} {
    read_sdc -mode func [expr {$sdc eq "" ? $::env(DESIGN_SDC) : $sdc}]

    # shift mode
    # timed beside func at each corner, so that repair sees the scan paths and the paths between the two
    # clocks that the shift clock times as one
    if {$with_shift} {
        read_sdc -mode shift $::env(SHIFT_SDC)
        if {![info exists ::shift_scenes]} {
            foreach corner $::env(CORNERS) {
                define_scene shift_$corner -mode shift -liberty $::env(LIBS_[string toupper $corner])
            }
            set ::shift_scenes 1
        }
    }

    # wire estimates
    # clock nets are estimated as M5, which the tree is routed on, in place of the kit's 51 ohm/um average
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5

    # no cell is added that synthesis was kept from using, nor scan cells, clock gates or latches; the HB
    # delay cells are freed for hold repair alone
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
}

proc without_test_constants {script} {
    # scan_en and scan_mode are constant in both modes, and the timer gives a constant net no slew, so the
    # scan-enable tree kept slews that sign-off reads (456 ps against 320 ps in run so-full-3); their case
    # analysis is lifted while the script runs, and the constraints are read again after
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en scan_mode}]
    }
    set_mode func
    uplevel 1 $script
    read_constraints
}

proc repair_limits {} {
    without_test_constants {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    }
}

proc repair_hold {} {
    unset_dont_use [get_lib_cells HB*]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use [get_lib_cells HB*]
}

proc load_design {odb {tree_built 0}} {
    read_libraries
    read_db $::env(RESULTS)/$odb
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_constraints
    set_routing_layers -signal M2-M7 -clock M4-M7
    source $::env(PNR_SETTINGS)
}

proc report_stage {stage} {
    set file $::reports/$stage.rpt
    report_design_area > $file
    report_worst_slack -max -digits 1 >> $file
    report_tns -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -group_path_count 5 -scenes $corner -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
    }
    report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $file
    if {[info exists ::shift_scenes]} {
        report_checks -path_delay max -group_path_count 2 -scenes shift_slow -digits 1 >> $file
        report_checks -path_delay min -group_path_count 5 -scenes shift_fast -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_cell_usage >> $file
    puts "$stage: worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
}

# routing capacity
# M2 loses most to cell pins and rails, M3 to the vias that reach them
proc route_adjustments {} {
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4-M7 0.2
}

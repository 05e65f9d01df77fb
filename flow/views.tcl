source $::env(FLOW_DIR)/load.tcl
set design $::env(DESIGN)
set views $results/views
file mkdir $views

if {![info exists ::env(VIEW_CORNER)]} {
    # abstract and netlist
    # the abstract's obstructions are drawn afresh over the outline by scripts/abstract_obstructions.py
    read_libraries
    read_db $results/8_final.odb
    write_abstract_lef $results/${design}_abstract.lef

    # taps and fillers have no timing or simulation model, and the kit's Liberty names neither, so they are
    # taken out of this session's database, which is never written back
    set physical 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
            odb::dbInst_destroy $inst
            incr physical
        }
    }
    puts "views: $physical tap and filler cells left out of the netlist"
    if {$physical == 0} {
        error "views: no tap or filler cell found in the final database"
    }
    write_verilog $views/$design.v
} else {
    set corner $::env(VIEW_CORNER)

    # the port drivers name the slow library and would be counted into every arc of the model, so the model
    # is written from a copy of the constraints without them
    set source [open $::env(DESIGN_SDC)]
    set text [read $source]
    close $source
    set sdc $results/views_$corner.sdc
    set copy [open $sdc w]
    foreach line [split $text \n] {
        if {![string match "set_driving_cell*" [string trim $line]]} {
            puts $copy $line
        }
    }
    close $copy

    # one corner's libraries, set by the make rule
    read_libraries
    read_db $results/8_final.odb
    set ::clock_tree_built 1
    read_constraints $sdc 0

    # parasitics of this session's own extraction
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${design}_$corner.spef
    read_spef -corner $corner $views/${design}_$corner.spef

    write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

    # clock arrival as the model gives it: earliest and latest clock pin, SRAMs and derates included, and the
    # registers' mean, from which the port budgets count
    set report $reports/views_$corner.rpt
    report_clock_latency -digits 1 > $report
    set channel [open $report a]
    foreach clock {core_clk pclk} {
        puts $channel [format "mean register arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
    }
    close $channel

    # port timing by interface, with the drivers of the constraints as signed off
    # a load read after the parasitics is timed wrongly until they are read again
    read_sdc -mode func $::env(DESIGN_SDC)
    read_spef -corner $corner $views/${design}_$corner.spef
    set channel [open $report a]
    puts $channel "\nport slack by interface at $corner (ps)"
    puts $channel [format "%-10s %-7s %6s %8s %8s" interface side ports setup hold]
    foreach interface {host_req host_wdat host_cpl mem_req mem_wdat mem_cpl apb scan} {
        foreach {side option} {input -from output -to} {
            set ports [get_ports -quiet -filter "direction == $side" ${interface}_*]
            if {[llength $ports] == 0} {
                continue
            }
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths $option $ports -path_delay $delay -sort_by_slack -group_path_count 1]
                lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "-"}]
            }
            puts $channel [format "%-10s %-7s %6d %8s %8s" $interface $side [llength $ports] {*}$slacks]
        }
    }
    close $channel
}

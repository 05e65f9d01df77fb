# spread of the clock arrival at the registers on port paths, against the mean arrival of their clock's registers
# an estimate of what the port budgets count from, run on the final layout before a sign-off run; one session a corner
source [file join [file dirname [info script]] load_timing.tcl]
read_spef $::env(CHECKS_SPEF)
report_parasitic_annotation

# latency of a sink on its active edge, as in clock_tree.tcl
proc latency {pin master clock} {
    if {[regexp {^(SDFL|DFFL|DLL)} $master]} {
        return [expr {[get_property $pin arrival_max_fall] - [get_property $clock period] / 2.0}]
    }
    return [get_property $pin arrival_max_rise]
}

# registers on port paths: those that a data input reaches, and those that reach an output
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
    if {[lsearch -exact {core_clk pclk core_rst_n presetn scan_en scan_mode} [get_name $port]] < 0} {
        lappend data_inputs $port
    }
}
set port_registers {}
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $cell] 1
}

foreach clock [get_clocks *] {
    set all {}
    set port {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(ICG|fakeram)} $master]} {
            continue
        }
        set value [latency $pin $master $clock]
        lappend all $value
        if {[dict exists $port_registers [get_full_name $cell]]} {
            lappend port [list $value [get_full_name $cell]]
        }
    }
    if {[llength $all] == 0 || [llength $port] == 0} {
        puts "PORT_SKEW_EMPTY [get_name $clock] $corner"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set sorted [lsort -real -index 0 $port]
    set early [lindex $sorted 0]
    set late [lindex $sorted end]
    puts [format "PORT_SKEW %s %s registers %d mean %.1f port_registers %d earliest %.1f %s latest %.1f %s" \
        [get_name $clock] $corner [llength $all] $mean [llength $port] \
        [expr {[lindex $early 0] - $mean}] [lindex $early 1] [expr {[lindex $late 0] - $mean}] [lindex $late 1]]
}

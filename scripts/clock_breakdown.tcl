set clock_name [expr {[info exists ::env(CHECKS_CLOCK)] ? $::env(CHECKS_CLOCK) : "core_clk"}]
source [file join [file dirname [info script]] load_timing.tcl]

# extracted parasitics, or the flow's wire estimates for a layout before routing
if {$::env(CHECKS_SPEF) ne ""} {
    read_spef $::env(CHECKS_SPEF)
    report_parasitic_annotation
    puts "WIRES extracted $::env(CHECKS_SPEF)"
} elseif {[info exists ::env(CHECKS_RC_SCRIPT)] && $::env(CHECKS_RC_SCRIPT) ne ""} {
    source $::env(CHECKS_RC_SCRIPT)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "WIRES estimated from placement"
} else {
    error "clock_breakdown: neither extracted parasitics nor wire values are given"
}

# trial sizes, for a what-if on the routed wires: pairs of an instance pattern and the master it takes
if {[info exists ::env(CHECKS_CELL_SWAPS)]} {
    foreach {pattern master} $::env(CHECKS_CELL_SWAPS) {
        set swapped 0
        foreach inst [get_cells -hierarchical $pattern] {
            replace_cell $inst $master
            incr swapped
        }
        puts "SWAP $pattern $master $swapped"
        if {$swapped == 0} {
            error "clock_breakdown: no instance matches $pattern"
        }
    }
}

# the register from which each port budget counts, as the constraints picked it when they were read
proc print_references {label} {
    foreach name {core_outside apb_outside} {
        if {![info exists ::$name]} {
            error "clock_breakdown: the constraints set no $name"
        }
        set index [lsearch -exact [set ::$name] -reference_pin]
        set pin [expr {$index < 0 ? "none" : [get_full_name [lindex [set ::$name] $index+1]]}]
        puts "REFERENCE $::corner {$label} $name $pin"
    }
}

# the constraints pick that register from the wires known when they are read; read again on the wires above,
# they pick it as sign-off does, and the wires are read once more, since a load set after the parasitics is
# timed wrongly until they are read again
print_references "without wires"
read_sdc $::env(CHECKS_SDC)
if {$::env(CHECKS_SPEF) ne ""} {
    read_spef $::env(CHECKS_SPEF)
} else {
    estimate_parasitics -placement
}
print_references "with wires"

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock [get_clocks $clock_name]

# the timer's pin of a database pin, by name where the timer has no direct way
proc timer_pin {iterm} {
    if {[llength [info commands sta::db_to_sta_pin]]} {
        return [sta::db_to_sta_pin $iterm]
    }
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc arrival {iterm} {
    return [get_property [timer_pin $iterm] arrival_max_rise]
}

proc slew {iterm} {
    return [get_property [timer_pin $iterm] slew_max_rise]
}

proc location {inst} {
    set box [$inst getBBox]
    return [format "%.1f,%.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc value_of {table key fallback} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : $fallback}]
}

proc add {name key value} {
    upvar 1 $name table
    if {![info exists table]} {
        set table {}
    }
    dict set table $key [expr {[value_of $table $key 0.0] + $value}]
}

proc mean {values} {
    return [expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# kind of a cell in the tree
# the wrapper's gates are the coarse unit gates, every other ICG was inferred from a register enable
proc kind_of {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [expr {[regexp {u_cg\W+u_icg$} [$inst getName]] ? "coarse gate" : "fine gate"}]
    }
    if {[string match sram_clock_* [$inst getName]]} {
        return "sram buffer"
    }
    if {[string match BUF* $master]} {
        return buffer
    }
    error "[$inst getName] ($master) stands in the clock network; the breakdown knows buffers and ICGs only"
}

# stages from the clock port down to the driver of a net
# a stage is {name master kind wire cell arrival fanout slew place}: the wire into the cell, the cell's own
# delay and the arrival at its output; chains are kept by net, so every branch of the tree is walked once
proc chain {net} {
    set key [$net getName]
    if {[info exists ::chains($key)]} {
        return $::chains($key)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
            error "clock net $key has no driver"
        }
        # some timers give a port no arrival or slew of its own; the clock starts there at 0
        set port [get_ports [[lindex $bterms 0] getName]]
        if {[catch {get_property $port arrival_max_rise} at]} {
            set at 0.0
        }
        if {[catch {get_property $port slew_max_rise} port_slew]} {
            set port_slew 0.0
        }
        set stages [list [list [get_full_name $port] port port 0.0 $at $at [loads_of $net] $port_slew -]]
    } else {
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net $key is driven by [$inst getName], which has no clock input"
        }
        set stages [chain [$input getNet]]
        set in [arrival $input]
        set out [arrival $driver]
        lappend stages [list [$inst getName] [[$inst getMaster] getName] [kind_of $inst] \
            [expr {$in - [lindex $stages end 5]}] [expr {$out - $in}] $out [loads_of $net] [slew $driver] \
            [location $inst]]
    }
    set ::chains($key) $stages
    return $stages
}

# group of each stage: the port, buffers above the first gate (root), the coarse and the fine gate,
# buffers between them, buffers below the last gate (leaf), and the SRAM buffer
proc groups_of {stages} {
    set gates [llength [lsearch -all -index 2 $stages *gate]]
    set seen 0
    set groups {}
    foreach stage $stages {
        set kind [lindex $stage 2]
        if {$kind in {port {sram buffer} {coarse gate} {fine gate}}} {
            set group $kind
        } elseif {$seen == 0} {
            set group root
        } elseif {$seen < $gates} {
            set group "between gates"
        } else {
            set group leaf
        }
        if {[string match *gate $kind]} {
            incr seen
        }
        lappend groups $group
    }
    return $groups
}

# delay of each group along a path; a wire counts in the group of the cell that drives it, the last wire
# into the sink included
proc shares_of {stages groups at} {
    set shares {}
    set previous port
    foreach stage $stages group $groups {
        add shares $previous [lindex $stage 3]
        add shares $group [lindex $stage 4]
        set previous $group
    }
    add shares $previous [expr {$at - [lindex $stages end 5]}]
    return $shares
}

# length of a path along the tree from the root buffer, against the straight way, and its buffers of a
# single load, which carry no fanout and only add delay or reach
proc route_of {stages iterm} {
    set points [lmap stage [lrange $stages 1 end] { split [lindex $stage 8] , }]
    lappend points [split [location [$iterm getInst]] ,]
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points end] x1 y1
    set single 0
    set single_delay 0.0
    foreach stage $stages {
        if {[lindex $stage 2] eq "buffer" && [lindex $stage 6] == 1} {
            incr single
            set single_delay [expr {$single_delay + [lindex $stage 4]}]
        }
    }
    return [list $length [expr {abs($x1 - $x0) + abs($y1 - $y0)}] $single $single_delay]
}

# sinks
# clock gates belong to the tree, every other clock pin of the clock ends it
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
        continue
    }
    if {[regexp {^(SDFL|DFFL|DLL)} $master]} {
        error "[get_full_name $pin] is clocked on the falling edge; the breakdown takes rising edges only"
    }
    lappend sinks $iterm [expr {[string match fakeram* $master] ? "sram" : "flop"}]
}

set group_order {port root {coarse gate} {between gates} {fine gate} leaf {sram buffer}}
set latencies {}
foreach {iterm kind} $sinks {
    set stages [chain [$iterm getNet]]
    set groups [groups_of $stages]
    set at [arrival $iterm]
    lappend latencies [list $at $kind $iterm]
    lappend values($kind) $at
    lappend early_values($kind) [get_property [timer_pin $iterm] arrival_min_rise]
    lassign [route_of $stages $iterm] length direct single single_delay
    lappend lengths($kind) $length
    lappend directs($kind) $direct
    lappend singles($kind) $single
    lappend single_delays($kind) $single_delay
    dict for {group value} [shares_of $stages $groups $at] {
        add shares($kind) $group $value
    }
    foreach stage $stages group $groups {
        if {$group in {root {between gates} leaf {sram buffer}}} {
            add levels($kind) $group 1
        }
        # a buffer below a coarse gate is between the gates if any path through it meets a fine gate
        set name [lindex $stage 0]
        if {$group ne "port" && (![info exists cell_group($name)] || $group eq "between gates")} {
            set cell_group($name) $group
        }
    }
    if {$kind ne "flop"} {
        continue
    }
    set gate_kinds [lmap stage $stages {
        if {![string match *gate [lindex $stage 2]]} continue
        lindex [lindex $stage 2] 0
    }]
    lappend by_gates([join [concat $gate_kinds] " and "]) $at
    set coarse [lsearch -index 2 $stages "coarse gate"]
    set unit [expr {$coarse < 0 ? "none" : [lindex $stages $coarse 0]}]
    lappend by_unit($unit) $at
    if {$coarse >= 0} {
        set unit_input($unit) [expr {[lindex $stages $coarse 5] - [lindex $stages $coarse 4]}]
        set unit_place($unit) [lindex $stages $coarse 8]
        lappend unit_between($unit) [llength [lsearch -all -exact $groups "between gates"]]
    }
}
if {![info exists values(flop)]} {
    error "clock_breakdown: no register is clocked by $clock_name"
}
set flop_mean [mean $values(flop)]

# insertion at the flops and at the SRAM clock pins
puts [format "CORNER %s %s, period %.1f ps, late arrivals with the constraints' derates" $corner $clock_name \
    [get_property $clock period]]
foreach kind {flop sram} {
    if {![info exists values($kind)]} {
        puts "INSERTION $corner $kind 0"
        continue
    }
    set sorted [lsort -real $values($kind)]
    puts [format "INSERTION %s %s %d %.1f %.1f %.1f" $corner $kind [llength $sorted] [lindex $sorted 0] \
        [mean $sorted] [lindex $sorted end]]
    set early [mean $early_values($kind)]
    puts [format "EARLY %s %s %.1f midway %.1f" $corner $kind $early [expr {($early + [mean $sorted]) / 2}]]
}

# mean delay of each group, and the mean number of buffers of each group on a path
foreach kind {flop sram} {
    if {![info exists values($kind)]} {
        continue
    }
    set count [llength $values($kind)]
    foreach group $group_order {
        if {[dict exists $shares($kind) $group]} {
            puts [format "SHARE %s %s {%s} %.1f %.2f" $corner $kind $group [expr {[dict get $shares($kind) $group] / $count}] \
                [expr {[value_of $levels($kind) $group 0.0] / $count}]]
        }
    }
}
foreach kind {flop sram} {
    if {[info exists values($kind)]} {
        puts [format "ROUTE %s %s length %.1f direct %.1f single-load buffers %.2f delay %.1f" $corner $kind \
            [mean $lengths($kind)] [mean $directs($kind)] [mean $singles($kind)] [mean $single_delays($kind)]]
    }
}

# flops by the gates in front of them, and by their coarse gate
foreach gates [lsort [array names by_gates]] {
    puts [format "GATED %s {%s} %d %.1f" $corner [expr {$gates eq "" ? "none" : $gates}] \
        [llength $by_gates($gates)] [mean $by_gates($gates)]]
}
foreach unit [lsort [array names by_unit]] {
    set sorted [lsort -real $by_unit($unit)]
    if {$unit eq "none"} {
        puts [format "UNIT %s none - - - %d %.1f %.1f %.1f -" $corner [llength $sorted] [lindex $sorted 0] \
            [mean $sorted] [lindex $sorted end]]
        continue
    }
    puts [format "UNIT %s %s %s %.1f %.2f %d %.1f %.1f %.1f" $corner [string map {\\ {}} $unit] $unit_place($unit) \
        $unit_input($unit) [mean $unit_between($unit)] [llength $sorted] [lindex $sorted 0] [mean $sorted] \
        [lindex $sorted end]]
}

# power of the tree's cells by group, every clock net toggling at the clock's rate; what a group would
# draw in idle if no gate above it stopped it
foreach name [array names cell_group] {
    lappend members($cell_group($name)) $name
}
foreach group $group_order {
    if {![info exists members($group)]} {
        continue
    }
    set names $members($group)
    set insts [lmap name $names { sta::find_instance $name }]
    with_output_to_variable text { report_power -instances $insts -digits 9 }
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([-+.eE0-9]+)\s+\S+\s*$} $line -> internal switching leakage power]
            && [string is double -strict $power]} {
            set total [expr {$total + $power}]
        }
    }
    puts [format "TREE %s {%s} %d cells %.3f mW" $corner $group [llength $names] [expr {$total * 1e3}]]
}

# the gates themselves: delay, fanout and output slew
foreach key [array names ::chains] {
    lassign [lindex $::chains($key) end] name master kind wire cell out fanout slew
    if {[string match *gate $kind]} {
        lappend gate_delays($kind,$master) $cell
        lappend gate_fanouts($kind,$master) $fanout
        lappend gate_slews($kind,$master) $slew
    }
}
foreach key [lsort [array names gate_delays]] {
    set delays [lsort -real $gate_delays($key)]
    puts [format "GATES %s {%s} %d delay %.1f %.1f %.1f fanout %.1f %d slew %.1f" $corner [string map {, " "} $key] \
        [llength $delays] [lindex $delays 0] [mean $delays] [lindex $delays end] [mean $gate_fanouts($key)] \
        [tcl::mathfunc::max {*}$gate_fanouts($key)] [tcl::mathfunc::max {*}$gate_slews($key)]]
}

# paths, stage by stage: the latest and earliest flop, the flop nearest the mean (sign-off's reference
# register is picked the same way), and every SRAM
proc print_path {label iterm} {
    set stages [chain [$iterm getNet]]
    set groups [groups_of $stages]
    set at [arrival $iterm]
    set inst [$iterm getInst]
    puts [format "PATH %s {%s} %s %.1f" $::corner $label [string map {\\ {}} [$inst getName]] $at]
    puts [format "  %-44s %-20s %-13s %6s %6s %7s %6s %6s %s" stage master group wire cell arrival fanout slew place]
    foreach stage $stages group $groups {
        lassign $stage name master kind wire cell out fanout slew place
        puts [format "  %-44s %-20s %-13s %6.1f %6.1f %7.1f %6d %6.1f %s" [string range [string map {\\ {}} $name] end-43 end] \
            [string map {_ASAP7_75t {}} $master] $group $wire $cell $out $fanout $slew $place]
    }
    puts [format "  %-44s %-20s %-13s %6.1f %6s %7.1f %6s %6.1f %s" \
        [string range [string map {\\ {}} [$inst getName]] end-43 end] \
        [string map {_ASAP7_75t {}} [[$inst getMaster] getName]] sink [expr {$at - [lindex $stages end 5]}] - $at - \
        [slew $iterm] [location $inst]]
    puts [format "  along the tree %.1f um from the root buffer, %.1f um straight; %d single-load buffers, %.1f ps" \
        {*}[route_of $stages $iterm]]
    set line "GROUPS $::corner {$label}"
    set shares [shares_of $stages $groups $at]
    foreach group $::group_order {
        if {[dict exists $shares $group]} {
            append line [format " {%s} %.1f" $group [dict get $shares $group]]
        }
    }
    puts $line
}

set flops [lsort -real -index 0 [lmap entry $latencies {
    if {[lindex $entry 1] ne "flop"} continue
    set entry
}]]
set nearest [lindex $flops 0]
foreach entry $flops {
    if {abs([lindex $entry 0] - $flop_mean) < abs([lindex $nearest 0] - $flop_mean)} {
        set nearest $entry
    }
}
print_path "latest flop" [lindex $flops end 2]
print_path "typical flop" [lindex $nearest 2]
print_path "earliest flop" [lindex $flops 0 2]
foreach entry [lsort -real -index 0 $latencies] {
    lassign $entry at kind iterm
    if {$kind eq "sram"} {
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        puts [format "SRAM %s %s %.1f %+.1f" $corner $name $at [expr {$at - $flop_mean}]]
        print_path "sram $name" $iterm
    }
}

# slack at this corner: everywhere, into the SRAM pins and out of them
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return "-"
    }
    return [format "%.1f" [get_property [lindex $ends 0] slack]]
}
foreach {label selection} [list all {} "into srams" [list -to $macros] "out of srams" [list -from $macros]] {
    puts [format "SLACK %s {%s} setup %s hold %s" $corner $label [worst max {*}$selection] [worst min {*}$selection]]
}

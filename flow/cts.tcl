source $::env(FLOW_DIR)/load.tcl
load_design 5_place.odb
set block [ord::get_db_block]

# SRAM clocks off
# the tree builder would give the SRAMs a macro tree of their own, clocked far from their flops; they are
# hung on the register tree afterwards instead
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[string match fakeram7_* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm clk]
        lappend sram_clocks $inst [$iterm getNet]
        $iterm disconnect
    }
}

# clock gates that an input port enables
# such a gate stands above the leaves, so it is clocked ahead of the registers' mean arrival that the port
# budgets count from, and its enable gets the port's budget less that lead and less the gate's setup time;
# a gate counts when an input port other than a clock, a reset or a test input reaches its enable
proc port_gates {slack} {
    set data_inputs {}
    foreach port [get_ports -filter "direction == input" *] {
        if {[lsearch -exact {core_clk pclk core_rst_n presetn scan_en scan_mode} [get_name $port]] < 0} {
            lappend data_inputs $port
        }
    }
    set reached {}
    foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
        dict set reached [get_full_name $pin] 1
    }
    set gates {}
    foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
        set enable [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
        if {[dict exists $reached [get_full_name $enable]] && [get_property $enable slack_max] <= $slack} {
            lappend gates $inst
        }
    }
    return $gates
}

# a faster gate, PORT_GATE_CELL, for those with at most PORT_GATE_CELL_SLACK of setup slack on ideal clocks,
# before the tree is built: an SLVT gate has a shorter setup time on its enable and drives its registers
# sooner, so that the tree, which balances the registers, clocks the gate later
if {[info exists ::env(PORT_GATE_CELL)] && $::env(PORT_GATE_CELL) ne ""} {
    estimate_parasitics -placement
    set swapped 0
    foreach inst [port_gates $::env(PORT_GATE_CELL_SLACK)] {
        replace_cell $inst $::env(PORT_GATE_CELL)
        incr swapped
    }
    puts "port gates made $::env(PORT_GATE_CELL): $swapped"
    detailed_placement
}

# tree
# LVT buffers, no inverters, so that every net of a tree has the clock's own polarity; skew is bounded by
# the port budget of 30 ps, clock pin slew by 60 ps
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L -max_skew 30 -max_slew 60 -no_inverters -no_gate_clones

# constraints behind the tree
# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SRAM clocks on
# each SRAM gets a buffer of its own beside its clock pin, on its own clock's tree: from the leaf net whose
# buffer stands nearest, up the tree until the net's fast-corner arrival, plus the new buffer, lies the early
# offset ahead of the mean arrival of that tree's registers, or at the tree's root; the early clock covers
# the SRAMs' 50 ps of hold on every input and costs setup only on the SRAM input paths
set early $::env(SRAM_CLOCK_EARLY)
set buffer_delay 15.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc arrival {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [get_property [sta::db_to_sta_pin $driver] arrival_min_rise]
    }
    return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_min_rise]
}

proc is_register_clock {iterm} {
    return [expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

set plans {}
foreach {inst root} $sram_clocks {
    set parent [dict create $root ""]
    set seen [dict create $root 1]
    set nets [list $root]
    set leaves {}
    set register_arrivals {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        foreach iterm [$net getITerms] {
            set cell [[[$iterm getInst] getMaster] getName]
            if {[is_register_clock $iterm]} {
                lappend register_arrivals [get_property [sta::db_to_sta_pin $iterm] arrival_min_rise]
                if {[dict exists $parent $net] && [lindex $leaves end] ne $net} {
                    lappend leaves $net
                }
            } elseif {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} $cell]} {
                # registers behind a clock gate count for the mean, but no tap is taken behind one
                set output [[$iterm getInst] findITerm [expr {[string match ICG* $cell] ? "GCLK" : "Y"}]]
                if {[$output getNet] ne "NULL" && ![dict exists $seen [$output getNet]]} {
                    dict set seen [$output getNet] 1
                    lappend nets [$output getNet]
                    if {[string match BUF* $cell] && [dict exists $parent $net]} {
                        dict set parent [$output getNet] $net
                    }
                }
            }
        }
    }

    set tap $root
    set mean 0.0
    if {[llength $register_arrivals] > 0} {
        set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
        set pin_box [[$inst findITerm clk] getBBox]
        set nearest inf
        foreach net $leaves {
            set box [[[driver_of $net] getInst] getBBox]
            set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
            if {$distance < $nearest} {
                set nearest $distance
                set tap $net
            }
        }
        # a clock gate's own output is never taken: the gate is sized for the one root buffer of its tree,
        # and eight SRAM buffers there gave a 620 ps slew that made the whole branch late
        set top [driver_of $root]
        set gated [expr {$top ne "" && [string match ICG* [[[$top getInst] getMaster] getName]]}]
        while {[arrival $tap] + $buffer_delay > $mean - $early && [dict get $parent $tap] ne ""
               && !($gated && [dict get $parent $tap] eq $root)} {
            set tap [dict get $parent $tap]
        }
    }
    lappend plans $inst $tap $mean
}

# the plans are all made before any SRAM is connected, so that no new load moves the arrivals they read
set block [ord::get_db_block]
set index 0
foreach {inst tap mean} $plans {
    set name sram_clock_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    set pin_box [[$inst findITerm clk] getBBox]
    set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    $buffer setLocation [expr {[$pin_box xMin] + $side * round(3.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
estimate_parasitics -placement

set report [open $reports/6_cts_sram_clocks.rpt w]
puts $report [format "%-32s %-30s %9s %9s" sram tap arrival registers]
foreach {inst tap mean} $plans {
    set pin [sta::db_to_sta_pin [$inst findITerm clk]]
    puts $report [format "%-32s %-30s %9.1f %9.1f" [string map {\\ {}} [$inst getName]] [$tap getName] \
        [get_property $pin arrival_min_rise] $mean]
}
close $report

# a late clock for the clock gates that an input port enables, PORT_GATE_LATE_CELL: a buffer of its own
# before each such gate's clock pin gives part of the gate's lead back, and moves the registers behind it
# later by as much
if {[info exists ::env(PORT_GATE_LATE_CELL)] && $::env(PORT_GATE_LATE_CELL) ne ""} {
    estimate_parasitics -placement
    set index 0
    foreach inst [port_gates $::env(PORT_GATE_LATE_SLACK)] {
        insert_buffer -buffer_cell $::env(PORT_GATE_LATE_CELL) -load_pins [get_pins -of_objects $inst -filter "lib_pin_name == CLK"] \
            -buffer_name port_gate_late_$index -net_name port_gate_late_${index}_net
        incr index
    }
    puts "port gates clocked late: $index"
    detailed_placement
}

# repair
# both corners of both modes at once, with margins for routing and for the top level's hold
estimate_parasitics -placement
repair_limits
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 6_cts
report_clock_skew -digits 1 >> $reports/6_cts.rpt
write_db $results/6_cts.odb

set scan_chain_count 16
set scan_lockup DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^SDF[HL]x\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$new findITerm $pin] connect $net
    }
    return $new
}

# swap
# each DFFHQN and DFFLQN becomes the scan flop of the same drive and threshold voltage
proc scan_swap {} {
    set db [ord::get_db]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
            continue
        }
        set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
        if {$master eq "NULL"} {
            error "no scan twin for $name"
        }
        replace_master $inst $master
        incr count
    }
    set left [llength [get_cells -quiet -filter "is_sequential && ref_name !~ SDF* && ref_name !~ ICG*" *]]
    if {$left > 0} {
        error "$left registers have no scan twin"
    }
    puts "scan: $count flops swapped"
}

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a flop whose data input comes straight from another clock domain or from an asynchronous port is the
# first stage of a synchronizer, and a chain may not end on it
proc first_stage {inst domains} {
    set name [$inst getName]
    set own [dict get $domains $name]
    set net [pin_net $inst D]
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [[$iterm getInst] getName]
        if {[dict exists $domains $driver] && [dict get $domains $driver] ne $own} {
            return 1
        }
    }
    return 0
}

# serpentine order
# bands of ten rows are walked alternately east and west, from the north edge down
proc serpentine {flops} {
    set band [expr {round(2.7 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $flops {
        lassign [center $inst] x y
        set row [expr {-$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc connect_port {name net} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set old [$term getNet]
    $term disconnect
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# stitch
# chains are cut from one order: the pclk flops, which sit at the APB pins on the north edge, then the
# core_clk flops along the serpentine; a lockup latch on pclk joins the two where a chain changes clock
proc scan_stitch {chain_file} {
    set block [ord::get_db_block]
    set flops [scan_flops]

    set domains {}
    set clock_order {pclk core_clk}
    foreach clock $clock_order {
        foreach cell [all_registers -clock $clock -cells] {
            dict set domains [[sta::sta_to_db_inst $cell] getName] $clock
        }
    }
    set order {}
    foreach clock $clock_order {
        set members [lmap inst $flops {
            expr {[dict exists $domains [$inst getName]] && [dict get $domains [$inst getName]] eq $clock ? $inst : [continue]}
        }]
        lappend order {*}[serpentine $members]
    }
    if {[llength $order] != [llength $flops]} {
        error "[expr {[llength $flops] - [llength $order]}] scan flops are on neither clock"
    }

    set count [llength $order]
    set chains $::scan_chain_count
    set start 0
    set description {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set length [expr {$count / $chains + ($chain < $count % $chains)}]
        set last [expr {$start + $length - 1}]

        # move a first stage or a flop that drives a port off the end of the chain
        set end $last
        while {[first_stage [lindex $order $end] $domains] || [llength [[pin_net [lindex $order $end] QN] getBTerms]]} {
            incr end -1
            if {$end < $start} {
                error "chain $chain has no flop it may end on"
            }
        }
        if {$end != $last} {
            set swap [lindex $order $end]
            lset order $end [lindex $order $last]
            lset order $last $swap
        }

        set source [port_net scan_in\[$chain\]]
        set previous_clock ""
        set cells {}
        foreach inst [lrange $order $start $last] {
            set clock [dict get $domains [$inst getName]]
            if {$previous_clock ne "" && $clock ne $previous_clock} {
                set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup] scan_lockup_$chain]
                [$latch findITerm D] connect $source
                [$latch findITerm CLK] connect [pin_net $previous_inst CLK]
                set source [odb::dbNet_create $block scan_lockup_${chain}_net]
                [$latch findITerm Q] connect $source
                lassign [center $previous_inst] x y
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                $latch setDoNotTouch 1
                lappend cells [list [$latch getName] $previous_clock lockup]
            }
            [$inst findITerm SI] connect $source
            [$inst findITerm SE] connect [port_net scan_en]
            set source [pin_net $inst QN]
            if {$source eq "NULL"} {
                set source [odb::dbNet_create $block scan_chain_[$inst getId]]
                [$inst findITerm QN] connect $source
            }
            set previous_clock $clock
            set previous_inst $inst
            lappend cells [list [string map {\\ {}} [$inst getName]] $clock flop]
        }
        # scan_mode holds each chain output low in functional mode, since the last flop may have no reset
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$chain]
        [$gate findITerm A] connect $source
        [$gate findITerm B] connect [port_net scan_mode]
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        [$gate findITerm Y] connect $gated
        lassign [center [lindex $order $last]] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        # repair would fold the gate into other logic, and the chain description names it
        $gate setDoNotTouch 1

        # port buffering passes over the net of a kept gate, so the port gets a buffer of its own here
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_buffer] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $gated
        set source [odb::dbNet_create $block scan_out_$chain]
        [$buffer findITerm Y] connect $source
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        lappend cells [list [$gate getName] $previous_clock gate]
        connect_port scan_out\[$chain\] $source
        lappend description $chain $cells
        set start [expr {$last + 1}]
    }

    set file [open $chain_file w]
    puts $file "# chain scan_in scan_out length; then one line a cell in shift order: instance clock kind"
    puts $file "# SDFH and SDFL have only QN, so every flop stage inverts; a lockup latch does not"
    foreach {chain cells} $description {
        puts $file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $cells]"
        foreach cell $cells {
            puts $file "  [join $cell { }]"
        }
    }
    close $file
    puts "scan: $count flops in $chains chains of [expr {$count / $chains}] to [expr {($count + $chains - 1) / $chains}]"
}

# clock gates
# gates that synthesis inferred have their test enable tied low; in shift every gate must pass the clock
proc scan_gates {} {
    set enable [port_net scan_en]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm SE]
        set net [$iterm getNet]
        if {$net eq $enable} {
            continue
        }
        $iterm disconnect
        if {$net ne "NULL"} {
            set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
            if {[llength [$net getITerms]] == [llength $drivers] && [llength [$net getBTerms]] == 0} {
                foreach driver $drivers {
                    odb::dbInst_destroy $driver
                }
                odb::dbNet_destroy $net
            }
        }
        $iterm connect $enable
        incr count
    }
    puts "scan: $count clock gates put on scan_en"
}

# scan enable tree
# the loads are split in halves across their longer side until a group has at most 24, each group gets a
# buffer at its centre, and the buffers are grouped the same way, eight to a driver, up to the port
proc split_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

# moves a pin to another net; a kept instance (the scan output gates) is let go for the move and kept again
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# a buffer tree on a scan control port, built by halving its loads by position
# the port is under case analysis in both modes, so port buffering passes over it, and slew repair sees only
# nets that a buffer drives: leaves of at most leaf_limit loads, then levels of eight, until at most root_fanout
# nodes remain on the port's own net
proc scan_port_tree {port leaf_limit root_fanout} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set net [port_net $port]
    set items {}
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        lappend items [list $iterm $x $y]
    }
    set level 0
    set limit $leaf_limit
    set cell BUFx4_ASAP7_75t_R
    while {[llength $items] > $root_fanout} {
        set next {}
        set index 0
        foreach group [split_groups $items $limit] {
            set name ${port}_tree_${level}_$index
            set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
            set out [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm Y] connect $out
            set sx 0
            set sy 0
            foreach item $group {
                lassign $item load x y
                reconnect $load $out
                incr sx $x
                incr sy $y
            }
            set x [expr {$sx / [llength $group]}]
            set y [expr {$sy / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        set items $next
        incr level
        set limit 8
        set cell BUFx12f_ASAP7_75t_R
    }
    foreach item $items {
        reconnect [lindex $item 0] $net
    }
    puts "scan: $port tree of $level levels"
}

# scan_en reaches every scan flop and clock gate
proc scan_enable_tree {} {
    scan_port_tree scan_en 24 4
}

# scan_mode reaches only the 16 scan output gates, which stand at the chains' last flops all over the core;
# left on the port's net they saw 327 ps of slew (run fix-1), so they get leaves of four under one root buffer
proc scan_mode_tree {} {
    scan_port_tree scan_mode 4 1
}

source $::env(FLOW_DIR)/load.tcl
load_design 3_pdn.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ports in the order given by the patterns, bus bits ascending
proc ports_of {patterns} {
    set ports {}
    foreach pattern $patterns {
        set group {}
        foreach term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {[string match $pattern $name] || [string match "$pattern\\\[*\\\]" $name]} {
                set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : -1}]
                lappend group [list $bit $name]
            }
        }
        if {$group eq {}} {
            error "no port matches $pattern"
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend ports [lindex $entry 1]
        }
    }
    return $ports
}

# free pin positions along an edge
# a track is taken only where no supply strap of the same layer lies within reach of a pin wire, and M4
# only where no SRAM stands against that edge (its M4 obstruction reaches the core edge)
proc edge_slots {edge layers from to} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set vertical [expr {$edge eq "north"}]
    set slots {}
    foreach layer_name $layers {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
        set reach [expr {[$layer getWidth] + 2 * [$layer getSpacing]}]
        set blocked {}
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                continue
            }
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                        continue
                    }
                    if {$vertical} {
                        lappend blocked [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
                    } else {
                        lappend blocked [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                    }
                }
            }
        }
        if {$layer_name eq "M4"} {
            foreach inst [$block getInsts] {
                if {![[$inst getMaster] isBlock]} {
                    continue
                }
                set box [$inst getBBox]
                set at_edge [expr {($edge eq "west" && [$box xMin] <= [$core xMin]) \
                    || ($edge eq "east" && [$box xMax] >= [$core xMax])}]
                if {$at_edge} {
                    lappend blocked [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
                }
            }
        }
        foreach track $tracks {
            if {$track < round($from * $dbu) || $track > round($to * $dbu)} {
                continue
            }
            set free 1
            foreach range $blocked {
                if {$track >= [lindex $range 0] && $track <= [lindex $range 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                lappend slots [list $track $layer_name]
            }
        }
    }
    return [lsort -integer -index 0 $slots]
}

# spreads the ports evenly over the free slots between from and to, in the direction of the edge
proc place_group {ports edge layers from to} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set slots [edge_slots $edge $layers $from $to]
    set count [llength $ports]
    if {$count > [llength $slots] / 2} {
        error "$count ports need more room than the [llength $slots] slots between $from and $to on the $edge edge"
    }
    set step [expr {double([llength $slots] - 1) / max(1, $count - 1)}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $slots [expr {round($index * $step)}]] track layer
        set position [expr {double($track) / $dbu}]
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
            north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
        }
        place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
    }
}

set corner 5.0

# host side, west edge, north to south: requests, write data beside the write staging, completions
set west_length [expr {$die_height - 2 * $corner}]
set requests [ports_of {host_req_valid host_req_ready host_req_opcode host_req_addr host_req_srcid host_req_tag}]
set write_data [ports_of {host_wdat_valid host_wdat_ready host_wdat_last host_wdat_data}]
set completions [ports_of {host_cpl_valid host_cpl_ready host_cpl_opcode host_cpl_srcid host_cpl_tag \
    host_cpl_poison host_cpl_last host_cpl_data}]
set total [expr {[llength $requests] + [llength $write_data] + [llength $completions]}]
set top [expr {$die_height - $corner}]
foreach group [list $requests $write_data $completions] {
    set span [expr {$west_length * [llength $group] / $total}]
    place_group [lreverse $group] west {M4 M6} [expr {$top - $span}] $top
    set top [expr {$top - $span}]
}

# memory side, east edge, north to south: requests, write data, completions beside the read staging and tags
set requests [ports_of {mem_req_valid mem_req_ready mem_req_opcode mem_req_addr mem_req_srcid mem_req_tag}]
set write_data [ports_of {mem_wdat_valid mem_wdat_ready mem_wdat_last mem_wdat_data mem_wdat_mac}]
set completions [ports_of {mem_cpl_valid mem_cpl_ready mem_cpl_opcode mem_cpl_tag mem_cpl_poison \
    mem_cpl_last mem_cpl_data mem_cpl_mac}]
set total [expr {[llength $requests] + [llength $write_data] + [llength $completions]}]
set top [expr {$die_height - $corner}]
foreach group [list $requests $write_data $completions] {
    set span [expr {$west_length * [llength $group] / $total}]
    place_group [lreverse $group] east {M4 M6} [expr {$top - $span}] $top
    set top [expr {$top - $span}]
}

# north edge, west to east: scan inputs, APB, the core clock and reset at the middle, scan outputs
set middle [expr {$die_width / 2}]
place_group [ports_of {scan_in scan_en scan_mode}] north {M5 M7} $corner [expr {0.25 * $die_width}]
place_group [ports_of {presetn pclk apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata \
    apb_pready apb_pslverr}] north {M5 M7} [expr {0.27 * $die_width}] [expr {$middle - 3}]
place_group [ports_of {core_rst_n core_clk}] north {M5 M7} [expr {$middle - 1}] [expr {$middle + 1}]
place_group [ports_of {scan_out}] north {M5 M7} [expr {0.75 * $die_width}] [expr {$die_width - $corner}]

# every port has a place, and none is on the south edge
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
}

write_db $results/4_pins.odb
write_def $results/4_pins.def

source $::env(FLOW_DIR)/load.tcl
load_design 1_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# y positions are whole multiples of 2.16 um from the die origin where they are free to move, so that the
# SRAM pins (0.060 um above the origin, then every 0.048 um) lie on M4 tracks and stacks start on a row edge
proc on_grid {value step} {
    return [expr {round($value / $step) * $step}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign [macro_size $inst] width height
    puts [format "%-28s %-4s %9.3f %9.3f  %7.3f x %7.3f" [$inst getName] $orientation $x $y $width $height]
}

# the SRAM pins lie on the edge at the macro origin: R0 faces them west, MY east

# write staging, west edge
# write data arrives from the host pins on the west edge and is read by the lanes to the east
set ws0 [find_macro fakeram7_64x256 {u_ws0\W+u_macro$}]
set ws1 [find_macro fakeram7_64x256 {u_ws1\W+u_macro$}]
lassign [macro_size $ws0] staging_width staging_height
# stacked macros stand 2.16 um apart, since pins next to an abutting neighbour's M4 bars could not be reached
set gap 2.16
set middle [expr {($core_ly + $core_uy) / 2}]
set ws_y [on_grid [expr {$middle - $staging_height - $gap / 2}] 2.16]
place $ws1 $core_lx $ws_y MY
place $ws0 $core_lx [expr {$ws_y + $staging_height + $gap}] MY

# read staging and tags, east edge
# ciphertext and MACs arrive from the memory pins on the east edge; the tag store sits below the read staging
set rs0 [find_macro fakeram7_64x256 {u_rs0\W+u_macro$}]
set rs1 [find_macro fakeram7_64x256 {u_rs1\W+u_macro$}]
set ts [find_macro fakeram7_128x64 {u_ts\W+u_macro$}]
lassign [macro_size $ts] small_width small_height
set column_height [expr {2 * $staging_height + $small_height + 2 * $gap}]
set rs_x [expr {$core_ux - $staging_width}]
set ts_y [on_grid [expr {$middle - $column_height / 2}] 2.16]
place $ts [expr {$core_ux - $small_width}] $ts_y R0
place $rs1 $rs_x [expr {$ts_y + $small_height + $gap}] R0
place $rs0 $rs_x [expr {$ts_y + $small_height + 2 * $gap + $staging_height}] R0

# key table, south edge
# KT0 and KT7 sit against the core's corners with their pins facing inward, and the six between stand in
# back-to-back pairs, so that every pin edge faces a channel shared with one other pin edge
set key_tables {}
for {set index 0} {$index < 8} {incr index} {
    lappend key_tables [find_macro fakeram7_128x64 "u_kt${index}\\W+u_macro\$"]
}
set channel [expr {($core_ux - $core_lx - 8 * $small_width) / 4}]
if {$channel < 4.0} {
    error [format "key table channels of %.2f um are too narrow for the pins" $channel]
}
set x $core_lx
for {set index 0} {$index < 8} {incr index} {
    set orientation [expr {$index % 2 ? "R0" : "MY"}]
    if {$index > 0 && $index % 2 == 1} {
        set x [expr {$x + $channel}]
    }
    if {$index == 7} {
        set x [expr {$core_ux - $small_width}]
    }
    place [lindex $key_tables $index] [expr {round($x * 1000) / 1000.0}] $core_ly $orientation
    set x [expr {$x + $small_width}]
}

# keep-outs
# a hard strip of 2.16 um before each pin edge leaves the pins to the router; the tap stage cuts the rows
# back to the strip, so that no end cap stands under it
set strip 2.16
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set width [expr {round($strip * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        odb::dbBlockage_create $block [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]
    } else {
        odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]
    }
}

# the gaps in the stacks are closed to cells as well
foreach {lower upper} [list $ws1 $ws0 $ts $rs1 $rs1 $rs0] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    odb::dbBlockage_create $block [expr {max([$low xMin], [$high xMin])}] [$low yMax] \
        [expr {min([$low xMax], [$high xMax])}] [$high yMin]
}

# the key table channels are too narrow for rows and are closed to cells
set row_top [expr {$core_ly + $small_height}]
for {set index 0} {$index < 4} {incr index} {
    set left [lindex $key_tables [expr {2 * $index}]]
    set right [lindex $key_tables [expr {2 * $index + 1}]]
    set lx [[$left getBBox] xMax]
    set ux [[$right getBBox] xMin]
    odb::dbBlockage_create $block $lx [expr {round($core_ly * $dbu)}] $ux [expr {round($row_top * $dbu)}]

    # the placer fills a channel's mouth with the logic of both macros, and global routing then overflows there
    set mouth [expr {round(8.64 * $dbu)}]
    set spread [expr {round(2.16 * $dbu)}]
    set soft [odb::dbBlockage_create $block [expr {$lx - $spread}] [expr {round($row_top * $dbu)}] \
        [expr {$ux + $spread}] [expr {round($row_top * $dbu) + $mouth}]]
    $soft setSoft
}

write_db $results/2_macros.odb

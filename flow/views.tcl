source $::env(FLOW_DIR)/load.tcl
set views $results/views
file mkdir $views

# the port drivers name the slow library and would be counted into every arc of the models, so the views
# are written from a copy of the constraints without them
set source [open $::env(DESIGN_SDC)]
set text [read $source]
close $source
set session [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "abstract"}]
set sdc $views/constraints_$session.sdc
set copy [open $sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
        puts $copy $line
    }
}
close $copy

read_libraries
read_db $results/8_final.odb
set ::clock_tree_built 1
read_constraints $sdc 0

if {[info exists ::env(VIEW_CORNER)]} {
    # timing model of one corner, in a session that holds that corner's libraries alone
    set corner $::env(VIEW_CORNER)
    read_spef -corner $corner $results/8_final.spef
    write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner $views/$::env(DESIGN)_$corner.lib
} else {
    write_abstract_lef $views/$::env(DESIGN).lef
    write_verilog -remove_cells [get_lib_cells {TAPCELL_* FILLER*}] $views/$::env(DESIGN).v
    file copy -force $results/scan_chains.txt $views/$::env(DESIGN).scan_chains
    foreach constraints [glob constraints/$::env(DESIGN).*.sdc] {
        file copy -force $constraints $views
    }
}

foreach lib $::env(CHECKS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(CHECKS_LEFS) {
    read_lef $lef
}
read_verilog $::env(CHECKS_NETLIST)
link_design $::env(CHECKS_TOP)

# a netlist before the tree keeps ideal clocks
set ::clock_tree_built $::env(CHECKS_CLOCK_TREE)
read_sdc $::env(CHECKS_SDC)
if {$::env(CHECKS_SPEF) ne ""} {
    read_spef $::env(CHECKS_SPEF)
    report_parasitic_annotation
}

read_saif -scope $::env(CHECKS_SCOPE) $::env(CHECKS_SAIF)
report_activity_annotation
report_power -digits 6

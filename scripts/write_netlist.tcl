read_db $::env(CHECKS_DB)

# physical-only cells
# they are taken out of this session alone, and the database is never written back
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "write_netlist: $removed physical cells left out"
write_verilog $::env(CHECKS_NETLIST)

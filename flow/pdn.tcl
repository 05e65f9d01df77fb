source $::env(FLOW_DIR)/load.tcl
load_design 2_macros.odb

# taps
# rows are cut 2.16 um beside and four rows above and below each macro, and every macro side that faces
# the core sideways is a pin edge; pieces under 14 um would get no tap, so they are dropped, which leaves
# the key table channels without rows
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
    -halo_width_x 2.16 -halo_width_y 1.08 -row_min_width 14

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M9 straps are the block's supply pins; M8 and M9 carry nothing else
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 10.8 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the default V6 arrays stand 34 nm apart where the rules want 45, and the default V8 arrays break the
# stream's spacing, so both get wider cut pitches
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids
# the SRAMs' supply pins are M4 bars across the macro; the core's M5 straps run over them and take vias down
define_pdn_grid -name sram -macro -cells {fakeram7_.*} -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/3_pdn.odb

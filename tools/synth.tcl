set top $env(SYNTH_TOP)
set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# libraries
# lvt comes first and sets the units; the sram views come last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $env(SYNTH_LEFS)

# cells
# DFFHQx4, DFFLQx4 and DFFASRHQNx1 have no scan twin, and scan cells are placed only by the scan swap after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers
# registers pair by name with the rtl, keep their polarity and stay even when constant or equal, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# the completion output registers, whose enable the host_cpl_ready input reaches, keep their multiplexer,
# since behind a gate that path ends at the gate's clock pin, about 100 ps ahead of the registers
set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -except {u_host_if.host_cpl_* u_host_if.output_* u_tracker.free_id*}

# design
set_reset_inputs {core_rst_n presetn}
read_rtl -top $top {*}$env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $out/synth_stages
write_hints $out/synth_hints
write_netlist $out/synth.v

# reports
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage -flat > $out/synth_cells.txt

# counts
# a flop counts as gated when its clock pin hangs on the output of a clock gate
set gated_clocks {}
set cells [get_cells *]
foreach cell $cells {
    if {![string match ICG* [get_property $cell ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output"} {
            dict set gated_clocks [get_full_name [$pin net]] 1
        }
    }
}
set count [dict create cells 0 flops 0 gated_flops 0 clock_gates 0 macros 0 lvt 0 rvt 0 slvt 0]
foreach cell $cells {
    set master [get_property $cell ref_name]
    dict incr count cells
    switch -glob -- $master {
        DFF* - SDF* {
            dict incr count flops
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin is_register_clock] && [dict exists $gated_clocks [get_full_name [$pin net]]]} {
                    dict incr count gated_flops
                }
            }
        }
        ICG* { dict incr count clock_gates }
        fakeram* { dict incr count macros }
    }
    switch -glob -- $master {
        *_ASAP7_75t_L { dict incr count lvt }
        *_ASAP7_75t_R { dict incr count rvt }
        *_ASAP7_75t_SL { dict incr count slvt }
    }
}
set standard [expr {[dict get $count cells] - [dict get $count macros]}]
set report [open $out/synth_counts.txt w]
dict for {name value} $count {
    puts $report [format "%-12s %d" $name $value]
}
puts $report [format "%-12s %.1f%%" gated_share [expr {100.0 * [dict get $count gated_flops] / max(1, [dict get $count flops])}]]
puts $report [format "%-12s %.1f%%" slvt_share [expr {100.0 * [dict get $count slvt] / max(1, $standard)}]]
close $report

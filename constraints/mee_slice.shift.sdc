# shift clocks
# the tester drives both clock ports from one 200 MHz shift clock, so core_clk and pclk are timed together here.
# a chain that passes from one to the other goes through a lockup latch.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# after the tree the flow sets ::clock_tree_built and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# scan shift selects the scan inputs of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# test mode is on for the whole scan test
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM views are typical only, so they carry twice the margin of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# core_clk ports
set core_inputs [get_ports -filter "direction == input" {host_* mem_* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {host_* mem_* scan_out*}]
set_input_delay {*}$core_outside -max 2500 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2500 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# pclk ports
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# resets
# the zero input delays only name each reset's clock, and the bound below replaces the clocked check
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# core_rst_n and presetn are asynchronous and enter through reset synchronizers, so the path to the first stage is bounded to one core_clk period
set_max_delay 680 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# hold into the first reset synchronizer stage is settled by the synchronizer
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# core_clk
create_clock -name core_clk -period 680 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty 300 [get_clocks pclk]

# after the tree the flow sets ::clock_tree_built and sources this file again
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test inputs
# scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# test mode is off in functional operation
set_case_analysis 0 [get_ports scan_mode]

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

# host interface
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$core_outside -max 340 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 340 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# memory interface
set mem_inputs [get_ports -filter "direction == input" mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay {*}$core_outside -max 270 $mem_inputs
set_input_delay {*}$core_outside -min 0 $mem_inputs
set_output_delay {*}$core_outside -max 270 $mem_outputs
set_output_delay {*}$core_outside -min 0 $mem_outputs

# apb interface
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# the chains are idle in this mode, and half a period keeps their ports timed without binding the layout
set scan_core_inputs {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend scan_core_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$core_outside -max 340 $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
# chain 0 starts with the pclk flops, since the layout orders the chains by clock with pclk first, so its input takes the pclk budget
set_input_delay {*}$apb_outside -max 340 [get_ports {scan_in[0]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 340 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# resets
# the zero input delays only name each reset's clock, and the bound below replaces the clocked check
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
# core_rst_n and presetn are asynchronous and enter through reset synchronizers, so the path to the first stage is bounded to one core_clk period
set_max_delay 680 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# hold into the first reset synchronizer stage is settled by the synchronizer
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# crossing between core_clk and pclk
# the clocks are asynchronous and meet only in the apb handshake, whose request and acknowledge pass two-flop synchronizers while command and data are held.
# the acknowledge and read data into pclk are bounded to one core_clk period, so that held data has settled before the synchronized acknowledge is seen.
set_max_delay 680 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# the request, command and write data into core_clk are bounded the same way
set_max_delay 680 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# asynchronous clocks have no hold relation, and the synchronizers absorb a change at the edge
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# the same for the direction into core_clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# CLOCKS
# Both clocks come from the tester at 10 ns while the chains shift.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical Liberty view only, so its arcs carry twice the margin at every corner.
# -cell_delay derates its delay arcs, -cell_check its setup (late) and hold (early) checks.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# TEST CONTROLS
# Shift mode: scan enable and test mode are on for the whole of the shift.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester holds both resets released while it shifts, which also keeps
# the reset_sync bypass from disturbing the chains.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# CORE PORTS (core_clk)
# Every port has 40% of the 10 ns shift period outside the block.
set core_in [get_ports {in_valid in_data[*] in_first in_last in_rb[*] in_tag[*] out_ready rst_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports {in_ready out_valid out_data[*] out_first out_last out_exp[*] out_rb[*] out_tag[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# RING PORTS (ring_clk)
set ring_in [get_ports {ring_rst_n ring_in_valid ring_in_write ring_in_ack ring_in_addr[*] ring_in_data[*] scan_in[7]}]
set ring_out [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*] scan_out[7]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# CLOCK CROSSINGS
# No chain crosses between the clocks. Functional crossings keep the bound of
# the functional mode, and hold across the boundary has no meaning.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# RING CLOCK
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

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
# Scan and test mode are off in functional operation. The flow SDC sets
# test_ports_free to leave them open, so that shift paths get hold repair.
if {![info exists ::test_ports_free] || !$::test_ports_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# INPUT STREAM (core_clk)
set stream_in [get_ports {in_valid in_data[*] in_first in_last in_rb[*] in_tag[*]}]
set_input_delay {*}$core -max 400 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 400 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# OUTPUT STREAM (core_clk)
set stream_out [get_ports {out_valid out_data[*] out_first out_last out_exp[*] out_rb[*] out_tag[*]}]
set_output_delay {*}$core -max 520 $stream_out
set_output_delay {*}$core -min 0 $stream_out
set_input_delay {*}$core -max 520 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]

# RING INTERFACE (ring_clk)
set ring_in [get_ports {ring_in_valid ring_in_write ring_in_ack ring_in_addr[*] ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring -max 2250 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2250 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# SCAN AND TEST PORTS
# Chains 0 to 6 shift on core_clk and chain 7 on ring_clk.
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 500 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 500 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$ring -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# RESETS
# Both resets are asynchronous inputs of reset_sync and the synchronizer
# handles release. The bound below is their whole budget from the pin, so they
# carry no outside delay, and hold is not checked.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK CROSSINGS
# core_clk and ring_clk are asynchronous and every crossing goes through sync_2ff
# or a handshake behind it. The bound keeps the skew between bits of a crossing
# below one core cycle, and hold across the boundary has no meaning.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

name,figure,value
dft_precoder,bench_latency_cycles,3347
dft_precoder,bench_stall_cycles,0
dft_precoder,bench_symbol_cycles,4149
dft_precoder,cell_area_um2,24581.5
dft_precoder,core_area_um2,65226.3
dft_precoder,die_area_um2,66831.6
dft_precoder,excepted_endpoints,352
dft_precoder,exceptions,13
dft_precoder,hold_slack_ns,0.005163
dft_precoder,max_delays_ns,1
dft_precoder,period_ns,1
dft_precoder,power_mw,87.9266
dft_precoder,setup_slack_ns,-0.064057
dft_precoder,synth_cells,169261
dft_precoder,timed_endpoints,63702
dft_precoder,wire_length_um,1.34563e+06

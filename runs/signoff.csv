name,figure,value
pimc,bench_bus_latency_cycles,9
pimc,bench_cycles_per_bin,2
pimc,bench_fft_cycles,4120
pimc,cell_area_um2,12697.8
pimc,core_area_um2,45817.9
pimc,die_area_um2,46294.4
pimc,excepted_endpoints,466
pimc,exceptions,10
pimc,hold_slack_ns,0.010264
pimc,logic_power_mw,9.98304
pimc,max_delays_ns,0.9
pimc,period_ns,0.904224
pimc,power_mw,32.809
pimc,setup_slack_ns,0.015085
pimc,synth_cells,86377
pimc,timed_endpoints,40788
pimc,wire_length_um,608340

name,figure,value
rsc_slice,bench_bank_completions_per_cycle,0.4375
rsc_slice,bench_cycles,17183
rsc_slice,bench_rx_gbps,542.8
rsc_slice,bench_rx_gbps_long,542.9
rsc_slice,bench_rx_gbps_single,542.9
rsc_slice,cell_area_um2,13607.5
rsc_slice,core_area_um2,31450
rsc_slice,die_area_um2,32109.6
rsc_slice,excepted_endpoints,0
rsc_slice,exceptions,2
rsc_slice,hold_slack_ns,0.001347
rsc_slice,period_ns,0.943
rsc_slice,power_mw,46.9962
rsc_slice,setup_slack_ns,-0.00347
rsc_slice,synth_cells,57512
rsc_slice,timed_endpoints,90914
rsc_slice,wire_length_um,765061

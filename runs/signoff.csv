name,figure,value
rsc_slice,bench_bank_completions_per_cycle,0.4375
rsc_slice,bench_cycles,17178
rsc_slice,bench_rx_gbps,542.9
rsc_slice,bench_rx_gbps_long,542.9
rsc_slice,bench_rx_gbps_single,542.8
rsc_slice,bench_rx_gbps_single_slice0,542.9
rsc_slice,bench_rx_gbps_single_slice1,542.9
rsc_slice,bench_rx_gbps_single_slice3,542.9
rsc_slice,cell_area_um2,13729.3
rsc_slice,core_area_um2,31810.9
rsc_slice,die_area_um2,32479.2
rsc_slice,excepted_endpoints,0
rsc_slice,exceptions,2
rsc_slice,hold_slack_ns,-0.021972
rsc_slice,period_ns,0.943
rsc_slice,power_mw,47.6145
rsc_slice,setup_slack_ns,0.003936
rsc_slice,synth_cells,59011
rsc_slice,timed_endpoints,91354
rsc_slice,wire_length_um,772252
rsc_top,bench_bank_completions_per_cycle,0.4375
rsc_top,bench_cycles,17183
rsc_top,bench_rx_gbps,542.8
rsc_top,bench_rx_gbps_long,542.9
rsc_top,bench_rx_gbps_single,542.9
rsc_top,cell_area_um2,13736.5
rsc_top,core_area_um2,299174
rsc_top,die_area_um2,301809
rsc_top,excepted_endpoints,45
rsc_top,exceptions,9
rsc_top,hold_slack_ns,0.004355
rsc_top,max_delays_ns,14.943
rsc_top,period_ns,0.943
rsc_top,power_mw,266.641
rsc_top,setup_slack_ns,-0.045988
rsc_top,synth_cells,38031
rsc_top,timed_endpoints,54365
rsc_top,wire_length_um,2.48472e+06

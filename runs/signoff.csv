name,figure,value
pjc_estimator,bench_block_cycles,16
pjc_estimator,bench_latency_cycles,52
pjc_estimator,cell_area_um2,6539.23
pjc_estimator,core_area_um2,9667.71
pjc_estimator,die_area_um2,10133.1
pjc_estimator,excepted_endpoints,0
pjc_estimator,exceptions,2
pjc_estimator,hold_slack_ns,0.005089
pjc_estimator,period_ns,0.8889
pjc_estimator,power_mw,18.3763
pjc_estimator,setup_slack_ns,0.00728
pjc_estimator,synth_cells,47761
pjc_estimator,timed_endpoints,14870
pjc_estimator,wire_length_um,208585
pjc_slice,bench_block_cycles,16
pjc_slice,bench_latency_cycles,52
pjc_slice,cell_area_um2,3596.83
pjc_slice,core_area_um2,6831.31
pjc_slice,die_area_um2,7255.3
pjc_slice,excepted_endpoints,0
pjc_slice,exceptions,2
pjc_slice,hold_slack_ns,0.004454
pjc_slice,period_ns,0.8889
pjc_slice,power_mw,42.5073
pjc_slice,setup_slack_ns,0.026256
pjc_slice,synth_cells,26022
pjc_slice,timed_endpoints,11560
pjc_slice,wire_length_um,95207.8
pjc_top,bench_block_cycles,16
pjc_top,bench_latency_cycles,52
pjc_top,cell_area_um2,1981.42
pjc_top,core_area_um2,53187.8
pjc_top,die_area_um2,54230.6
pjc_top,excepted_endpoints,8
pjc_top,exceptions,6
pjc_top,hold_slack_ns,0.003798
pjc_top,max_delays_ns,10.8889
pjc_top,period_ns,0.8889
pjc_top,power_mw,204.368
pjc_top,setup_slack_ns,0.00931
pjc_top,synth_cells,9389
pjc_top,timed_endpoints,14332
pjc_top,wire_length_um,149617

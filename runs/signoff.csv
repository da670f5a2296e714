name,figure,value
pjc_estimator,bench_block_cycles,16
pjc_estimator,bench_latency_cycles,52
pjc_estimator,cell_area_um2,6614.23
pjc_estimator,core_area_um2,9667.71
pjc_estimator,die_area_um2,10133.1
pjc_estimator,excepted_endpoints,0
pjc_estimator,exceptions,2
pjc_estimator,hold_slack_ns,0.006813
pjc_estimator,period_ns,0.8889
pjc_estimator,power_mw,18.5011
pjc_estimator,setup_slack_ns,0.006279
pjc_estimator,synth_cells,47819
pjc_estimator,timed_endpoints,15074
pjc_estimator,wire_length_um,209208
pjc_estimator_b,bench_block_cycles,16
pjc_estimator_b,bench_latency_cycles,52
pjc_estimator_b,cell_area_um2,6614.23
pjc_estimator_b,core_area_um2,9667.71
pjc_estimator_b,die_area_um2,10133.1
pjc_estimator_b,excepted_endpoints,0
pjc_estimator_b,exceptions,2
pjc_estimator_b,hold_slack_ns,0.006938
pjc_estimator_b,period_ns,0.8889
pjc_estimator_b,power_mw,18.5029
pjc_estimator_b,setup_slack_ns,0.006278
pjc_estimator_b,synth_cells,47925
pjc_estimator_b,timed_endpoints,15076
pjc_estimator_b,wire_length_um,209717
pjc_slice,bench_block_cycles,16
pjc_slice,bench_latency_cycles,52
pjc_slice,cell_area_um2,3606.86
pjc_slice,core_area_um2,6831.31
pjc_slice,die_area_um2,7255.3
pjc_slice,excepted_endpoints,0
pjc_slice,exceptions,2
pjc_slice,hold_slack_ns,0.01136
pjc_slice,period_ns,0.8889
pjc_slice,power_mw,42.4744
pjc_slice,setup_slack_ns,0.003417
pjc_slice,synth_cells,26022
pjc_slice,timed_endpoints,11560
pjc_slice,wire_length_um,95888.4
pjc_top,bench_block_cycles,16
pjc_top,bench_latency_cycles,52
pjc_top,cell_area_um2,1988.07
pjc_top,core_area_um2,53187.8
pjc_top,die_area_um2,54230.6
pjc_top,excepted_endpoints,3026
pjc_top,exceptions,8
pjc_top,hold_slack_ns,0.002567
pjc_top,max_delays_ns,6.7779
pjc_top,period_ns,0.8889
pjc_top,power_mw,204.421
pjc_top,setup_slack_ns,0.011522
pjc_top,synth_cells,9392
pjc_top,timed_endpoints,14344
pjc_top,wire_length_um,148668
pjc_top_b,bench_block_cycles,16
pjc_top_b,bench_latency_cycles,52
pjc_top_b,cell_area_um2,1988.07
pjc_top_b,core_area_um2,53187.8
pjc_top_b,die_area_um2,54230.6
pjc_top_b,excepted_endpoints,3026
pjc_top_b,exceptions,8
pjc_top_b,hold_slack_ns,0.002567
pjc_top_b,max_delays_ns,6.7779
pjc_top_b,period_ns,0.8889
pjc_top_b,power_mw,204.422
pjc_top_b,setup_slack_ns,0.011522
pjc_top_b,synth_cells,9392
pjc_top_b,timed_endpoints,14344
pjc_top_b,wire_length_um,148668

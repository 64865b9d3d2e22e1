name,figure,value
lamego_trig,bench_cycles,4900
lamego_trig,bench_latency_cycles,29
lamego_trig,bench_samples_per_cycle,16
lamego_trig,cell_area_um2,1513.02
lamego_trig,core_area_um2,101603
lamego_trig,die_area_um2,105302
lamego_trig,excepted_endpoints,306
lamego_trig,exceptions,28
lamego_trig,hold_slack_ns,0.003801
lamego_trig,max_delays_ns,10.711
lamego_trig,period_ns,0.711
lamego_trig,power_mw,146.736
lamego_trig,setup_slack_ns,0.018794
lamego_trig,synth_cells,6396
lamego_trig,timed_endpoints,31508
lamego_trig,wire_length_um,105425
lamego_trig-rev2,bench_cycles,4900
lamego_trig-rev2,bench_latency_cycles,29
lamego_trig-rev2,bench_samples_per_cycle,16
lamego_trig-rev2,cell_area_um2,1555.1
lamego_trig-rev2,core_area_um2,101603
lamego_trig-rev2,die_area_um2,105302
lamego_trig-rev2,excepted_endpoints,306
lamego_trig-rev2,exceptions,28
lamego_trig-rev2,hold_slack_ns,0.000316
lamego_trig-rev2,max_delays_ns,10.711
lamego_trig-rev2,period_ns,0.711
lamego_trig-rev2,power_mw,171.252
lamego_trig-rev2,setup_slack_ns,0.007355
lamego_trig-rev2,synth_cells,7732
lamego_trig-rev2,timed_endpoints,31476
lamego_trig-rev2,wire_length_um,106900
lamego_trig_1500,bench_cycles,4900
lamego_trig_1500,bench_latency_cycles,29
lamego_trig_1500,bench_samples_per_cycle,16
lamego_trig_1500,cell_area_um2,1525.69
lamego_trig_1500,core_area_um2,101603
lamego_trig_1500,die_area_um2,105302
lamego_trig_1500,excepted_endpoints,306
lamego_trig_1500,exceptions,28
lamego_trig_1500,hold_slack_ns,0.00388
lamego_trig_1500,max_delays_ns,10.667
lamego_trig_1500,period_ns,0.667
lamego_trig_1500,power_mw,160.16
lamego_trig_1500,setup_slack_ns,0.011527
lamego_trig_1500,synth_cells,6404
lamego_trig_1500,timed_endpoints,31508
lamego_trig_1500,wire_length_um,104777
lane_tile,bench_cycles,4900
lane_tile,bench_latency_cycles,29
lane_tile,bench_samples_per_cycle,16
lane_tile,cell_area_um2,3519.23
lane_tile,core_area_um2,5486.75
lane_tile,die_area_um2,5565.83
lane_tile,excepted_endpoints,6238
lane_tile,exceptions,13
lane_tile,hold_slack_ns,0.003062
lane_tile,max_delays_ns,15.4668
lane_tile,period_ns,0.711
lane_tile,power_mw,8.93726
lane_tile,setup_slack_ns,0.006004
lane_tile,synth_cells,19939
lane_tile,timed_endpoints,16006
lane_tile,wire_length_um,117105
lane_tile_1500,bench_cycles,4900
lane_tile_1500,bench_latency_cycles,29
lane_tile_1500,bench_samples_per_cycle,16
lane_tile_1500,cell_area_um2,3632.3
lane_tile_1500,core_area_um2,5486.75
lane_tile_1500,die_area_um2,5565.83
lane_tile_1500,excepted_endpoints,6238
lane_tile_1500,exceptions,13
lane_tile_1500,hold_slack_ns,0.002442
lane_tile_1500,max_delays_ns,15.1712
lane_tile_1500,period_ns,0.667
lane_tile_1500,power_mw,9.76312
lane_tile_1500,setup_slack_ns,0.001613
lane_tile_1500,synth_cells,20606
lane_tile_1500,timed_endpoints,16006
lane_tile_1500,wire_length_um,119769

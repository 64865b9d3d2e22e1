name,figure,value
lamego_trig,bench_cycles,4900
lamego_trig,bench_latency_cycles,29
lamego_trig,bench_samples_per_cycle,16
lamego_trig,cell_area_um2,1562.36
lamego_trig,core_area_um2,101603
lamego_trig,die_area_um2,105302
lamego_trig,excepted_endpoints,306
lamego_trig,exceptions,28
lamego_trig,hold_slack_ns,0.001481
lamego_trig,max_delays_ns,10.711
lamego_trig,period_ns,0.711
lamego_trig,power_mw,162.672
lamego_trig,setup_slack_ns,0.004204
lamego_trig,synth_cells,7274
lamego_trig,timed_endpoints,31476
lamego_trig,wire_length_um,112010
lane_tile,bench_cycles,4900
lane_tile,bench_latency_cycles,29
lane_tile,bench_samples_per_cycle,16
lane_tile,cell_area_um2,3438.49
lane_tile,core_area_um2,5486.75
lane_tile,die_area_um2,5565.83
lane_tile,excepted_endpoints,6238
lane_tile,exceptions,13
lane_tile,hold_slack_ns,0.003462
lane_tile,max_delays_ns,15.4802
lane_tile,period_ns,0.711
lane_tile,power_mw,9.88432
lane_tile,setup_slack_ns,0.004769
lane_tile,synth_cells,19977
lane_tile,timed_endpoints,15966
lane_tile,wire_length_um,116916

name,figure,value
dmtrx,bench_latency_cycles,1145
dmtrx,bench_throughput_mbps,3705.8
dmtrx,cell_area_um2,9773.76
dmtrx,core_area_um2,24508.4
dmtrx,die_area_um2,25964.1
dmtrx,excepted_endpoints,340
dmtrx,exceptions,35
dmtrx,hold_slack_ns,0.007377
dmtrx,max_delays_ns,24.4
dmtrx,period_ns,0.888889
dmtrx,power_mw,148.828
dmtrx,setup_slack_ns,0.020127
dmtrx,synth_cells,62275
dmtrx,timed_endpoints,41678
dmtrx,wire_length_um,334161
dmtrx_1200,bench_latency_cycles,1145
dmtrx_1200,bench_throughput_mbps,3953.1
dmtrx_1200,cell_area_um2,9810.18
dmtrx_1200,core_area_um2,24508.4
dmtrx_1200,die_area_um2,25964.1
dmtrx_1200,excepted_endpoints,340
dmtrx_1200,exceptions,35
dmtrx_1200,hold_slack_ns,0.0063
dmtrx_1200,max_delays_ns,23.8997
dmtrx_1200,period_ns,0.8333
dmtrx_1200,power_mw,156.267
dmtrx_1200,setup_slack_ns,0.007666
dmtrx_1200,synth_cells,62131
dmtrx_1200,timed_endpoints,41678
dmtrx_1200,wire_length_um,336328
dmtrx_eco,bench_latency_cycles,1145
dmtrx_eco,bench_throughput_mbps,3705.8
dmtrx_eco,cell_area_um2,9775.73
dmtrx_eco,core_area_um2,24508.4
dmtrx_eco,die_area_um2,25964.1
dmtrx_eco,excepted_endpoints,340
dmtrx_eco,exceptions,35
dmtrx_eco,hold_slack_ns,0.002868
dmtrx_eco,max_delays_ns,24.4
dmtrx_eco,period_ns,0.888889
dmtrx_eco,power_mw,148.828
dmtrx_eco,setup_slack_ns,0.020127
dmtrx_eco,synth_cells,62131
dmtrx_eco,timed_endpoints,41678
dmtrx_eco,wire_length_um,334760

name,figure,value
lrb_channel,bench_cycles,8129
lrb_channel,bench_read_latency_cycles,5
lrb_channel,bench_read_tbps,2.1718
lrb_channel,bench_write_tbps,2.1718
lrb_channel,cell_area_um2,6154.68
lrb_channel,core_area_um2,22132.5
lrb_channel,die_area_um2,22779.9
lrb_channel,excepted_endpoints,0
lrb_channel,exceptions,2
lrb_channel,hold_slack_ns,0.006468
lrb_channel,period_ns,0.943
lrb_channel,power_mw,104.586
lrb_channel,setup_slack_ns,0.034148
lrb_channel,synth_cells,41206
lrb_channel,timed_endpoints,32516
lrb_channel,wire_length_um,447142
lrb_top,bench_cycles,8129
lrb_top,bench_read_latency_cycles,5
lrb_top,bench_read_tbps,2.1718
lrb_top,bench_write_tbps,2.1718
lrb_top,cell_area_um2,2811.55
lrb_top,core_area_um2,132028
lrb_top,die_area_um2,133865
lrb_top,excepted_endpoints,484
lrb_top,exceptions,16
lrb_top,hold_slack_ns,0.004247
lrb_top,max_delays_ns,10.943
lrb_top,period_ns,0.943
lrb_top,power_mw,438.74
lrb_top,setup_slack_ns,0.017159
lrb_top,synth_cells,9518
lrb_top,timed_endpoints,29508
lrb_top,wire_length_um,443031

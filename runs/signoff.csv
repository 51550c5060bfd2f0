name,figure,value
lrb_channel,bench_cycles,8129
lrb_channel,bench_read_latency_cycles,5
lrb_channel,bench_read_tbps,2.1718
lrb_channel,bench_write_tbps,2.1718
lrb_channel,cell_area_um2,6247.63
lrb_channel,core_area_um2,22861.4
lrb_channel,die_area_um2,23519.3
lrb_channel,excepted_endpoints,0
lrb_channel,exceptions,2
lrb_channel,hold_slack_ns,0.005899
lrb_channel,period_ns,0.943
lrb_channel,power_mw,104.921
lrb_channel,setup_slack_ns,0.0039
lrb_channel,synth_cells,40936
lrb_channel,timed_endpoints,32516
lrb_channel,wire_length_um,464761

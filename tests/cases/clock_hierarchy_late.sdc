source constraints/lrb_top_func.sdc

# 150 ps of source latency ahead of the clk pin puts the latest sinks past
# 600 ps, and a 20 ps clock-path limit is below any slew of the tree.
set_clock_latency -source 150 [get_clocks clk]
set_max_transition -clock_path 20 [get_clocks clk]

source constraints/lrb_top_func.sdc

# 200 ps of source latency ahead of the clk pin puts the latest sinks past
# 600 ps (they reach 441.5 ps at SS without it), and a 20 ps clock-path
# limit is below any slew of the tree.
set_clock_latency -source 200 [get_clocks clk]
set_max_transition -clock_path 20 [get_clocks clk]

source constraints/lrb_top_func.sdc

# 100 ps more setup uncertainty on the core clock, which the design's worst
# path (under 50 ps of slack) cannot absorb.
set_clock_uncertainty -setup 130 [get_clocks clk]

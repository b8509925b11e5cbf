source constraints/shiso_ckpt/func.sdc

# a setup uncertainty of most of the period, which no register path can meet
set_clock_uncertainty -setup 600 [get_clocks core_clk]

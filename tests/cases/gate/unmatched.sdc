source constraints/ckpt_lane/func.sdc
# deliberate fault: a port that the lane does not have
set_input_delay -clock core_clk -max 100 [get_ports west_parity]

set ckpt_mode func
source constraints/ckpt_lane/ckpt_lane.sdc

set ckpt_mode capture
source constraints/ckpt_lane/ckpt_lane.sdc

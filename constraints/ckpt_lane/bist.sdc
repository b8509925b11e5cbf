set ckpt_mode bist
source constraints/ckpt_lane/ckpt_lane.sdc

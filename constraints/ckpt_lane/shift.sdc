set ckpt_mode shift
source constraints/ckpt_lane/ckpt_lane.sdc

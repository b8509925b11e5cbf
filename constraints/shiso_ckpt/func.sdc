set ckpt_mode func
source constraints/shiso_ckpt/shiso_ckpt.sdc

set ckpt_mode shift
source constraints/shiso_ckpt/shiso_ckpt.sdc

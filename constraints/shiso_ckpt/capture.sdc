set ckpt_mode capture
source constraints/shiso_ckpt/shiso_ckpt.sdc

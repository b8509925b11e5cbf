set ckpt_mode bist
source constraints/shiso_ckpt/shiso_ckpt.sdc

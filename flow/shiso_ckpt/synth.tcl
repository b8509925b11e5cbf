source flow/ckpt_lane/synth.tcl

# the reset synchronizers and the TAP keep their asynchronous reset flop
set dont_use_flops [lsearch -all -inline -not $dont_use_flops DFFASRHQNx1*]

# vt plan
set flop_vt L
set logic_vts {L R}

# DFFHQx4 has no scan twin, and the scan swap handles DFFHQNx1 alone
set dont_use_flops {DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFASRHQNx1*}

# clock period less uncertainty, clock-to-output and setup
set abc_delay_ps 800
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set assign_buffer {BUFx2_ASAP7_75t_L A Y}

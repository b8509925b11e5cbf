name,figure,value
ckpt_lane,bench_restore_rate,16
ckpt_lane,bench_write_rate,16
ckpt_lane,cell_area_um2,1966.51
ckpt_lane,core_area_um2,13646.6
ckpt_lane,die_area_um2,13746.3
ckpt_lane,excepted_endpoints,0
ckpt_lane,exceptions,6
ckpt_lane,hold_slack_ns,0.004703
ckpt_lane,period_ns,0.94118
ckpt_lane,power_mw,82.2836
ckpt_lane,setup_slack_ns,0.044199
ckpt_lane,synth_cells,11029
ckpt_lane,timed_endpoints,25288
ckpt_lane,wire_length_um,165259
shiso_ckpt,bench_restore_rate,16
shiso_ckpt,bench_write_rate,16
shiso_ckpt,cell_area_um2,2118.3
shiso_ckpt,core_area_um2,74724.2
shiso_ckpt,die_area_um2,74936.5
shiso_ckpt,excepted_endpoints,2042
shiso_ckpt,exceptions,27
shiso_ckpt,hold_slack_ns,0.006866
shiso_ckpt,max_delays_ns,16.5735
shiso_ckpt,period_ns,0.94118
shiso_ckpt,power_mw,344.279
shiso_ckpt,setup_slack_ns,0.017181
shiso_ckpt,synth_cells,8770
shiso_ckpt,timed_endpoints,23865
shiso_ckpt,wire_length_um,209098

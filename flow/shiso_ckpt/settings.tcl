set design shiso_ckpt
set lane_cell ckpt_lane
set table_cell fakeram_256x64
# a trial run can take its own folder
set build_dir build/shiso_ckpt
if {[info exists ::env(TOP_BUILD_DIR)]} {
  set build_dir $::env(TOP_BUILD_DIR)
}
set abstract_dir build/abstract

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {L R SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set table_lef $platform_dir/lef/$table_cell.lef
set lane_lef $abstract_dir/$lane_cell.lef

# corners by liberty suffix: SS slow, TT typical, FF fast
proc corner_libs {corner} {
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach {group date suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 {}} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib$suffix
    }
  }
  return $libs
}
proc corner_macro_libs {corner} {
  return [list $::lib_dir/$::table_cell.lib $::abstract_dir/${::lane_cell}_$corner.lib]
}

# floorplan
set site asap7sc7p5t
set strip_height 55.0
set side_channel 6.0
set lane_channel 8.0
set south_margin 4.0
set macro_halo 1.0
set table_gap 24.0
set table_clearance 5.0
set port_buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
set strap_m7 {width 0.544 pitch 5.4 spacing 0.1}
set strap_m8 {width 0.48 pitch 1.2 offset 0.5}
set strap_m9 {width 0.48 pitch 1.2 offset 0.5}
set v6_cut_pitch {0.08 0.08}
set bump_pitch 50.0
set bump_pad 16.0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
# Global placement stops at 30% overflow. Below that, density spreading drove
# the lane-facing logic out along the strip and doubled the wire length. The
# legalizer moves cells by up to about 40 um instead.
set place_overflow 0.3
# wires over the lanes are long and resistive, so nets are repeated at 60 um at most
set max_wire_length 60
set lockup_cell DLLx1_ASAP7_75t_L
set lane_chains 8

# clock tree, LVT as the flops
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set cluster_size 20
set cluster_diameter 30
set macro_clock_buffer BUFx12_ASAP7_75t_L
set spine_buffer BUFx12_ASAP7_75t_L
set lane_tap_buffer BUFx8_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set lane_pin_spread 20.0
set hold_margin 10


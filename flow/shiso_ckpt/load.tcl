source flow/shiso_ckpt/settings.tcl
source flow/shiso_ckpt/scan.tcl

set_thread_count $::env(THREADS)

proc read_views {corner} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::table_lef
  read_lef $::lane_lef
  read_corner_libs $corner
}

proc read_corner_libs {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [corner_libs $corner] [corner_macro_libs $corner]] {
    read_liberty $lib
  }
}

proc set_parasitic_rc {} {
  source $::platform_dir/setRC.tcl
  # the platform gives M8 and M9 no resistance, which stops drop analysis
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc write_stage_reports {stage} {
  set path $::build_dir/reports/$stage.rpt
  file mkdir [file dirname $path]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $path
  report_worst_slack -max >> $path
  report_tns >> $path
  report_design_area >> $path
  puts [format "%s: setup at SS, WNS %.1f ps, TNS %.1f ps" $stage [sta::worst_slack -max] [sta::total_negative_slack -max]]
}

# slow and fast corners in one session, for repair after the tree
proc read_repair_corners {} {
  define_corners SS FF
  source $::platform_dir/liberty_suppressions.tcl
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] [corner_macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# a routed or global-routed database with both corners for repair; scan_en
# and test_mode stay free, so that shift and capture paths are repaired with
# the functional ones
proc read_repair_session {database} {
  read_db $::build_dir/$database
  read_repair_corners
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set_parasitic_rc
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* HB*}
  file mkdir $::build_dir/reports
}

proc read_lane_arrival {corner} {
  set file [open $::abstract_dir/${::lane_cell}_$corner.arrival]
  set value [string trim [read $file]]
  close $file
  return $value
}

proc write_corner_summary {stage} {
  set line [format "%s: setup at SS, WNS %.1f ps, TNS %.1f ps; hold at FF, WNS %.1f ps, TNS %.1f ps" $stage \
    [sta::worst_slack -max -corner SS] [sta::total_negative_slack -max -corner SS] \
    [sta::worst_slack -min -corner FF] [sta::total_negative_slack -min -corner FF]]
  set file [open $::build_dir/reports/$stage.rpt a]
  puts $file $line
  close $file
  puts $line
}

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

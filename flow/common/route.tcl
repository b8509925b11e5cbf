source flow/common/kit.tcl
source flow/$level/place.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl
set_thread_count $route_threads

read_db build/$level/cts.odb
source flow/common/corners.tcl
source flow/common/estimates.tcl
set ::clock_tree_built 1
foreach file [split [string trim $::env(FLOW_SDC)]] {
  read_sdc $file
}
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
file mkdir build/$level/reports
set block [ord::get_db_block]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file build/$level/reports/route_congestion.rpt -verbose

# repair on global-route parasitics, then reroute what moved
estimate_parasitics -global_routing
puts [format "route: before repair, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/$level/reports/global_route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/$level/reports/global_route_hold.rpt
set stage global_route
source flow/common/report.tcl
source flow/common/report_corners.tcl
write_db build/$level/global_route.odb

# detailed route
set drc_report build/$level/reports/route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 4 -verbose 1
set markers 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  close $handle
}
puts "route: $markers DRC markers after detailed route"
if {$markers > 0} {
  write_db build/$level/route_unclean.odb
  error "route: $markers DRC markers remain, see $drc_report"
}
write_db build/$level/route.odb

set stage route
source flow/common/report.tcl
source flow/common/report_corners.tcl

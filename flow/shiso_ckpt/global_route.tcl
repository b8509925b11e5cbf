source flow/shiso_ckpt/load.tcl
set_thread_count $::env(THREADS)

read_repair_session cts.odb
set block [ord::get_db_block]

# Signals stop at M7, because M8 and M9 carry the supply mesh. The global
# router blocks a layer over a macro when the layers on both sides of it are
# unusable there, so with M7 as its top layer it took M7 away over the lanes,
# where the lower lanes' north nets cross. It gets M8 at no capacity instead,
# and the detailed router stops at M7.
set route_signal_layers M2-M8
set route_layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.1 M8 1.0}
set_routing_layers -signal $route_signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# A top wire on M6 that ends at a lane's side edge shorted the lane's M6
# obstruction, and the detailed router put it back on every try. A thin M6
# blockage along both side edges of every lane keeps such ends clear.
set m6 [[ord::get_db_tech] findLayer M6]
set edge_band [expr {int(0.3 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_cell} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $edge_band}] [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $m6 [$box xMax] [$box yMin] [expr {[$box xMax] + $edge_band}] [$box yMax]
}
pin_access
# The lanes' north pins sit in a 40 um band, so the nets of the three lower
# lanes cross the lanes above them on M7 there. The global router leaves an
# overflow of one track in part of that band, which the detailed router clears
# by moving to free tracks, and its marker count is what passes or fails.
global_route -allow_congestion -congestion_report_file $build_dir/reports/route_congestion.rpt -verbose

# repair on global-route parasitics, then reroute what moved
estimate_parasitics -global_routing
puts [format "route: before repair, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
write_stage_reports global_route
write_corner_summary global_route
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/global_route_hold.rpt
write_db $build_dir/global_route.odb

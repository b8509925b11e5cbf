# The routed ECO (eco_routed.odb from route_held.py) extracted and timed in a
# session of its own, for the last round (fix.tcl).
source flow/shiso_ckpt/load.tcl
source flow/shiso_ckpt_eco/patch.tcl

read_repair_session eco_routed.odb
set block [ord::get_db_block]

# routed nets
set file [open $build_dir/eco_route_nets.txt]
set route_nets [split [string trim [read $file]] \n]
close $file
set unrouted {}
foreach name $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || ([$net getWire] eq "NULL" && [llength [patch_net_pins $net]] > 1)} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  error "eco route: [llength $unrouted] nets have no wires after detailed route: [lrange $unrouted 0 9]"
}

# timing as routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_spef -corner SS $build_dir/eco_after.spef
read_spef -corner FF $build_dir/eco_after.spef
write_corner_summary eco_after
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_after_worst.rpt
report_checks -path_delay max -corner SS -through [get_nets eco_*] -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_after_setup.rpt
report_checks -path_delay min -corner FF -through [get_nets eco_*] -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_after_hold.rpt

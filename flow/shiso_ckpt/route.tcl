source flow/shiso_ckpt/load.tcl

read_db $build_dir/global_route.odb
set block [ord::get_db_block]
# the global router's spare M8 ends here
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
proc drc_markers {report} {
  set markers {}
  if {![file exists $report]} {
    return $markers
  }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {all nets} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)} $text] {
    lappend markers $nets
  }
  return $markers
}
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 4 -verbose 1
set markers [drc_markers $drc_report]
puts "route: [llength $markers] DRC markers after detailed route"

# A few markers can stay where the router keeps its first choice, such as a
# wire end against a lane's edge. Those nets lose their wires and are routed
# again, twice at most.
for {set round 0} {$round < 2 && [llength $markers] > 0} {incr round} {
  set nets {}
  foreach sources $markers {
    foreach {kind name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route: [llength $nets] nets routed again"
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -verbose 1
  set markers [drc_markers $drc_report]
  puts "route: [llength $markers] DRC markers after routing again"
}
if {[llength $markers] > 0} {
  write_db $build_dir/route_unclean.odb
  error "route: [llength $markers] DRC markers remain, see $drc_report"
}
write_db $build_dir/route.odb

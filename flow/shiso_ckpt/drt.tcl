proc drc_markers {report} {
  set markers {}
  set file [open $report]
  set text [read $file]
  close $file
  foreach {all nets} [regexp -all -inline {violation type:[^\n]*\n\s*srcs:([^\n]*)} $text] {
    lappend markers $nets
  }
  return $markers
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Detailed routing until no DRC marker is left. A few markers can stay where
# the router keeps its first choice, such as a wire end against a lane's edge.
# Those nets lose their wires and are routed again, twice at most. A database
# with markers left is written for inspection and the stage fails.
proc route_until_clean {stage} {
  set block [ord::get_db_block]
  set drc_report $::build_dir/reports/${stage}_drc.rpt
  set markers {}
  for {set round 0} {$round < 3} {incr round} {
    if {$round > 0} {
      set nets {}
      foreach sources $markers {
        foreach {kind name} [regexp -all -inline {net:(\S+)} $sources] {
          set net [$block findNet $name]
          if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
          }
        }
      }
      destroy_wires $nets
      puts "$stage: [llength $nets] nets at markers routed again"
    }
    file delete $drc_report
    detailed_route -output_drc $drc_report -drc_report_iter_step 4 -verbose 1
    if {![file exists $drc_report]} {
      error "$stage: the router wrote no marker report $drc_report"
    }
    set markers [drc_markers $drc_report]
    puts "$stage: [llength $markers] DRC markers after detailed route"
    if {[llength $markers] == 0} {
      return
    }
  }
  write_db $::build_dir/${stage}_unclean.odb
  error "$stage: [llength $markers] DRC markers remain, see $drc_report"
}

# The global router gets M8 at no capacity, and the detailed router follows
# its guides past the signal layers, so a guide on M8 stops the stage.
proc route_clean {stage} {
  set block [ord::get_db_block]
  set top [lindex [split $::signal_layers -] end]
  set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
  set above {}
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > $top_level} {
        lappend above [$net getName]
        break
      }
    }
  }
  if {[llength $above] > 0} {
    error "$stage: [llength $above] nets have guides above $top: [lrange $above 0 9]"
  }

  route_until_clean $stage
}

source flow/shiso_ckpt/load.tcl
source flow/shiso_ckpt/drt.tcl

read_repair_session route.odb
set block [ord::get_db_block]

# the global router's settings of the route stage
set_routing_layers -signal M2-M8 -clock $clock_layers
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.1 M8 1.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc read_corner_parasitics {spef} {
  read_spef -corner SS $spef
  read_spef -corner FF $spef
}

proc electrical_violators {path} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
  set file [open $path]
  set count 0
  foreach line [split [read $file] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $file
  return $count
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc step_time {step start} {
  puts [format "eco: %s took %.1f min" $step [expr {([clock seconds] - $start) / 60.0}]]
}

# Extraction rewrites every wire of the database that it runs on, and the
# detailed router then reads the kept wires as hundreds of thousands of
# markers. The routed database is therefore extracted in a session of its
# own, and the ECO's result only after it has been written.
set start [clock seconds]
set script [open $build_dir/eco_extract.tcl w]
puts $script "read_db $build_dir/route.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $script "write_spef $build_dir/eco_routed.spef"
close $script
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $build_dir/eco_extract.tcl >@ stdout 2>@ stderr
read_corner_parasitics $build_dir/eco_routed.spef
write_corner_summary eco_before
puts "eco_before: [electrical_violators $build_dir/reports/eco_before_electrical.rpt] electrical violations"
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_before_hold.rpt
step_time extraction $start

# cells and connections as routed
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The global router keeps the route stage's guides and reroutes only the
# nets that the repair and the legalizer touch.
set start [clock seconds]
global_route -start_incremental

# Timing-driven placement buffered the lane chain ends before the chains were
# stitched, and stitching left those buffers without loads. Cells whose
# outputs reach no load are removed until none is left, and the nets that fed
# them are routed again with the repair's nets.
set removed 0
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          incr loads [$other isInputSignal]
        }
      }
    }
    if {$outputs > 0 && $loads == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "eco: $removed cells without loads removed"

# The long-wire rule of the earlier stages stays off: nets across a lane
# can't be repeated over it, and the rule would add its buffers again.
repair_design -max_wire_length 1000 -slew_margin 15 -cap_margin 10
# The lane views read hold up to 5.5 ps above flat timing at the lane pins
# (flat-6), so hold keeps 6 ps. Setup keeps the 15 ps that it was given
# against the earlier views.
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 6
write_corner_summary eco_repaired

# In capture the tester's reset is timed into the reset synchronizer's RESETN
# pins with a 0 ps minimum, which the functional constraints here do not see
# (removal -22.7 ps at FF). One delay cell ahead of both pins gave +10.9 ps at
# FF and +47.7 ps at SS, with recovery still 325 ps inside its bound.
set reset_pins {}
foreach iterm [[[$block findBTerm core_rst_n] getNet] getITerms] {
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    set inst [$load getInst]
    if {[string match u_core_reset_sync.* [$inst getName]] && [[$load getMTerm] getName] eq "RESETN"} {
      lappend reset_pins [get_pins "[$inst getName]/RESETN"]
    }
  }
}
if {[llength $reset_pins] != 2} {
  error "eco: [llength $reset_pins] reset synchronizer pins found behind core_rst_n, 2 expected"
}
unset_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_L]
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $reset_pins -buffer_name reset_sync_delay -net_name reset_sync_delayed

# The same pin also reaches the core reset register's D through the test
# mode's select, a hold path of capture alone with the same 0 ps minimum
# (-0.1 ps at FF in release build 11): a delay cell ahead of that select too.
set capture_pins {}
foreach iterm [[[$block findBTerm core_rst_n] getNet] getITerms] {
  foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
    if {[$load isInputSignal] && ![string match reset_sync_delay* [[$load getInst] getName]]} {
      lappend capture_pins [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
}
if {[llength $capture_pins] != 1} {
  error "eco: [llength $capture_pins] pins beside the reset synchronizer behind core_rst_n, 1 expected"
}
insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $capture_pins -buffer_name reset_capture_delay -net_name reset_capture_delayed
set_dont_use [get_lib_cells */HB4xp67_ASAP7_75t_L]

# Only new and resized cells move in legalization: the others are locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
step_time repair $start

# nets on new, resized or moved cells, and nets whose pins changed
set changed 0
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set changed_nets $name $net
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $changed_nets] nets to route again"

# The changed nets lose their wires before the global router ends, so that
# the detailed router sees them unrouted and leaves the other nets' wires.
set start [clock seconds]
destroy_wires [dict values $changed_nets]
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose
global_connect
step_time "incremental global route" $start

set start [clock seconds]
set_routing_layers -signal $signal_layers -clock $clock_layers
# Nets without wires are routed, and the router keeps the other nets' wires
# in its first three passes. Later passes can move a neighbour's wires at a
# marker.
route_until_clean eco
step_time "detailed route" $start

set unrouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted changed nets have no wires after detailed route"
}

write_db $build_dir/eco.odb

# timing as routed
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_corner_parasitics $build_dir/eco_after.spef
write_corner_summary eco_after
puts "eco_after: [electrical_violators $build_dir/reports/eco_after_electrical.rpt] electrical violations"
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_after_hold.rpt
step_time "extraction after routing" $start

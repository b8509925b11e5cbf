# The ECO's last round, on the routed database in a session of its own:
# setup on the changed paths (SLVT flavours of new cells, below), then slew
# on the nets that the patch taps. An old cell's output net that the
# compare taps carries the new loads' wire too, and an old SDFHx1 register
# then missed the slew limit at SS on its own output (0.347 ns against
# 0.32, one net in a routed trial). A net of an old driver whose slew comes
# within 5% of the limit gets a buffer beside the driver for its new loads
# alone: no old cell or old load changes. The round writes eco.odb, with or
# without such nets, and its report eco_fix.rpt.
source flow/shiso_ckpt/load.tcl
source flow/shiso_ckpt_eco/patch.tcl

set slew_margin 0.05
set buffer_master BUFx2_ASAP7_75t_L

read_repair_session eco_routed.odb
read_spef -corner SS $build_dir/eco_after.spef
read_spef -corner FF $build_dir/eco_after.spef
set block [ord::get_db_block]

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  if {[llength $names] == 0} {
    error "eco fix: $path lists nothing"
  }
  set result [dict create]
  foreach name $names {
    dict set result $name 1
  }
  return $result
}
set new_cells [read_names $build_dir/eco_new_cells.txt]
set route_nets [read_names $build_dir/eco_route_nets.txt]

# Setup on the changed paths, as routed. The repair before routing sees the
# new nets without wires, and the routed compare then missed setup at SS by
# 12.7 ps (record_count[0] to status_sticky[8], seven new cells deep). A new
# cell whose output lies on a path within the margin takes the SLVT flavour
# of its master: ASAP7's flavours share footprint and pin shapes (their LEF
# macros differ only in the implant layer), so no wire and no other cell
# changes. Rounds repeat until no new cell on such a path is left to swap.
set vt_margin 10.0
proc new_cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$iterm getName /]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set swapped {}
set wns_before [sta::worst_slack -max -corner SS]
for {set round 0} {$round < 8} {incr round} {
  set swaps {}
  foreach name [lsort [dict keys $new_cells]] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco fix: new cell $name is not in the database"
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour] || [string match SDF* $base]} {
      continue
    }
    if {[new_cell_slack $inst] < $vt_margin} {
      lappend swaps [list $inst $master ${base}_ASAP7_75t_SL]
    }
  }
  if {[llength $swaps] == 0} {
    break
  }
  foreach swap $swaps {
    lassign $swap inst from to
    if {[[ord::get_db] findMaster $to] eq "NULL"} {
      error "eco fix: no master $to"
    }
    replace_cell [$inst getName] $to
    lappend swapped [list [$inst getName] $from $to]
  }
}
set wns_after [sta::worst_slack -max -corner SS]
report_checks -path_delay max -corner SS -through [get_nets eco_*] -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_fix_setup.rpt

set limit [sta::max_slew_check_limit]
if {$limit <= 0} {
  error "eco fix: no slew limit"
}
set threshold [expr {(1.0 - $slew_margin) * $limit}]

# nets with an old driver and new loads, and their worst slew
set fixes {}
foreach name [dict keys $route_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set driver {}
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[dict exists $new_cells [$inst getName]]} {
      lappend new_loads $iterm
    }
  }
  if {$driver eq {} || [dict exists $new_cells [[$driver getInst] getName]] || [llength $new_loads] == 0} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins [$iterm getName /]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $threshold} {
    lappend fixes [list $net $driver $new_loads $worst]
  }
}

set file [open $build_dir/reports/eco_fix.rpt w]
puts $file [format "setup margin %.1f ps: %d new cells swapped to SLVT, WNS at SS %.1f ps before, %.1f ps after; hold WNS at FF %.1f ps" \
  $vt_margin [llength $swapped] $wns_before $wns_after [sta::worst_slack -min -corner FF]]
foreach swap $swapped {
  puts $file "  [join $swap { }]"
}
puts $file [format "slew limit %.1f ps, threshold %.1f ps; %d nets to buffer" $limit $threshold [llength $fixes]]
set buffered {}
set tap_cells {}
set index 0
# the incremental global router watches the edits from here on
if {[llength $fixes] > 0} {
  eco_global_route_start
}
foreach fix $fixes {
  lassign $fix net driver new_loads worst
  lassign [[$driver getInst] getLocation] x y
  set pins {}
  foreach iterm $new_loads {
    lappend pins [get_pins [$iterm getName /]]
  }
  set name eco_tap_$index
  insert_buffer -buffer_cell $buffer_master -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_y
  # insert_buffer may number the names that it is given, so the buffer and
  # its net are read back from the moved loads
  set out [[lindex $new_loads 0] getNet]
  set buffer {}
  foreach iterm [$out getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {[$out getName] eq [$net getName] || $buffer eq {} || [[$buffer getMaster] getName] ne $buffer_master} {
    error "eco fix: no buffer drives the new loads of [$net getName]"
  }
  lappend tap_cells $buffer
  puts $file [format "%s: %.1f ps at SS, %d new loads moved to %s, net %s" [$net getName] $worst [llength $new_loads] [$buffer getName] [$out getName]]
  lappend buffered [$net getName] [$out getName]
  incr index
}
close $file

if {[llength $fixes] > 0} {
  # the buffers are legalized with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $tap_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set placed [dict create]
  foreach inst $locked {
    dict set placed [$inst getName] [$inst getLocation]
  }
  set_placement_padding -instances [get_cells [name_patterns $tap_cells]] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [dict get $placed [$inst getName]]} {
      error "eco fix: [$inst getName] moved"
    }
  }
  foreach name $buffered {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -verbose
  global_connect
  write_db $build_dir/eco_fix_placed.odb
  set file [open $build_dir/eco_fix_nets.txt w]
  puts $file [join $buffered \n]
  close $file
  route_held $build_dir/eco_fix_placed.odb $build_dir/eco_fix_nets.txt $build_dir/eco.odb
} else {
  write_db $build_dir/eco.odb
}
puts "eco fix: [llength $fixes] nets buffered"

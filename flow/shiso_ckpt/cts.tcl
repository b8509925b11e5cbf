source flow/shiso_ckpt/load.tcl

read_db $build_dir/place.odb
read_repair_corners
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_parasitic_rc
# the platform's clock wire figure is near M2's, far above M5's where the tree runs
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* HB*}
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

# The lanes get a spine of their own, and the tree builder would give the
# table macros a macro tree far from the registers' arrival, so both are
# taken off the clock net and joined again once the register tree exists.
set clock_port_net [[$block findBTerm core_clk] getNet]
set lanes [lane_instances]
set lane_pins {}
foreach lane $lanes {
  set iterm [$lane findITerm core_clk]
  $iterm disconnect
  lappend lane_pins $iterm
}
set table_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_cell} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend table_pins $iterm
  }
}
puts "clock tree: [llength $lane_pins] lane and [llength $table_pins] table clock pins held back"

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets \
  -dont_use_dummy_load

# new clock cells, placed roughly and legalized below
proc add_clock_buffer {name master_name input_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

# a chain of delay buffers from a net to some sinks, built again on each call
proc set_delay_chain {prefix input_net sinks count x y} {
  set block [ord::get_db_block]
  foreach sink $sinks {
    if {[$sink getNet] ne "NULL"} {
      $sink disconnect
    }
  }
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  set net $input_net
  for {set i 0} {$i < $count} {incr i} {
    set net [add_clock_buffer ${prefix}_$i $::delay_buffer $net $x $y]
  }
  foreach sink $sinks {
    $sink connect $net
  }
}

# table macros hang one stage above the leaves of the register tree, each
# behind a buffer of its own, as a leaf buffer hangs there
set leaves {}
set pending {}
foreach iterm [$clock_port_net getITerms] {
  lappend pending [[[$iterm getInst] findITerm Y] getNet]
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      set leaf 1
    }
  }
  if {$leaf} {
    lappend leaves $net
  }
}
set branches {}
foreach net $leaves {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch [[[$iterm getInst] findITerm A] getNet]
      if {[lsearch -exact $branches $branch] < 0} {
        lappend branches $branch
      }
    }
  }
}
set count 0
foreach iterm $table_pins {
  lassign [$iterm getAvgXY] found x y
  set best_net NULL
  set best_distance 0
  foreach net $branches {
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_net eq "NULL" || $distance < $best_distance} {
        set best_net $net
        set best_distance $distance
      }
    }
  }
  set net [add_clock_buffer clkbuf_table_$count $macro_clock_buffer $best_net [um $x] [um $y]]
  $iterm connect $net
  puts [format "clock tree: %s below %s, %.1f um from its nearest pin" [[$iterm getInst] getName] \
    [$best_net getName] [um $best_distance]]
  incr count
}

# A root buffer at the port feeds the lane spine and, through a delay chain,
# the register tree, whose registers must arrive with the lanes' registers.
set register_roots {}
foreach iterm [$clock_port_net getITerms] {
  lappend register_roots $iterm
}
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMin]]
set root_net [add_clock_buffer clkbuf_core_root $clock_root_buffer $clock_port_net [expr {$port_x - 1.0}] [expr {$port_y - 2.0}]]

# Spine down the lane pins' column, one buffer in the channel above each lane
# pin. Each lane's tap buffer drives only its pin, behind a delay chain that
# makes up for the spine buffers that the lower lanes pass through.
set net $root_net
set lane_index 0
set lane_taps {}
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  set x [expr {[um $x] - 2.0}]
  set y [expr {[um $y] + 1.5}]
  set net [add_clock_buffer clkbuf_spine_$lane_index $spine_buffer $net $x $y]
  set tap_net [add_clock_buffer clkbuf_lane_$lane_index $lane_tap_buffer $net [expr {$x - 2.0}] $y]
  $iterm connect $tap_net
  lappend lane_taps [list $net [[$block findInst clkbuf_lane_$lane_index] findITerm A] $x $y]
  incr lane_index
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

proc pin_arrival {iterm kind} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_${kind}_rise]
}

# late arrivals at SS and early ones at FF, the slowest and fastest corners
proc lane_arrivals {kind} {
  set arrivals {}
  foreach iterm $::lane_pins {
    lappend arrivals [pin_arrival $iterm $kind]
  }
  return $arrivals
}

proc register_mean {kind} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_${kind}_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# delay of one chain buffer, from a trial chain on the register tree
set chain_x [expr {$port_x - 6.0}]
set chain_y [expr {$port_y - 4.0}]
set trial 8
set trim_net [add_clock_buffer clkbuf_trim_registers $delay_buffer $root_net $chain_x $chain_y]
set_delay_chain clkbuf_delay_registers $trim_net $register_roots $trial $chain_x $chain_y
settle
set chain_start [pin_arrival [[$block findInst clkbuf_delay_registers_0] findITerm A] max]
set chain_end [pin_arrival [lindex $register_roots 0] max]
set step [expr {($chain_end - $chain_start) / $trial}]
puts [format "clock tree: %.1f ps a delay buffer at SS" $step]

# lanes padded to the latest one with whole delay buffers
set arrivals [lane_arrivals max]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach tap $lane_taps arrival $arrivals index {0 1 2 3} {
  lassign $tap net sink x y
  set pad [expr {int(floor(($latest - $arrival) / $step))}]
  set_delay_chain clkbuf_delay_lane${index} $net [list $sink] $pad [expr {$x - 4.0}] $y
  puts [format "clock tree: lane %d %.1f ps early, %d delay buffers" $index [expr {$latest - $arrival}] $pad]
}

# A trim cell ahead of each tap buffer takes up what whole buffers leave. The
# spine's long wires slow less than cells from FF to SS, so each trim takes the
# size, a buffer or a delay cell, that gives the least spread over both corners.
foreach tap $lane_taps index {0 1 2 3} {
  lassign $tap net sink x y
  set chain_net [$sink getNet]
  $sink disconnect
  $sink connect [add_clock_buffer clkbuf_trim_lane$index $delay_buffer $chain_net [expr {$x - 6.0}] $y]
}
settle
set trim_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc lane_spread {} {
  set cost 0.0
  foreach kind {max min} {
    set arrivals [lane_arrivals $kind]
    set centre [mean $arrivals]
    foreach value $arrivals {
      set cost [expr {$cost + ($value - $centre) ** 2}]
    }
  }
  return $cost
}
proc best_size {inst sizes cost} {
  set best ""
  set best_cost 0
  foreach size $sizes {
    $inst swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set value [eval $cost]
    if {$best eq "" || $value < $best_cost} {
      set best $size
      set best_cost $value
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return $best
}
for {set round 0} {$round < 2} {incr round} {
  foreach index {0 1 2 3} {
    best_size [$block findInst clkbuf_trim_lane$index] $trim_sizes lane_spread
  }
  settle
  puts [format "clock tree: lane pins at %s ps (SS) and %s ps (FF)" \
    [join [lmap value [lane_arrivals max] {format %.1f $value}] " "] \
    [join [lmap value [lane_arrivals min] {format %.1f $value}] " "]]
}

# registers balanced to the lanes' registers at SS in whole delay buffers
set lane_register_arrival [read_lane_arrival SS]
set chain $trial
for {set round 0} {$round < 3} {incr round} {
  set target [expr {[mean [lane_arrivals max]] + $lane_register_arrival}]
  set registers [register_mean max]
  set change [expr {int(round(($target - $registers) / $step))}]
  puts [format "clock tree: registers at %.1f ps, lane registers at %.1f ps, chain %d%+d" $registers $target $chain $change]
  if {$change == 0} {
    break
  }
  set chain [expr {max(1, $chain + $change)}]
  set_delay_chain clkbuf_delay_registers $trim_net $register_roots $chain $chain_x $chain_y
  settle
}

# and a trim cell for the rest, whose size gives the least difference over both corners
proc register_difference {} {
  set late [expr {[register_mean max] - [mean [lane_arrivals max]] - $::lane_register_arrival}]
  set early [expr {[register_mean min] - [mean [lane_arrivals min]] - [read_lane_arrival FF]}]
  return [expr {max(abs($late), abs($early))}]
}
set choice {}
foreach count [list [expr {max(1, $chain - 1)}] $chain] {
  set_delay_chain clkbuf_delay_registers $trim_net $register_roots $count $chain_x $chain_y
  settle
  set size [best_size [$block findInst clkbuf_trim_registers] $trim_sizes register_difference]
  set cost [register_difference]
  puts [format "clock tree: %d delay buffers and a %s trim, worst difference %.1f ps" $count $size $cost]
  if {$choice eq "" || $cost < [lindex $choice 2]} {
    set choice [list $count $size $cost]
  }
}
lassign $choice chain size
set_delay_chain clkbuf_delay_registers $trim_net $register_roots $chain $chain_x $chain_y
[$block findInst clkbuf_trim_registers] swapMaster [$db findMaster $size]
settle

# port budgets count from the mean register arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

set file [open $build_dir/reports/cts_balance.rpt w]
foreach kind {max min} corner {SS FF} {
  set arrivals [lane_arrivals $kind]
  set registers [register_mean $kind]
  set lane_registers [expr {[mean $arrivals] + [read_lane_arrival $corner]}]
  set line [format "%s: lane pins %s ps, spread %.1f ps; top registers %.1f ps, lane registers %.1f ps, difference %.1f ps" \
    $corner [join [lmap value $arrivals {format %.1f $value}] " "] [spread $arrivals] $registers $lane_registers \
    [expr {$registers - $lane_registers}]]
  puts $file $line
  puts "clock tree: $line"
}
close $file
foreach kind {max min} corner {SS FF} {
  set arrivals [lane_arrivals $kind]
  if {[spread $arrivals] > $lane_pin_spread} {
    error [format "clock tree: lane pins %.1f ps apart at %s, more than %.0f ps" [spread $arrivals] $corner $lane_pin_spread]
  }
}
report_clock_skew -digits 1 > $build_dir/reports/cts_skew_before_repair.rpt
report_clock_latency -digits 1 > $build_dir/reports/cts_latency_before_repair.rpt
puts [format "clock tree: before repair, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [sta::worst_slack -max -corner SS] [sta::worst_slack -min -corner FF]]

# repair at both corners
repair_design -max_wire_length $max_wire_length -slew_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_stage_reports cts
write_corner_summary cts
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/cts_hold.rpt
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/cts_electrical.rpt

write_db $build_dir/cts.odb

source flow/common/kit.tcl
source flow/$level/place.tcl
source flow/$level/cts.tcl

read_db build/$level/place.odb
source flow/common/corners.tcl
source flow/common/estimates.tcl
foreach file [split [string trim $::env(FLOW_SDC)]] {
  read_sdc $file
}
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
file mkdir build/$level/reports
set block [ord::get_db_block]

# The tree builder gives macro clock pins a tree of their own, whose arrival
# ended far from the registers'. The macros and the gates ahead of them are
# taken off the clock net here and hung on the register tree once it exists.
set held {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $late_clock_pins $master]} {
    continue
  }
  set iterm [$inst findITerm [dict get $late_clock_pins $master]]
  set root [$iterm getNet]
  lappend held $iterm
  $iterm disconnect
}
puts "clock tree: [llength $held] macro and gate clock pins held back"

# Dummy loads stop the tree builder here (CTS-0118, no physical master for
# its inverter), so the tree is balanced without them.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cluster_size \
  -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets \
  -dont_use_dummy_load

# Leaf nets reach register clock pins. Branch nets drive the leaf buffers,
# and each macro's own driver hangs on the nearest of them, one stage below,
# as a leaf buffer does.
set branches {}
set is_leaf {}
set pending [list $root]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set children {}
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend children [[$inst findITerm Y] getNet]
    } else {
      set leaf 1
    }
  }
  lappend pending {*}$children
  if {$leaf} {
    dict set is_leaf $net 1
  }
}
foreach net [dict keys $is_leaf] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_input [[$iterm getInst] findITerm A]
      if {$driver_input ne "NULL" && [lsearch -exact $branches [$driver_input getNet]] < 0} {
        lappend branches [$driver_input getNet]
      }
    }
  }
}

# a clock gate and its buffer take the place of two tree stages, so the gates hang one level higher
set trunks {}
foreach net $branches {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_input [[$iterm getInst] findITerm A]
      if {$driver_input ne "NULL" && [lsearch -exact $trunks [$driver_input getNet]] < 0} {
        lappend trunks [$driver_input getNet]
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set count 0
foreach iterm $held {
  lassign [$iterm getAvgXY] found x y
  set best_net NULL
  set best_distance 0
  set candidates $branches
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set candidates $trunks
  }
  foreach net $candidates {
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best_net eq "NULL" || $distance < $best_distance} {
        set best_net $net
        set best_distance $distance
      }
    }
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    # a buffer beside the pin, placed properly by the detailed placer later
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  } else {
    # the gate drives a buffer beside its macro, and the buffer the macro
    set gated_net [[$inst findITerm $gated_clock_pin] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] clkbuf_macro_$count]
    set net [odb::dbNet_create $block clknet_macro_$count]
    $net setSigType CLOCK
    foreach sink [$gated_net getITerms] {
      if {[$sink isInputSignal]} {
        lassign [$sink getAvgXY] found sink_x sink_y
        $sink disconnect
        $sink connect $net
      }
    }
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $sink_x $sink_y
    $buffer setPlacementStatus PLACED
    incr count
    [$inst findITerm $pin] connect $best_net
  }
  puts [format "clock tree: %s/%s below %s, %.1f um from its nearest pin" [$inst getName] \
    $pin [$best_net getName] [expr {$best_distance / double($dbu)}]]
}
detailed_placement

# port budgets count from the mean register arrival once the tree exists
set ::clock_tree_built 1
foreach file [split [string trim $::env(FLOW_SDC)]] {
  read_sdc $file
}
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
report_clock_skew -digits 1 > build/$level/reports/cts_skew_before_repair.rpt
report_clock_latency -digits 1 > build/$level/reports/cts_latency_before_repair.rpt
puts [format "clock tree: before repair, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# repair at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/$level/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/$level/reports/cts_hold.rpt
report_clock_skew -digits 1 > build/$level/reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/$level/reports/cts_electrical.rpt
set stage cts
source flow/common/report.tcl
source flow/common/report_corners.tcl

write_db build/$level/cts.odb

source flow/shiso_ckpt/settings.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORT_DIR)
# a view session times the top alone against the lane's timing view, for comparison
set view [expr {[info exists ::env(FLAT_LANE_VIEW)] && $::env(FLAT_LANE_VIEW) ne ""}]
if {$view} {
  set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_VIEW) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC)]
} else {
  set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)]
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "FLAT ERROR missing input $path"
    exit 1
  }
}
file mkdir $report_dir

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
if {$view} {
  read_liberty $::env(FLAT_LANE_VIEW)
} else {
  read_verilog $::env(FLAT_LANE_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $design

# every lane copy must be linked to the lane's netlist, not left a black box
set lanes {}
foreach inst [get_cells -filter "ref_name == $lane_cell" *] {
  if {[get_property $inst is_hierarchical] != !$view} {
    puts "FLAT ERROR [get_full_name $inst] is not linked to the lane [expr {$view ? "view" : "netlist"}]"
    exit 1
  }
  lappend lanes [get_full_name $inst]
}
if {[llength $lanes] != 4} {
  puts "FLAT ERROR [llength $lanes] lane copies found"
  exit 1
}

read_spef $::env(FLAT_TOP_SPEF)
if {!$view} {
  foreach lane $lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# The top's sign-off reads each lane as a block, whose registers it can't see,
# so the port budgets of the top's constraints (at_mean_arrival) count from
# the register nearest the mean arrival of the top's own registers; the view
# session, which reads the lanes as views, chooses the same way. Flat, the
# lanes' registers would move the mean and the choice. Given the registers
# that the view session chose (FLAT_REFERENCES, clock and pin), the flat
# session counts the budgets from the same ones: at_mean_arrival is replaced,
# once the constraints have sourced /opt/signoff/sdc.tcl, by one that returns
# that register, so that both sessions time the same budgets.
set ::flat_references {}
if {!$view && [info exists ::env(FLAT_REFERENCES)]} {
  set ::flat_references $::env(FLAT_REFERENCES)
}
set ::flat_references_set 0
proc flat_view_references {command code result op} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::at_mean_arrival] eq ""} {
    return
  }
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::flat_references $clock]} {
      error "no reference register for $clock from the view session"
    }
    set name [dict get $::flat_references $clock]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
      error "the view session's reference register $name of $clock is not in the flat netlist"
    }
    set ::clock_arrival::chosen($clock,$name) $pin
    return [list -clock $clock -reference_pin $pin]
  }
  set ::flat_references_set 1
}
if {[dict size $::flat_references]} {
  trace add execution source leave flat_view_references
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
if {[dict size $::flat_references]} {
  trace remove execution source leave flat_view_references
  if {!$::flat_references_set} {
    puts "FLAT ERROR $::env(FLAT_SDC) did not source /opt/signoff/sdc.tcl, so the port budgets' reference was not set"
    exit 1
  }
}
# the register that each clock's port budgets count from
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock_name reference
    puts "FLAT REFERENCE $mode $corner $clock_name $reference"
  }
}
# the lanes' own memories have a typical view only, as the lane's constraints say
if {!$view} {
  set lane_memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
  set_timing_derate -early -cell_delay 0.90 $lane_memories
  set_timing_derate -late -cell_delay 1.10 $lane_memories
}

set tag ${mode}_$corner
if {$view} {
  set tag view_$tag
}
report_parasitic_annotation -report_unannotated > $report_dir/${tag}_annotation.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/${tag}_hold.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/${tag}_constraints.rpt

# Every driver without parasitics is given with the loads on its net. An
# input port that drives nothing has no net to extract, and a cell output
# with no load is a dead cell, not a missing net.
set file [open $report_dir/${tag}_annotation.rpt]
set annotation [split [read $file] \n]
close $file
foreach line $annotation {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set kind pin
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set kind port
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    puts "FLAT UNANNOTATED $mode $corner unknown -1 $name"
    continue
  }
  # a port's net carries the port's name
  if {$kind eq "port"} {
    set nets [get_nets -quiet $name]
  } else {
    set nets [get_nets -quiet -of_objects $object]
  }
  set loads 0
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  puts "FLAT UNANNOTATED $mode $corner $kind $loads $name"
}

# Worst setup and hold slack through every lane pin, on the worst path
# through it. Flat, a lane pin is hierarchical and has no timing of its own.
# The slack properties of the leaf pins behind it read up to 43 ps of hold
# above that path, and so did those of the top's pins behind a lane view's
# output. A view's input is the end of its check and is read at the pin.
proc path_slack {pin side} {
  set worst inf
  foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
    set slack [get_property $end slack]
    if {[string is double -strict $slack] && ($worst eq "inf" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {[string is double -strict $slack] ? $slack : "inf"}]
}

set file [open $report_dir/${tag}_boundary.tsv w]
set boundary_pins 0
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set name [get_full_name $pin]
    if {$name eq "$lane/core_clk"} {
      continue
    }
    set direction [get_property $pin direction]
    set slacks {}
    foreach side {max min} {
      if {$view && $direction eq "input"} {
        lappend slacks [pin_slack $pin $side]
      } else {
        lappend slacks [path_slack $pin $side]
      }
    }
    puts $file [join [list $lane [string range $name [string length $lane/] end] $direction {*}$slacks] \t]
    incr boundary_pins
  }
}
close $file
puts "FLAT BOUNDARY $mode $corner $boundary_pins"

if {$view} {
  puts [format "FLAT VIEW %s %s %.2f %.2f %.2f %.2f" $mode $corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
  exit 0
}

# clock arrival at every register and latch of both levels, memories aside,
# for the skew within each clock domain across the hierarchy
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[llength [get_property $clock sources]] == 0} {
    continue
  }
  set count 0
  set earliest ""
  set latest ""
  set sums {top 0.0 lane 0.0}
  set counts {top 0 lane 0}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $arrival] || ![string is double -strict $early]} {
      puts "FLAT ERROR no arrival at [get_full_name $pin]"
      exit 1
    }
    set level [expr {[lsearch -exact $lanes [lindex [split [get_full_name $pin] /] 0]] >= 0 ? "lane" : "top"}]
    dict set sums $level [expr {[dict get $sums $level] + ($arrival + $early) / 2}]
    dict incr counts $level
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$count > 0} {
    puts [format "FLAT SKEW %s %s %s %d %.2f %.2f %s %s" $mode $corner $clock_name $count \
      [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
  }
  # mean arrival of each level, which the port budgets are referred to
  foreach level {top lane} {
    if {[dict get $counts $level] > 0} {
      puts [format "FLAT MEAN %s %s %s %s %d %.2f" $mode $corner $clock_name $level [dict get $counts $level] \
        [expr {[dict get $sums $level] / [dict get $counts $level]}]]
    }
  }
}

puts [format "FLAT RESULT %s %s %.2f %.2f %.2f %.2f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]

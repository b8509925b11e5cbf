source flow/shiso_ckpt/settings.tcl

set handoff $::env(VIEWS_HANDOFF)
set corner $::env(VIEWS_CORNER)
set session $::env(VIEWS_SESSION)
set report $::env(VIEWS_REPORT)

# libraries
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach macro {fakeram_256x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}

# the block as its view, one instance in a wrapper with the block's ports
if {$session eq "view"} {
  read_liberty $::env(VIEWS_VIEW)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design ${design}_context
  set block [get_cells -quiet u_block]
  if {[llength $block] != 1 || [get_property $block ref_name] ne $design || [get_property $block is_hierarchical]} {
    error "u_block is not linked to the $design cell of $::env(VIEWS_VIEW)"
  }
  foreach port [get_ports *] {
    if {[get_pins -quiet u_block/[get_full_name $port]] eq ""} {
      error "$::env(VIEWS_VIEW) has no pin [get_full_name $port]"
    }
  }
}

# the whole block flat, every lane copy as the lane's netlist and parasitics
if {$session eq "flat"} {
  read_verilog $handoff/$lane_cell/$lane_cell.v
  read_verilog $handoff/$design/$design.v
  link_design $design
  set lanes [get_cells -filter "ref_name == $lane_cell" *]
  if {[llength $lanes] != 4} {
    error "[llength $lanes] copies of $lane_cell in $handoff/$design/$design.v"
  }
  read_spef $handoff/$design/${design}_$corner.spef
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      error "[get_full_name $lane] is not linked to the netlist of $lane_cell"
    }
    read_spef -path [get_full_name $lane] $handoff/$lane_cell/${lane_cell}_$corner.spef
  }
}

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# the clock ports at the slew that the views are written with (flow/handoff/write_top_views.tcl)
set_input_transition [dict get {SS 30 TT 22 FF 17} $corner] [get_ports {core_clk hclk tck}]

# the view's cell takes the mode's derates as any cell, as the view expects
if {$session eq "flat"} {
  set lane_memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
  set_timing_derate -early -cell_delay 0.90 $lane_memories
  set_timing_derate -late -cell_delay 1.10 $lane_memories
}

# drivers without parasitics, each with the number of loads on its net
if {$session eq "flat"} {
  report_parasitic_annotation -report_unannotated > $report.annotation
  set annotation [open $report.annotation]
  set lines [split [read $annotation] \n]
  close $annotation
  set file [open $report.drivers w]
  foreach line $lines {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set nets [get_nets -quiet -of_objects $driver]
    } else {
      set nets [get_nets -quiet $name]
    }
    set loads 0
    foreach net $nets {
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    puts $file "$name $loads"
  }
  close $file
}

# Worst setup and hold slack of each port, taken on the worst path from an
# input or to an output. The slack property of the pins at a Liberty macro
# was seen to read up to 35 ps above the worst path through them.
proc worst_path {side args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {![llength $worst]} {
    return {none - -}
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set file [open $report w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $file [join [list $name clock none - none -] \t]
    incr count
    continue
  }
  set row [list $name $direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      lassign [worst_path $side -from $port] slack start end
      lappend row $slack $end
    } elseif {$direction eq "output"} {
      lassign [worst_path $side -to $port] slack start end
      lappend row $slack $start
    } else {
      lassign [worst_path $side -through $port] slack start end
      lappend row $slack $start/$end
    }
  }
  puts $file [join $row \t]
  incr count
}
close $file
puts "views: $count ports of $design, $session session, $corner"

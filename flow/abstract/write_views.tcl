source flow/shiso_ckpt/settings.tcl
source flow/shiso_ckpt/scan.tcl
source flow/abstract/view_clock.tcl

set corner $::env(VIEW_CORNER)
set source_db $::env(VIEW_SOURCE)
file mkdir $abstract_dir

read_db $source_db
set block [ord::get_db_block]
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
set macro_libs {}
foreach macro [dict keys $macros] {
  read_liberty $lib_dir/$macro.lib
  lappend macro_libs $lib_dir/$macro.lib
}

# the lane's constraints leave the clock port without a driving cell for the
# views, because write_timing_model would count its delay into every arc
set ::ckpt_timing_views 1
read_sdc $::env(VIEW_SDC)

# stage of the source database
set placed 0
set routed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set clock_net [[$block findBTerm core_clk] getNet]
set tree 1
foreach iterm [$clock_net getITerms] {
  if {![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
    set tree 0
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $abstract_dir/${lane_cell}_$corner.spef
  read_spef $abstract_dir/${lane_cell}_$corner.spef
  set stage routed
} elseif {$placed} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set stage placed
} else {
  set stage floorplan
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# The clock port has no driving cell here, so it gets the slew that the top's
# tap buffers give at the lane pins. Without it the lane's registers were
# timed about 7 ps early at SS.
set_input_transition [dict get {SS 30 TT 22 FF 17} $corner] [get_ports core_clk]
source flow/abstract/view_arcs.tcl
set_input_transition 0 [data_inputs]

# write_timing_model must come before any timing query of the session: after
# one it wrote setup and hold arcs 45 ps off
set view $abstract_dir/${lane_cell}_$corner.lib
write_timing_model -library_name ${lane_cell}_$corner -cell_name $lane_cell $view

# mean register arrival behind the clock pin, which the top's register tree is balanced to
set file [open $abstract_dir/${lane_cell}_$corner.arrival w]
puts $file [format "%.1f" [mean_clock_arrival core_clk]]
close $file

# checks by input slew, and the lane's own derates
set_load 0 [all_outputs]
puts "views: [apply_view_arc_changes $view [view_arc_changes]] arcs redone"

# the clock pin at the tap buffer's effective load (flow/abstract/view_clock.tcl),
# from the routed lane's parasitics; a provisional view keeps the lumped pin
set clock_load lumped
if {$routed} {
  set ceff [clock_pin_ceff $abstract_dir/clock_harness_$corner $corner [concat [corner_libs $corner] $macro_libs] \
    core_clk $lane_tap_buffer [dict get {SS 30 TT 22 FF 17} $corner] $abstract_dir/${lane_cell}_$corner.spef]
  lassign [apply_view_clock_load $view core_clk $ceff] lumped clock_load
  puts [format "views: core_clk at %.2f fF, the effective load of %s, in place of %.2f fF" $clock_load $lane_tap_buffer $lumped]
}

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$lane_cell.lef

  # scan chain lengths for the top's balance, estimated until the lane is stitched
  set lengths {}
  for {set j 0} {$j < $lane_chains} {incr j} {
    lassign [trace_chain [[$block findBTerm "scan_in\[$j\]"] getNet] {}] flops lockups lanes end
    if {$end ne "scan_out\[$j\]"} {
      set lengths {}
      break
    }
    lappend lengths $flops
  }
  set file [open $abstract_dir/$lane_cell.chains w]
  if {[llength $lengths] == $lane_chains} {
    puts $file "# traced in $source_db"
  } else {
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
      }
    }
    set lengths [lrepeat $lane_chains [expr {int(ceil(double($scan_flops) / $lane_chains))}]]
    puts $file "# estimate from $scan_flops scan flops in $source_db, chains not stitched"
  }
  for {set j 0} {$j < $lane_chains} {incr j} {
    puts $file "chain $j [lindex $lengths $j]"
  }
  close $file

  set file [open $abstract_dir/source.txt w]
  puts $file "$lane_cell views from $source_db, stage $stage, clocks [expr {$tree ? "propagated" : "ideal"}], clock pin load $clock_load at $corner"
  if {$stage ne "routed"} {
    puts $file "provisional: the views change once the lane is routed"
  }
  close $file
}
puts "views: $corner from $source_db ($stage)"

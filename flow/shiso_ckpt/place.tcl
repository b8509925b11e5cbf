source flow/shiso_ckpt/load.tcl

read_db $build_dir/floorplan.odb
read_corner_libs SS
read_sdc $::env(TOP_SDC)
# scan controls stay free, so that repair also buffers and times the shift paths
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_parasitic_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* HB*}
set block [ord::get_db_block]
file mkdir $build_dir/reports

# the top's logic is placed in the strip, so that the channels keep to port
# buffers and repeaters and no register path stretches along a lane
set lanes [lane_instances]
set core [$block getCoreArea]
set west [[[lindex $lanes 0] getBBox] xMin]
set east [[[lindex $lanes 0] getBBox] xMax]
set channels [list [list [$core xMin] [$core yMin] [$core xMax] [[[lindex $lanes end] getBBox] yMin]]]
foreach upper [lrange $lanes 0 end-1] lower [lrange $lanes 1 end] {
  lappend channels [list [$core xMin] [[$lower getBBox] yMax] [$core xMax] [[$upper getBBox] yMin]]
}
set lane_top [[[lindex $lanes 0] getBBox] yMax]
lappend channels [list [$core xMin] [$core yMin] $west $lane_top] [list $east [$core yMin] [$core xMax] $lane_top]
set channel_blockages {}
foreach box $channels {
  lappend channel_blockages [odb::dbBlockage_create $block {*}$box]
}

# until the chains are stitched scan_en also drives every scan input, so it is
# held for global placement to keep those paths out of the net weights
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -density $place_density -overflow $place_overflow
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

# Global placement may leave cells over a lane, where a register pulled
# between lane pins and the strip's logic is then legalized into the channel
# beside it, on a clock leaf of its own far from the tree. Such registers go
# to the strip's lower edge, straight above, before legalization.
proc registers_below_strip {block strip_bottom} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    if {[[$inst getBBox] yMin] < $strip_bottom} {
      lappend found $inst
    }
  }
  return $found
}
set moved 0
foreach inst [registers_below_strip $block $lane_top] {
  lassign [$inst getLocation] x y
  $inst setLocation $x $lane_top
  incr moved
}
puts "place: $moved registers moved from over the lanes into the strip"

# Port buffers were held in their columns for global placement. Repair may
# now size them, and legalization keeps them in the column.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# chains in placement order, the lanes' chains first
set lane_lengths [read_lane_lengths $abstract_dir/$lane_cell.chains]
set lane_length [expr {([tcl::mathop::+ {*}$lane_lengths] + $lane_chains - 1) / $lane_chains}]
set chains [scan_stitch $lane_length {core_clk hclk}]
set file [open $build_dir/reports/scan_chains.rpt w]
foreach chain $chains {
  puts $file [join $chain " "]
}
close $file
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set stitched [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
if {$stitched != $scan_flops} {
  error "place: $stitched of $scan_flops scan flops on chains"
}
puts "place: [llength $chains] chains, $stitched top flops on them, lane chains of $lane_length"
unset_case_analysis [get_ports scan_en]
global_connect
detailed_placement

# one tie cell per load, since a shared one drives every set and reset pin
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# repair at the slow corner
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin 10
repair_timing -setup -setup_margin 0
# sizing for setup can leave a slew a few ps over its limit, hence the margin
repair_design -max_wire_length $max_wire_length -slew_margin 10
detailed_placement
check_placement -verbose
set below [registers_below_strip $block $lane_top]
if {[llength $below] > 0} {
  error "place: [llength $below] registers outside the strip, [[lindex $below 0] getName] first"
}

estimate_parasitics -placement
write_stage_reports place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/place_electrical.rpt
check_setup -verbose > $build_dir/reports/place_constraints.rpt

write_db $build_dir/place.odb

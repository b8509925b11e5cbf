source flow/shiso_ckpt/load.tcl

read_views SS
read_verilog $build_dir/synth.v
link_design $design
read_sdc $::env(TOP_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc dbu {um} {
  return [ord::microns_to_dbu $um]
}
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# block size from the lane abstract
set lane_master [$db findMaster $lane_cell]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set lanes [lane_instances]
set lane_count [llength $lanes]
set block_width [snap [expr {$lane_width + 2 * $side_channel}] 0.216]
set block_height [snap [expr {$south_margin + $lane_count * $lane_height + ($lane_count - 1) * $lane_channel + $strip_height}] 0.270]
puts "floorplan: lane $lane_width x $lane_height um, block $block_width x $block_height um"

# the core stops two rows short of the north and south edges, so that the
# outer rails keep their vias
set core_margin 0.54
initialize_floorplan -site $site -die_area "0 0 $block_width $block_height" \
  -core_area "0 $core_margin $block_width [expr {$block_height - $core_margin}]"
source $platform_dir/openRoad/make_tracks.tcl

# lanes stacked north to south, lane 0 under the top strip
set lane_x [snap $side_channel 0.054]
set lane_top [expr {$block_height - $strip_height}]
set lane_slices {}
foreach lane $lanes {
  set lane_y [snap [expr {$lane_top - $lane_height}] 0.270]
  place_macro -macro_name [$lane getName] -location "$lane_x $lane_y" -orientation R0
  set box [$lane getBBox]
  lappend lane_slices [list [um [$box yMin]] [um [$box yMax]]]
  set lane_top [expr {[um [$box yMin]] - $lane_channel}]
}

# cycle table side by side in the strip, pin edges facing a shared channel
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_cell} {
    lappend tables [list [$inst getName] $inst]
  }
}
set tables [lsort -index 0 $tables]
set table_master [$db findMaster $table_cell]
set table_width [um [$table_master getWidth]]
set strip_bottom [lindex $lane_slices 0 1]
set table_y [snap [expr {$strip_bottom + $table_clearance}] 0.270]
set centre [expr {$block_width / 2.0}]
set table_x [list [expr {$centre - $table_gap / 2.0 - $table_width}] [expr {$centre + $table_gap / 2.0}]]
foreach item $tables x $table_x orient {MY R0} {
  set name [lindex $item 0]
  place_macro -macro_name $name -location "[snap $x 0.054] $table_y" -orientation $orient
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/shiso_ckpt/pdn.tcl

# Scan flops go in ahead of the port buffers, so that scan_en is buffered with
# the rest. The TAP and both stages of every reset synchronizer stay off the
# chains because they control test access.
set scan_exclude [name_patterns [db_instances [all_registers -clock tck]]]
foreach inst [$block getInsts] {
  if {[string match *reset_sync.stage1* [$inst getName]]} {
    lappend scan_exclude {*}[name_patterns [concat $inst [flops_after $inst]]]
  }
}
puts "floorplan: [llength $scan_exclude] flops kept off the chains"
source scripts/scan/swap.tcl

# west and east slices beside their lane, the rest on the north edge
proc bus_slice {prefix lane} {
  set names {}
  foreach {bus width} {valid 1 addr 7 data 64} {
    for {set bit [expr {4 * $lane * $width}]} {$bit < 4 * ($lane + 1) * $width} {incr bit} {
      lappend names "${prefix}_$bus\[$bit\]"
    }
  }
  return $names
}
set side_ports {}
set lane_index 0
foreach slice $lane_slices {
  lassign $slice y0 y1
  set west [bus_slice west $lane_index]
  set east [bus_slice east $lane_index]
  set_io_pin_constraint -pin_names $west -region "left:$y0-$y1"
  set_io_pin_constraint -pin_names $east -region "right:$y0-$y1"
  lappend side_ports {*}$west {*}$east
  incr lane_index
}
set west_span "[lindex $lane_slices end 0]-[lindex $lane_slices 0 1]"
set_io_pin_constraint -pin_names west_cycle_end -region "left:$west_span"
lappend side_ports west_cycle_end
set north_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $side_ports} {
    lappend north_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $north_ports -region "top:*"
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 3 -min_distance 2 -min_distance_in_tracks

# port buffers in columns beside their pins
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# buffer_ports leaves out inputs under case analysis and constant outputs
set buffer_master [$db findMaster $port_buffer_cell]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[$bterm getName] in $clock_ports} {
    continue
  }
  set buffered 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
      set buffered 1
    }
    incr loads
  }
  # unused scan inputs get theirs for the top chains
  if {$buffered || ($loads == 0 && ![string match scan_in* [$bterm getName]])} {
    continue
  }
  # bus brackets stay out of the new names, since extraction escapes them and the netlist does not
  set name [$bterm getName]
  set tag [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$tag]
  set inner [odb::dbNet_create $block port_net_$tag]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  puts "floorplan: port buffer added on $name"
}

# rows by their y, each with its free x spans, taps taken out
set site_master [[lindex [$block getRows] 0] getSite]
set site_width [$site_master getWidth]
set row_height [$site_master getHeight]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] {}]
}
proc take_span {y x0 x1} {
  global row_spans
  set rows [dict get $row_spans $y]
  set index 0
  foreach row $rows {
    lassign $row low high orient used
    if {$x0 >= $low && $x1 <= $high} {
      foreach span $used {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
          return ""
        }
      }
      lappend used [list $x0 $x1]
      dict set row_spans $y [lreplace $rows $index $index [list $low $high $orient $used]]
      return $orient
    }
    incr index
  }
  return ""
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    take_span [$box yMin] [$box xMin] [$box xMax]
  }
}

# first free site from the pin inward, on the pin's row or the next ones
proc place_port_buffer {buffer x y step_x step_y} {
  global site_width row_height row_spans
  set width [[$buffer getMaster] getWidth]
  set x [expr {$x / $site_width * $site_width}]
  set y [expr {$y / $row_height * $row_height}]
  for {set tries 0} {$tries < 400} {incr tries} {
    if {[dict exists $row_spans $y]} {
      set orient [take_span $y $x [expr {$x + $width}]]
      if {$orient ne ""} {
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        return
      }
    }
    incr x [expr {$step_x * $site_width}]
    incr y [expr {$step_y * $row_height}]
  }
  error "floorplan: no site for [$buffer getName] near the pin"
}

set column_inset [dbu 0.6]
set block_right [dbu $block_width]
set block_top [dbu $block_height]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    puts "floorplan: [$bterm getName] has no port buffer"
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  if {$x < $column_inset} {
    place_port_buffer $buffer $column_inset $y 1 0
  } elseif {$x > $block_right - $column_inset} {
    place_port_buffer $buffer [expr {$block_right - $column_inset - $width}] $y -1 0
  } else {
    place_port_buffer $buffer $x [expr {$block_top - $column_inset - $row_height}] 0 -1
  }
  incr buffered
}
puts "floorplan: $buffered port buffers placed in their columns"

write_db $build_dir/floorplan.odb

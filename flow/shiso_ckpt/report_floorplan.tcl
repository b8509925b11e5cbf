source flow/shiso_ckpt/settings.tcl
source flow/shiso_ckpt/scan.tcl

read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_list {items} {
  return "\[[join $items ", "]\]"
}
proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[quote $key]: $value"
  }
  return "{[join $fields ", "]}"
}
proc box_list {box} {
  return [json_list [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]]
}
proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# the flow's own settings for this level
if {$level eq $lane_cell} {
  source flow/ckpt_lane/floorplan.tcl
  set settings [list utilization $utilization macro_halo $macro_halo \
    lane_chains $lane_chains]
} else {
  set settings [list macro_halo $macro_halo side_channel $side_channel lane_channel $lane_channel \
    strip_height $strip_height signal_layers [quote $signal_layers] clock_layers [quote $clock_layers] \
    lane_chains $lane_chains]
}

# area
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    set tap_area [expr {$tap_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# macros, their keep-outs and what lies inside them
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_items {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set keepout [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    set halo_source instance
  } else {
    set margin [expr {round([dict get $settings macro_halo] * $dbu)}]
    set keepout [list $margin $margin $margin $margin]
    set halo_source setting
  }
  lassign $keepout left bottom right top
  set grown [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  set rows_inside 0
  foreach row $rows {
    incr rows_inside [overlaps $row $grown]
  }
  set cells_inside 0
  foreach cell $cells {
    incr cells_inside [overlaps $cell $grown]
  }
  lappend macro_items [json_object [list name [quote [$inst getName]] master [quote [[$inst getMaster] getName]] \
    orient [quote [$inst getOrient]] box [box_list $box] \
    halo [json_list [lmap value $keepout {um $value}]] halo_source [quote $halo_source] \
    rows_in_halo $rows_inside cells_in_halo $cells_inside]]
}

# hardened blocks: the layers their abstract uses
set block_layers {}
foreach inst $macros {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]] && ![dict exists $block_layers [$master getName]]} {
    set layers {}
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend shapes {*}[$mpin getGeometry]
      }
    }
    foreach shape $shapes {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set layers [$layer getName] 1
      }
    }
    dict set block_layers [$master getName] [json_list [lmap layer [lsort [dict keys $layers]] {quote $layer}]]
  }
}

# pins by edge
set pin_items {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend pin_items [json_object [list name [quote [$bterm getName]] side [quote none] layer [quote none] y 0 x 0]]
    continue
  }
  set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  if {[$pin_box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$pin_box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$pin_box yMax] >= [$die yMax]} {
    set side north
  } elseif {[$pin_box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side inside
  }
  lappend pin_items [json_object [list name [quote [$bterm getName]] side [quote $side] layer [quote $layer] \
    x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]]
}

# supply and signal wiring by layer
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set layers {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          dict set layers [[$wire getTechLayer] getName] 1
        }
      }
    }
    dict set supply_layers [$net getName] [json_list [lmap layer [lsort [dict keys $layers]] {quote $layer}]]
  }
}
set signal_layers_used {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set signal_layers_used [[$wire getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia]} {
        dict set signal_layers_used [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set tech [[ord::get_db] getTech]
set routing_limits {}
foreach {key value} [list min [$block getMinRoutingLayer] max [$block getMaxRoutingLayer]] {
  if {$value > 0} {
    dict set routing_limits $key [quote [[$tech findRoutingLayer $value] getName]]
  } else {
    dict set routing_limits $key null
  }
}

# scan chains traced from each scan input
set lane_lengths {}
if {$level ne $lane_cell && [file exists $abstract_dir/$lane_cell.chains]} {
  set lane_lengths [read_lane_lengths $abstract_dir/$lane_cell.chains]
}
set chain_items {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend chain_items [json_object [list index $index length 0 lockups 0 lanes {[]} end null]]
    continue
  }
  lassign [trace_chain $net $lane_lengths] length lockups lanes end
  lappend chain_items [json_object [list index $index length $length lockups $lockups \
    lanes [json_list [lmap lane $lanes {quote $lane}]] end [expr {$end eq "" ? "null" : [quote $end]}]]]
}

set fields [list \
  level [quote $level] \
  database [quote $::env(REPORT_DB)] \
  settings [json_object $settings] \
  die [box_list $die] \
  core [box_list $core] \
  cell_area_um2 [format %.1f $cell_area] \
  tap_area_um2 [format %.1f $tap_area] \
  macro_area_um2 [format %.1f $macro_area] \
  utilization_pct [format %.2f $utilization] \
  macros [json_list $macro_items] \
  block_layers [json_object $block_layers] \
  pins [json_list $pin_items] \
  supply_layers [json_object $supply_layers] \
  signal_wire_layers [json_list [lmap layer [lsort [dict keys $signal_layers_used]] {quote $layer}]] \
  routing_layers [json_object $routing_limits] \
  lane_chain_lengths [json_list $lane_lengths] \
  chains [json_list $chain_items]]
set file [open $::env(REPORT_JSON) w]
puts $file [json_object $fields]
close $file
puts "report: $level written to $::env(REPORT_JSON)"

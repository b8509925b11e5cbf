add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The lanes' M6 pins span the lane, and the drop analysis draws each pin's
# current at its centre and at its two ends. M7 pairs are therefore placed
# astride the lanes' centre line and next to both lane edges.
set lane_box ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $lane_cell} {
    set lane_box [$inst getBBox]
    break
  }
}
set lane_centre [expr {([ord::dbu_to_microns [$lane_box xMin]] + [ord::dbu_to_microns [$lane_box xMax]]) / 2.0}]
set m7_width [dict get $strap_m7 width]
set m7_pitch [dict get $strap_m7 pitch]
set m7_spacing [dict get $strap_m7 spacing]
# pdngen lays VSS first in each pair, and -offset places its centre
set m7_offset [expr {fmod($lane_centre - ($m7_width + $m7_spacing) / 2.0, $m7_pitch)}]

# standard cell rails and the mesh up to the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -spacing $m7_spacing -offset $m7_offset
foreach layer {M8 M9} {
  set strap [set strap_[string tolower $layer]]
  set width [dict get $strap width]
  set pitch [dict get $strap pitch]
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2.0 - $width}] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the deck's cut spacing above M6
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes join the mesh from M7 over their M6 pins. The M5 straps run up to
# the lanes' top and bottom edges, or the rows next to them keep rails that
# are fed only at the block's sides.
define_pdn_grid -name lanes -macro -cells $lane_cell -voltage_domains CORE \
  -halo "$macro_halo 0 $macro_halo 0"
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $v6_cut_pitch

define_pdn_grid -name tables -macro -cells $table_cell -voltage_domains CORE \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid tables -layers {M4 M5}

pdngen

# The M5 straps end at the lanes' top and bottom edges. An end within 0.3 um
# of a lane pin on M5 leaves the pin's wire no room, so it is cut back to
# 1 um from the edge, and its vias to M5 are removed with it.
set m5 [[ord::get_db_tech] findLayer M5]
set pin_clearance [ord::microns_to_dbu 0.3]
set strap_setback [ord::microns_to_dbu 1.0]
set lane_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $lane_cell} {
    continue
  }
  set lane [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_m5 0
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] eq $m5} {
          set on_m5 1
        }
      }
    }
    if {!$on_m5} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMax] == [$lane yMax]} {
      lappend lane_pins [list [$box xMin] [$box xMax] [$lane yMax] 1]
    } elseif {[$box yMin] == [$lane yMin]} {
      lappend lane_pins [list [$box xMin] [$box xMax] [$lane yMin] -1]
    }
  }
}

set trimmed 0
set cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      foreach pin $lane_pins {
        lassign $pin pin_x0 pin_x1 edge side
        if {$pin_x1 + $pin_clearance < $x0 || $pin_x0 - $pin_clearance > $x1} {
          continue
        }
        if {$side > 0 && $y0 >= $edge && $y0 < $edge + $strap_setback} {
          set y0 [expr {$edge + $strap_setback}]
        } elseif {$side < 0 && $y1 <= $edge && $y1 > $edge - $strap_setback} {
          set y1 [expr {$edge - $strap_setback}]
        }
      }
      if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
        lappend cuts [list $swire $x0 $x1 [$box yMin] $y0] [list $swire $x0 $x1 $y1 [$box yMax]]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
        incr trimmed
      }
    }
  }
}

# vias to M5 on the parts cut away
set vias 0
foreach cut $cuts {
  lassign $cut swire x0 x1 y0 y1
  if {$y1 <= $y0} {
    continue
  }
  foreach box [$swire getWires] {
    if {![$box isVia] || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
      continue
    }
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    if {[$via getBottomLayer] eq $m5 || [$via getTopLayer] eq $m5} {
      odb::dbSBox_destroy $box
      incr vias
    }
  }
}
puts "pdn: $trimmed M5 strap ends cut back at lane pins, $vias vias to them removed"

# an M7 strap of each net must stand next to the lanes' centre line
foreach net_name {VDD VSS} {
  set near 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"
          && abs(([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0 - $lane_centre) < $m7_width} {
        set near 1
      }
    }
  }
  if {!$near} {
    error "pdn: no $net_name M7 strap next to the lanes' centre line at $lane_centre um"
  }
}

# Supply bumps on a checkerboard. Each bump feeds its net's M9 straps under
# the pad, at points 2 um apart along each strap.
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [lsort -real -unique $centres]
}
set columns [expr {int(floor(($block_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($block_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($block_width - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0 [expr {($block_height - ($rows - 1) * $bump_pitch) / 2.0}]
set straps [dict create VDD [strap_centres VDD M9] VSS [strap_centres VSS M9]]
set sources [dict create VDD {} VSS {}]
set half [expr {$bump_pad / 2.0}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set fed 0
    foreach centre [dict get $straps $net] {
      if {abs($centre - $x) > $half - 0.8} {
        continue
      }
      for {set dy [expr {-$half + 1.0}]} {$dy <= $half - 1.0} {set dy [expr {$dy + 2.0}]} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $centre [expr {$y + $dy}]]
      }
      incr fed
    }
    if {!$fed} {
      error "pdn: no $net strap under the bump at $x $y"
    }
  }
}
set file [open $build_dir/power_sources.toml w]
puts $file "# generated by flow/shiso_ckpt/pdn.tcl: $rows x $columns supply bumps at $bump_pitch um, $bump_pad um pads"
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join [dict get $sources $net] ",\n  "],\n\]"
}
close $file

# summary of the stage's database at the slow corner
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *DFF* $name] || [string match SDF* $name]} {
      incr flops
    }
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}

set handle [open build/$level/reports/$stage.rpt w]
puts $handle "stage $stage of $level"
puts $handle [format "cells %d (flops %d, SLVT %.1f%%), cell area %.0f um2, macros %.0f um2, taps %.0f um2" \
  $cells $flops [expr {100.0 * $slvt / $cells}] $cell_area $macro_area $tap_area]
puts $handle [format "core %.2f x %.2f um, utilization %.1f%%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]]
if {[llength [all_clocks]] > 0} {
  puts $handle [format "setup at SS: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
}
close $handle
puts [exec cat build/$level/reports/$stage.rpt]

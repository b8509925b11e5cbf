# timing at both corners and the clock tree, added to the stage summary
set handle [open build/$level/reports/$stage.rpt a]
puts $handle [format "setup at SS: WNS %.1f ps, TNS %.1f ps; hold at FF: WNS %.1f ps, TNS %.1f ps" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
puts $handle [format "clock skew at SS: setup %.1f ps, hold %.1f ps" \
  [sta::worst_clock_skew -setup] [sta::worst_clock_skew -hold]]

set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set master [$inst getMaster]
    incr hold_buffers
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts $handle [format "hold buffers %d, %.0f um2 (%.1f%% of cell area)" \
  $hold_buffers $hold_area [expr {100.0 * $hold_area / $cell_area}]]
close $handle
puts [exec cat build/$level/reports/$stage.rpt]

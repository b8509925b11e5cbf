# One row along the south edge, bank 0 at the west, each bank in the order
# state bank, value ring, meta ring. Every second macro is mirrored, so the
# pin edges of each pair face one channel and the backs of the pairs abut.
set order {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
    error "macro [$inst getName] names no bank"
  }
  switch -glob $master {
    fakeregfile_* { set role 0 }
    fakeram_256x64 { set role 1 }
    fakeram7_256x32 { set role 2 }
    default { error "unexpected macro $master" }
  }
  lappend order [list [expr {3 * $bank + $role}] $inst]
}
set order [lsort -integer -index 0 $order]
if {[llength $order] != 12} {
  error "expected 12 macros, found [llength $order]"
}

# channel width from what the macros leave of the core width
set macro_width 0.0
foreach entry $order {
  set macro_width [expr {$macro_width + double([[[lindex $entry 1] getMaster] getWidth]) / $dbu}]
}
set channel [expr {floor(($core_width - $macro_width) / 6 / $site_width) * $site_width}]
puts [format "macros: %.2f um wide, six pin channels of %.3f um" $macro_width $channel]

set x 0.0
foreach entry $order {
  lassign $entry index inst
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $core_low] -orientation MY
    set x [expr {$x + $width + $channel}]
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_low] -orientation R0
    set x [expr {$x + $width}]
  }
}

set macro_top 0.0
foreach entry $order {
  set macro_top [expr {max($macro_top, [[[lindex $entry 1] getBBox] yMax] / double($dbu))}]
}

# writes enter west and leave east above the macro row, the rest is north
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_low 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_low [expr {max($band_low, [[$inst getBBox] yMax] / double($dbu) + 2.0)}]
  }
}
set band_high [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]

set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob $name {
    west_* { lappend west $name }
    east_* { lappend east $name }
    default { lappend north $name }
  }
}
set_io_pin_constraint -pin_names $west -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $north -region top:*
# Side pins stay on M4, because the M6 straps run out to the die edge and
# pins between them broke spacing there.
place_pins -hor_layers M4 -ver_layers M5

set stage place
if {[info exists ::env(FLOW_STAGE)]} {
  set stage $::env(FLOW_STAGE)
}
read_db build/$::env(FLOW_LEVEL)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area {}
foreach coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {$coordinate / double($dbu)}]
}

# cells, macros and signal pins, without the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area $area -width 1600 build/$::env(FLOW_LEVEL)/$stage.png

source flow/shiso_ckpt/settings.tcl

set stage place
if {[info exists ::env(IMAGE_STAGE)]} {
  set stage $::env(IMAGE_STAGE)
}
read_db $build_dir/$stage.odb
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# placed: cells, macros and the M9 mesh, without the lower straps
# routed: signal wires, without the supply mesh
if {$stage eq "place"} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible true
save_image -area $area -width 900 $build_dir/$stage.png

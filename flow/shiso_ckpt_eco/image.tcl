source flow/shiso_ckpt/settings.tcl

read_db $build_dir/final.odb
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# cells and macros only, the ECO's cells and new flops highlighted
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/Fill cell" visible false
select -type Inst -name eco_* -highlight 0
select -type Inst -name {u_registers.*\[8\]*} -highlight 1
save_image -area $area -width 900 $build_dir/eco.png

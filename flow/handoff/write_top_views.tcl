source flow/shiso_ckpt/settings.tcl

set corner $::env(VIEW_CORNER)
set out build/handoff/shiso_ckpt
file mkdir $out

read_db build/shiso_ckpt/final.odb
foreach lib [concat [corner_libs $corner] [corner_macro_libs $corner]] {
  read_liberty $lib
}
set ::ckpt_timing_views 1
read_sdc constraints/shiso_ckpt/func.sdc
set_propagated_clock [all_clocks]

# parasitics of the top; the lanes' own are inside their views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/shiso_ckpt_$corner.spef
read_spef $out/shiso_ckpt_$corner.spef

write_timing_model -library_name shiso_ckpt_$corner -cell_name shiso_ckpt $out/shiso_ckpt_$corner.lib
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/shiso_ckpt.lef
}
puts "views: shiso_ckpt $corner"

source flow/shiso_ckpt/load.tcl

read_db $build_dir/eco.odb
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_parasitic_rc
set block [ord::get_db_block]

# fill every free site, then tie the new cells to the supplies
set fill_cells {}
foreach tag $vt_tags {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Brackets in the names of cells and nets that the flow made, such as the
# port buffers, are escaped by extraction but not by the netlist writer, so
# the parasitics would not fit the netlist. Those names lose them.
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string match {port_*\[*} $name]} {
    $object rename [string map {[ _ ] {}} $name]
  }
}

# The database goes out before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# timing on extracted parasitics, read for each corner; the kit has one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner SS $build_dir/final.spef
read_spef -corner FF $build_dir/final.spef
write_stage_reports final
write_corner_summary final
report_checks -path_delay min -corner FF -group_path_count 20 -fields {slew cap fanout} -digits 1 > $build_dir/reports/final_hold.rpt
report_clock_skew -digits 1 > $build_dir/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.rpt

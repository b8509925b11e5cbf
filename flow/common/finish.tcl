source flow/common/kit.tcl
source flow/$level/place.tcl
source flow/$level/cts.tcl
source flow/$level/route.tcl

read_db build/$level/route.odb
source flow/common/corners.tcl
source flow/common/estimates.tcl
set ::clock_tree_built 1
foreach file [split [string trim $::env(FLOW_SDC)]] {
  read_sdc $file
}
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
set block [ord::get_db_block]

# fill every free site, then tie the new cells to the supplies
filler_placement $fill_cells
check_placement -verbose
global_connect

# The database goes out before extraction, which drops the router's patches.
write_db build/$level/final.odb
write_def build/$level/final.def
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] build/$level/final.v

# timing on extracted parasitics; the kit has one rule set for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef build/$level/final.spef
read_spef -corner slow build/$level/final.spef
read_spef -corner fast build/$level/final.spef
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/$level/reports/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/$level/reports/final_hold.rpt
report_clock_skew -digits 1 > build/$level/reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/$level/reports/final_electrical.rpt
set stage final
source flow/common/report.tcl
source flow/common/report_corners.tcl

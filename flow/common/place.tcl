source flow/common/kit.tcl
source flow/$level/place.tcl

read_db build/$level/floorplan.odb
source flow/common/libraries.tcl
source flow/common/estimates.tcl
foreach file [split [string trim $::env(FLOW_SDC)]] {
  read_sdc $file
}
# Scan controls are left free here, so that repair buffers their nets and times
# the shift paths as well. Sign-off holds them in each mode by case analysis.
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
file mkdir build/$level/reports

# cells first, then pins by their cells, then timing-driven placement
global_placement -skip_io -density $place_density
source flow/$level/pins.tcl
global_placement -timing_driven -density $place_density

# chains in placement order, then the scan pins move to their chain ends
source scripts/scan/stitch.tcl
source flow/$level/pins.tcl
detailed_placement

# repair at the slow corner
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# supply pins of the buffers that placement and repair added
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > build/$level/reports/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/$level/reports/place_electrical.rpt
check_setup -verbose > build/$level/reports/place_constraints.rpt
set stage place
source flow/common/report.tcl

write_db build/$level/place.odb

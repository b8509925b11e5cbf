source flow/common/kit.tcl
source flow/$level/floorplan.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt $library_vts {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
  read_lef $kit/lef/$macro.lef
}
foreach file $block_lefs {
  read_lef $file
}
read_verilog build/$level/synth/$level.v
source flow/common/libraries.tcl
link_design $level
source flow/common/estimates.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size from the utilization target
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_height [expr {ceil($core_height / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
puts [format "floorplan: cells %.0f um2 (x%.2f), macros %.0f um2, core %.3f x %.3f um" \
  $cell_area $cell_growth $macro_area $core_width $core_height]
# one free row below and above the core keeps its edge rails inside the die
set core_low $row_height
set core_high [expr {$core_low + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $core_width [expr {$core_high + $row_height}]] \
  -core_area [list 0 $core_low $core_width $core_high]
source $kit/openRoad/make_tracks.tcl

source flow/$level/macros.tcl
source flow/$level/pins.tcl

tapcell -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/$level/pdn.tcl
pdngen

source scripts/scan/swap.tcl
global_connect

file mkdir build/$level/reports
set stage floorplan
source flow/common/report.tcl
write_db build/$level/floorplan.odb

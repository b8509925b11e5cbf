source flow/shiso_ckpt/load.tcl
source flow/shiso_ckpt/drt.tcl
source flow/shiso_ckpt_eco/patch.tcl

set start_db $::env(ECO_START)
set eco_start [clock seconds]
file mkdir $build_dir/reports

# The start is extracted in a session of its own, because extraction
# rewrites every wire of the database it runs on.
set script [open $build_dir/eco_extract.tcl w]
puts $script "read_db $start_db"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules"
puts $script "write_spef $build_dir/eco_start.spef"
puts $script "write_verilog $build_dir/eco_start.v"
close $script
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $build_dir/eco_extract.tcl >@ stdout 2>@ stderr

read_db $start_db
read_repair_corners
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_parasitic_rc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* HB*}
read_spef -corner SS $build_dir/eco_start.spef
read_spef -corner FF $build_dir/eco_start.spef
write_corner_summary eco_start
set block [ord::get_db_block]

# the start as it stands, to tell what the patch and repair change
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [patch_net_pins $net]
  }
}

eco_global_route_start
write_corner_summary eco_incremental

# netlist patch, placed beside its drivers and loads; the old cells are locked
exec $::env(PYTHON_EXE) flow/shiso_ckpt_eco/patch_gates.py $build_dir/eco_start.v $::env(ECO_SYNTH_LOG) \
  $build_dir/eco_gates.txt $build_dir/reports/eco_patch.rpt >@ stdout 2>@ stderr
apply_ring_overwrite_patch $build_dir/eco_gates.txt

# A new cell that abuts an old one changes the old one's pin access, and the
# router then stopped on a pin it could no longer reach (DRT-1231 on
# record_count[90]/D, a net that the patch did not touch). New cells keep a
# site clear on both sides.
proc pad_new_cells {placed_before} {
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $placed_before [$inst getName]]} {
      lappend new $inst
    }
  }
  set_placement_padding -instances [get_cells [name_patterns $new]] -left 1 -right 1
}
pad_new_cells $placed_before
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose

# scan and clock of the new flops
stitch_new_flops $::env(ECO_CHAINS_IN) $build_dir/reports/scan_chains.rpt

# Repair may act on the new cells and on the nets whose pins changed, and on
# nothing else.
set changed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [patch_net_pins $net])} {
    dict set changed_nets $name $net
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $placed_before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
# the new nets have no parasitics until they are routed
write_corner_summary eco_patched
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_patched_setup.rpt
repair_design -max_wire_length 1000 -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 6
write_corner_summary eco_repaired
pad_new_cells $placed_before
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "eco: $name was moved or changed"
  }
}

# nets to route: those of new cells and those whose pins changed
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [patch_net_pins $net])} {
    dict set changed_nets $name $net
  }
}
set route_nets $changed_nets
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $route_nets] changed nets to route"

foreach net [dict values $route_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose
global_connect
write_db $build_dir/eco_placed.odb
set file [open $build_dir/eco_route_nets.txt w]
puts $file [join [lsort [dict keys $route_nets]] \n]
close $file
set file [open $build_dir/eco_new_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    puts $file [$inst getName]
  }
}
close $file

# Detailed routing of the listed nets with the wires near them held
# (route_held.py), then the routed database is extracted and timed in a
# session of its own (route.tcl).
file delete $build_dir/eco.odb
route_held $build_dir/eco_placed.odb $build_dir/eco_route_nets.txt $build_dir/eco_routed.odb
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/shiso_ckpt_eco/route.tcl >@ stdout 2>@ stderr
# the last round: slew on the tapped nets (fix.tcl)
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/shiso_ckpt_eco/fix.tcl >@ stdout 2>@ stderr
if {![file exists $build_dir/eco.odb]} {
  error "eco: the last round wrote no $build_dir/eco.odb"
}
puts [format "eco: stage took %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]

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

# the global router's settings of the route stage
set_routing_layers -signal M2-M8 -clock $clock_layers
foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.1 M8 1.0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
write_corner_summary eco_incremental

# netlist patch, placed beside its drivers and loads; the old cells are locked
apply_ring_overwrite_patch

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
# The router twice stopped in its third iteration on record_count[90]/D
# (DRT-1231, no access point), a flop whose output the patch taps: a cell
# whose pins are rerouted loses the access points that its other pins' old
# wires end on. The data and scan inputs of such old cells are routed again
# too; clock and scan enable nets keep their wires.
set touched_cells [dict create]
foreach net [dict values $changed_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $placed_before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      dict set touched_cells [$inst getName] $inst
    }
  }
}
set scan_enable [input_net scan_en]
foreach inst [dict values $touched_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || $net eq $scan_enable || [$net getSigType] eq "CLOCK"
        || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE}} {
      continue
    }
    dict set changed_nets [$net getName] $net
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $placed_before [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, [dict size $changed_nets] nets to route"

set route_start [clock seconds]
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_congestion.rpt -verbose
global_connect
write_db $build_dir/eco_placed.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
route_clean eco
puts [format "eco: routing took %.1f min" [expr {([clock seconds] - $route_start) / 60.0}]]

set unrouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [patch_net_pins $net]] > 1} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted changed nets have no wires after detailed route"
}
write_db $build_dir/eco.odb

# timing as routed
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_spef -corner SS $build_dir/eco_after.spef
read_spef -corner FF $build_dir/eco_after.spef
write_corner_summary eco_after
report_checks -path_delay max -corner SS -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_after_worst.rpt
report_checks -path_delay max -corner SS -through [get_nets eco_*] -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_after_setup.rpt
report_checks -path_delay min -corner FF -through [get_nets eco_*] -group_path_count 10 -fields {slew cap fanout} -digits 1 > $build_dir/reports/eco_after_hold.rpt
puts [format "eco: stage took %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]

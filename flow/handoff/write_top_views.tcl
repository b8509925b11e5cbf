source flow/shiso_ckpt/settings.tcl

set corner $::env(VIEW_CORNER)
set out $::env(HANDOFF_DIR)/$design
file mkdir $out

read_db $::env(HANDOFF_SOURCE)
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $lib_dir/$table_cell.lib
read_liberty $::env(HANDOFF_DIR)/$lane_cell/${lane_cell}_$corner.lib

# no driving cells, as in the lane's views
set ::ckpt_timing_views 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]

# The kit has one extraction rule set, so the slow session extracts once and
# the same parasitics go out under every corner name.
if {$::env(VIEW_LEF)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/${design}_SS.spef
  foreach other {TT FF} {
    file copy -force $out/${design}_SS.spef $out/${design}_$other.spef
  }
  write_abstract_lef -bloat_occupied_layers $out/$design.lef.part

  # The abstract lists every supply wire as pin, down to the M1 rails. The
  # chip feeds the block from its bumps on the M9 straps alone, so the other
  # layers leave the supply pins and stay under the obstructions.
  set part [open $out/$design.lef.part]
  set file [open $out/$design.lef w]
  set supply 0
  set keep 1
  while {[gets $part line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set net [[ord::get_db_block] findNet $pin]
      set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
    } elseif {[regexp {^  (END|OBS)} $line]} {
      set supply 0
    }
    if {$supply && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set keep [expr {$layer eq "M9"}]
    } elseif {![regexp {^\s+RECT} $line]} {
      set keep 1
    }
    if {$keep || !$supply} {
      puts $file $line
    }
  }
  close $part
  close $file
  file delete $out/$design.lef.part
}
read_spef $out/${design}_$corner.spef

# The chip's clock buffers are taken to give the clock ports the slew that
# the top's tap buffers give the lanes.
set_input_transition [dict get {SS 30 TT 22 FF 17} $corner] [get_ports {core_clk hclk tck}]
source flow/abstract/view_arcs.tcl
set_input_transition 0 [data_inputs]

# write_timing_model must come before any timing query of the session
set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# checks by input slew, and the top's own derates
set_load 0 [all_outputs]
puts "views: [apply_view_arc_changes $view [view_arc_changes]] arcs redone"
puts "views: $design $corner"

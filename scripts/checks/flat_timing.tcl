source flow/shiso_ckpt/settings.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set report_dir $::env(FLAT_REPORT_DIR)
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_LANE_SPEF) $::env(FLAT_SDC)]
foreach path $inputs {
  if {![file exists $path]} {
    puts "FLAT ERROR missing input $path"
    exit 1
  }
}
file mkdir $report_dir

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $design

# every lane copy must be linked to the lane's netlist, not left a black box
set lanes {}
foreach inst [get_cells -filter "ref_name == $lane_cell" *] {
  if {[get_property $inst is_hierarchical] != 1} {
    puts "FLAT ERROR [get_full_name $inst] is not linked to the lane netlist"
    exit 1
  }
  lappend lanes [get_full_name $inst]
}
if {[llength $lanes] != 4} {
  puts "FLAT ERROR [llength $lanes] lane copies found"
  exit 1
}

read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
# the lanes' own memories have a typical view only, as the lane's constraints say
set lane_memories [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $lane_memories
set_timing_derate -late -cell_delay 1.10 $lane_memories

set tag ${mode}_$corner
report_parasitic_annotation -report_unannotated > $report_dir/${tag}_annotation.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/${tag}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/${tag}_hold.rpt
check_setup -verbose -unconstrained_endpoints > $report_dir/${tag}_constraints.rpt

# clock arrival at every register and latch of both levels, memories aside,
# for the skew within each clock domain across the hierarchy
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[llength [get_property $clock sources]] == 0} {
    continue
  }
  set count 0
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    if {[regexp {^fake} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      puts "FLAT ERROR no arrival at [get_full_name $pin]"
      exit 1
    }
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$count > 0} {
    puts [format "FLAT SKEW %s %s %s %d %.2f %.2f %s %s" $mode $corner $clock_name $count \
      [lindex $earliest 0] [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
  }
}

puts [format "FLAT RESULT %s %s %.2f %.2f %.2f %.2f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]

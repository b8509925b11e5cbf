source /opt/signoff/sdc.tcl

# clock
if {$ckpt_mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
} else {
  create_clock -name core_clk -period 941.18 [get_ports core_clk]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only
set memories [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port groups
set west_inputs [get_ports {west_valid[*] west_addr[*] west_data[*] west_cycle_end}]
set east_outputs [get_ports {east_valid[*] east_addr[*] east_data[*]}]
set north_inputs [get_ports {core_rst_n seq_* bist_mode bist_write bist_read bist_addr[*] bist_data bist_clear}]
set north_outputs [get_ports {rec_* bist_fail[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# drivers and loads
set static_inputs [get_ports {scan_en test_mode}]
# Timing views are written without drivers, because write_timing_model
# would add a driver's delay to every arc. Their checks are tables over the
# input slew instead.
if {![info exists ::ckpt_timing_views] || !$::ckpt_timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $west_inputs $north_inputs $scan_inputs $static_inputs]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 5 [concat $west_inputs $east_outputs]
set_load 10 [concat $north_inputs $north_outputs $scan_inputs $scan_outputs $static_inputs [get_ports core_clk]]

# test controls
switch $ckpt_mode {
  shift {
    # scan shift: chains selected, test mode on
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # at-speed capture: functional paths with test mode on
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  default {
    # functional use: scan and test mode held off
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
}

# west and east streams
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 475 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 570 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# north ports, registered in the top as well
set_input_delay {*}$core -max 550 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 550 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# scan chains
if {$ckpt_mode eq "shift"} {
  set scan_input_budget 4100
  set scan_output_budget 4100
} else {
  # idle outside shift: inputs take the west budget, and outputs 100 ps
  # because the lockup latch ahead of each output opens on the falling edge
  set scan_input_budget 475
  set scan_output_budget 100
}
set_input_delay {*}$core -max $scan_input_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_output_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

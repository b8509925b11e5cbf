source /opt/signoff/sdc.tcl

# clocks
if {$ckpt_mode eq "shift"} {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name hclk -period 10000 [get_ports hclk]
} else {
  create_clock -name core_clk -period 941.18 [get_ports core_clk]
  create_clock -name hclk -period 2500 [get_ports hclk]
}
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the cycle table macros have a typical view only
set memories [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# port groups
set clock_inputs [get_ports {core_clk hclk tck}]
set west_inputs [get_ports {west_valid[*] west_addr[*] west_data[*] west_cycle_end}]
set east_outputs [get_ports {east_valid[*] east_addr[*] east_data[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] hresetn}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]
set tap_inputs [get_ports {tms tdi trst_n}]
set tap_outputs [get_ports tdo]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set static_inputs [get_ports {scan_en test_mode}]
set reset_input [get_ports core_rst_n]

# drivers and loads
# Hand-off views are written without drivers, because write_timing_model
# would add a driver's delay to every arc. Their checks are tables over the
# input slew instead.
if {![info exists ::ckpt_timing_views] || !$::ckpt_timing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [concat $west_inputs $ahb_inputs $tap_inputs $scan_inputs $static_inputs $reset_input]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_inputs
}
set_load 5 [concat $west_inputs $east_outputs $ahb_inputs $ahb_outputs]
set_load 10 [concat $clock_inputs $tap_inputs $tap_outputs $scan_inputs $scan_outputs $static_inputs $reset_input]

# test controls
switch $ckpt_mode {
  shift {
    # scan shift: chains selected, test mode on
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    # the tester holds the core reset released while it shifts
    set_case_analysis 1 $reset_input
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
set_input_delay {*}$core -max 375 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 470 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# register port
set host [at_mean_arrival hclk]
set_input_delay {*}$host -max 1250 $ahb_inputs
set_input_delay {*}$host -min 0 $ahb_inputs
set_output_delay {*}$host -max 1250 $ahb_outputs
set_output_delay {*}$host -min 0 $ahb_outputs

# test access port, tdo launched and budgeted on the falling edge
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 10000 $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -clock_fall -max 10000 $tap_outputs
set_output_delay {*}$tap -clock_fall -min 0 $tap_outputs

# scan chains
if {$ckpt_mode eq "shift"} {
  set scan_input_budget 4000
  set scan_output_budget 4000
} else {
  # idle outside shift: inputs take the west budget, and outputs 100 ps
  # because the lockup latch ahead of each output opens on the falling edge
  set scan_input_budget 375
  set scan_output_budget 100
}
set_input_delay {*}$core -max $scan_input_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

# lane chain ends into the top's appended flops, and top scan inputs into the lanes
# Outside shift scan_en is held at 0, so the SI pins at the end of these paths
# are never selected. The lockup latch at each lane chain end would leave only
# half a cycle, and the lower lanes' scan inputs cross the whole block. Setup
# is not timed there; hold stays, and shift times both at 10 ns.
# make proofs shows that SI never reaches a scan flop's state with scan_en low.
if {$ckpt_mode ne "shift"} {
  set_false_path -setup -through [get_pins {u_lane*/scan_out[*]}]
  set_false_path -setup -through [get_pins {u_lane*/scan_in[*]}]
}
set_output_delay {*}$core -max $scan_output_budget $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# core reset
if {$ckpt_mode eq "capture"} {
  # test mode hands the pin to the reset register, so the tester's reset is a core input like the west stream
  set_input_delay {*}$core -max 375 $reset_input
  set_input_delay {*}$core -min 0 $reset_input
} elseif {$ckpt_mode ne "shift"} {
  # the reset asserts asynchronously and is released through the synchronizer, so it keeps only a bound
  set_max_delay -ignore_clock_latency -from $reset_input 941.18
  set_false_path -hold -from $reset_input
}

# register handshake
# four-phase, through two-flop synchronizers, with the data held until the acknowledge, so a bound of one core period and no hold check
if {$ckpt_mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk] 941.18
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk] 941.18
  set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

  # A top chain crosses between the two clocks through lockup latches, and
  # starts on hclk flops. Outside shift SI is never selected, so scan paths
  # between the clocks keep a bound of one hclk period in place of the
  # handshake's; make proofs shows that SI never reaches the state then.
  set core_scan [get_pins -quiet -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == SI"]
  set host_scan [get_pins -quiet -of_objects [all_registers -clock hclk -edge_triggered] -filter "name == SI"]
  if {[llength $core_scan] && [llength $host_scan]} {
    set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $core_scan 2500
    set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $host_scan 2500
  }
} else {
  # In shift the tester pulses core_clk and hclk in phase from one source,
  # and top chains cross between them through lockup latches, so scan paths
  # between the two clocks are timed as one clock, setup and hold. The
  # handshake's paths end on the registers' functional D pins, which carry no
  # data while scan_en selects SI, and keep the functional bound and hold cut.
  set core_data [get_pins -of_objects [all_registers -clock core_clk -edge_triggered] -filter "name == D"]
  set host_data [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "name == D"]
  set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $core_data 941.18
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $host_data 941.18
  set_false_path -hold -from [get_clocks hclk] -to $core_data
  set_false_path -hold -from [get_clocks core_clk] -to $host_data
}

# bist handshake with the test access port
# the same four-phase scheme as the register handshake
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk] 941.18
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck] 941.18
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# reset ports into core synchronizers
# trst_n and hresetn reach core_clk only through synchronizers, so their bound is
# the port's own budget plus one core period; the clock-to-clock bound would
# count the port budget against a single core period
set_max_delay -ignore_clock_latency -from [get_ports trst_n] -to [get_clocks core_clk] [expr {10000 + 941.18}]
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk] [expr {1250 + 941.18}]

# The lane view's clock pin and the load that the top's tap buffer sees there.
#
# A Liberty pin holds one capacitance, and write_timing_model gives the clock
# pin the whole of the lane's clock input net. The top's tap buffer drives
# that net through the lane's clock wire, whose resistance shields part of
# it, so in flat timing the buffer's delay is that of a smaller, effective
# load (Ceff), and against the lumped pin the top clocked the lanes late
# (flat-7: about 3.9 ps at SS behind the north pins; a probe on u_lane0 read
# the tap buffer's output 3.4 ps later against the view than flat, at its
# 12.76 fF lumped load against a Ceff of 7.07 fF). The pin gets the effective
# load instead, as OpenSTA's own delay calculator finds it for the tap buffer
# driving the lane's clock net: a harness of the tap buffer and the lane's
# netlist with its parasitics, timed by sta at the tap buffers' slew, and the
# effective capacitance of the buffer's rising arc read from report_dcalc.
# The registers behind the pin stay timed from the ideal edge at the tap
# buffers' slew, as the view's arcs are written: a trial that folded the
# registers' arrival into the load (view-trial-3) over-corrected by 1.7 ps.

# Writes the harness into dir and returns the effective capacitance in fF.
proc clock_pin_ceff {dir corner libs clock buffer slew spef} {
  global lane_cell
  file mkdir $dir
  write_verilog $dir/$lane_cell.v
  set file [open $dir/harness.v w]
  puts $file "module ${lane_cell}_clock_harness (clock);"
  puts $file "  input clock;"
  puts $file "  wire tap;"
  puts $file "  $buffer u_tap (.A(clock), .Y(tap));"
  puts $file "  $lane_cell u_lane (.$clock\(tap\));"
  puts $file "endmodule"
  close $file
  # The top's part of the clock net, from the tap buffer to the lane pin, as
  # a short wire: OpenSTA joins the lane's network to the top's at the pin,
  # and with no network on the top's net it gives the buffer pin loads only.
  # (the header is the lane's, up to its name map, with the harness's name)
  set file [open $spef]
  set header {}
  while {[gets $file line] >= 0 && [string trim $line] ne "*NAME_MAP"} {
    lappend header [regsub {^\*DESIGN .*} $line "*DESIGN \"${lane_cell}_clock_harness\""]
  }
  close $file
  set file [open $dir/harness.spef w]
  puts $file [join $header \n]
  puts $file "*D_NET tap 0\n*CONN\n*I u_tap:Y O\n*I u_lane:$clock I"
  puts $file "*CAP\n1 u_tap:Y 0\n*RES\n1 u_tap:Y u_lane:$clock 0.001\n*END"
  close $file
  set file [open $dir/harness.tcl w]
  foreach lib $libs {
    puts $file [list read_liberty $lib]
  }
  puts $file [list read_verilog $dir/$lane_cell.v]
  puts $file [list read_verilog $dir/harness.v]
  puts $file [list link_design ${lane_cell}_clock_harness]
  puts $file [list read_spef $dir/harness.spef]
  puts $file [list read_spef -path u_lane $spef]
  puts $file "create_clock -name clock -period 1000 \[get_ports clock\]"
  puts $file "set_propagated_clock \[all_clocks\]"
  puts $file "set_input_transition $slew \[get_ports clock\]"
  puts $file "report_dcalc -from \[get_pins u_tap/A\] -to \[get_pins u_tap/Y\] -digits 4"
  close $file
  set log $dir/harness.log
  if {[catch {exec sta -no_init -no_splash -exit -threads 1 $dir/harness.tcl > $log 2>@1} message]} {
    error "clock_pin_ceff: sta failed ($message), see $log"
  }
  set file [open $log]
  set text [read $file]
  close $file
  # a Pi model is written only where the net has parasitics
  if {![regexp {A \^ -> Y \^\s+Pi model C2=\S+ Rpi=\S+ C1=\S+, Ceff=([0-9.eE+-]+)} $text -> ceff]} {
    error "clock_pin_ceff: no effective capacitance for the rising arc of u_tap in $log"
  }
  return $ceff
}

# Sets the view's clock pin capacitance; returns {lumped effective}.
proc apply_view_clock_load {view clock load} {
  set file [open $view]
  set text [read -nonewline $file]
  close $file
  set pattern [format {(\n\s*pin\("%s"\) \{[^\{]*capacitance : )([0-9.eE+-]+)(;)} $clock]
  if {![regexp $pattern $text -> head lumped tail]} {
    error "apply_view_clock_load: no capacitance on pin $clock in $view"
  }
  if {$load <= 0.0 || $load > $lumped} {
    error "apply_view_clock_load: effective load $load fF outside 0 to the lumped $lumped fF"
  }
  regsub $pattern $text "\\1[format %.4f $load]\\3" text
  set file [open $view w]
  puts $file $text
  close $file
  return [list $lumped $load]
}

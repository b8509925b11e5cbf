# Trial (view-trial-3, runs/flat_timing_view_error.rst): a copy of a lane
# view whose clock pin holds the effective capacitance that the top's tap
# buffer drives through the lane's clock wire, in place of the whole net's.
# Not part of the flow: the trial calibrated the load on the registers'
# mean arrival, which folds the lane's clock wire into it, and
# over-corrected (the record gives the figures). From 212d144 the flow's
# views take the effective capacitance from OpenSTA's delay calculator
# instead (flow/abstract/view_clock.tcl, view-trial-5).
#
#   env VIEW_SOURCE=build/ckpt_lane/final.odb VIEW_CORNER=SS \
#     VIEW_SPEF=build/abstract/ckpt_lane_SS.spef VIEW_IN=build/abstract/ckpt_lane_SS.lib \
#     VIEW_OUT=build/trial/ckpt_lane_SS.lib openroad -no_init -exit scripts/trials/view_clock_load.tcl
#
# The session is that of flow/abstract/write_views.tcl for a routed lane,
# without its derates, which view_arc_changes leaves off there too.

source flow/shiso_ckpt/settings.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(VIEW_SOURCE)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  read_liberty $lib_dir/$macro.lib
}
set ::ckpt_timing_views 1
read_sdc constraints/ckpt_lane/func.sdc
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate

# The view's clock pin is one capacitance, the whole of the lane's clock input
# net, so the top's tap buffer drives it as a lumped load. Through the lane's
# clock wire, whose resistance shields part of it, the same buffer drives an
# effective capacitance that is smaller, and the lane's registers are clocked
# earlier than behind the view. The pin gets that effective capacitance: the
# load at which the tap buffer's own delay table, over its delay at no load,
# gives the rise in the lane's mean register arrival that the session
# measures from an ideal edge at the pin (the view's arcs are timed from one,
# at the tap buffers' slew) to the tap buffer driving the pin through the
# lane's parasitics. It comes from the lane's timing alone, with the tap
# buffer that the top places at each lane pin, and is never below zero.

# {index_1 index_2 values} of a cell's first table of that name, from the
# Liberty files that hold the cell
proc liberty_table {files cell table} {
  foreach file $files {
    set channel [open $file rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $file]} {
      set text [zlib gunzip $text]
    }
    set start [string first "cell ($cell)" $text]
    if {$start < 0} {
      continue
    }
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set pattern [format {%s \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);} $table]
    if {![regexp $pattern $body -> index_1 index_2 values]} {
      error "liberty_table: no $table table in $cell of $file"
    }
    set rows {}
    foreach {-> row} [regexp -all -inline {"([^"]*)"} $values] {
      lappend rows [lmap value [split $row ,] {string trim $value}]
    }
    return [list [lmap value [split $index_1 ,] {string trim $value}] \
      [lmap value [split $index_2 ,] {string trim $value}] $rows]
  }
  error "liberty_table: $cell is in none of $files"
}

# linear interpolation in a sorted index, extrapolated from the end segments
proc table_segment {index value} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $value > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set low [lindex $index $i]
  set high [lindex $index [expr {$i + 1}]]
  return [list $i [expr {double($value - $low) / ($high - $low)}]]
}

proc table_value {table slew load} {
  lassign $table slews loads rows
  lassign [table_segment $slews $slew] i u
  lassign [table_segment $loads $load] j v
  set value 0.0
  foreach di {0 1} wi [list [expr {1 - $u}] $u] {
    foreach dj {0 1} wj [list [expr {1 - $v}] $v] {
      set value [expr {$value + $wi * $wj * [lindex $rows [expr {$i + $di}] [expr {$j + $dj}]]}]
    }
  }
  return $value
}

# The load at which the buffer's rising delay exceeds its delay at no load
# by the given time, found by bisection on the table.
proc table_load_for_delay {table slew delay} {
  set base [table_value $table $slew 0.0]
  set low 0.0
  set high [lindex $table 1 end]
  if {$delay <= 0.0} {
    return 0.0
  }
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2.0}]
    if {[table_value $table $slew $middle] - $base < $delay} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [expr {($low + $high) / 2.0}]
}

# Measures the clock pin's effective capacitance for the buffer and the input
# slew and writes it into the view; returns {ideal driven capacitance before}.
# Ends the session's timing with the buffer as the clock port's driving cell.
proc apply_view_clock_load {view libs clock buffer slew} {
  set port [get_ports $clock]
  set_load 0 $port
  set_input_transition $slew $port
  set ideal [mean_clock_arrival $clock]
  set_driving_cell -lib_cell $buffer -pin Y -input_transition_rise $slew -input_transition_fall $slew $port
  set driven [mean_clock_arrival $clock]
  set table [liberty_table $libs $buffer cell_rise]
  set load [table_load_for_delay $table $slew [expr {$driven - $ideal}]]

  set file [open $view]
  set text [read -nonewline $file]
  close $file
  set pattern [format {(\n\s*pin\("%s"\) \{[^\{]*capacitance : )([0-9.eE+-]+)(;)} $clock]
  if {![regexp $pattern $text -> head before tail]} {
    error "apply_view_clock_load: no capacitance on pin $clock in $view"
  }
  regsub $pattern $text "\\1[format %.4f $load]\\3" text
  set file [open $view w]
  puts $file $text
  close $file
  return [list $ideal $driven $load $before]
}

file mkdir [file dirname $::env(VIEW_OUT)]
file copy -force $::env(VIEW_IN) $::env(VIEW_OUT)
set clock_slew [dict get {SS 30 TT 22 FF 17} $corner]
lassign [apply_view_clock_load $::env(VIEW_OUT) [corner_libs $corner] core_clk $lane_tap_buffer $clock_slew] ideal driven load lumped
puts [format "view_clock_load: core_clk %.2f fF in place of %.2f fF; %s adds %.2f ps to the mean register arrival through the lane's parasitics" \
  $load $lumped $lane_tap_buffer [expr {$driven - $ideal}]]

# write_timing_model sets the derates aside and writes each check as one
# value, at the slew that the session gives the input. Its arcs are redone
# here from the same session: each check becomes a table over the input's
# slew, from the setup and hold slack through the input with the derates on,
# and each clocked output moves by what the derates change in its latest and
# earliest arrival. A clocked output has one arc, which would also time hold
# at its latest arrival, so the arc is kept under the view's mode "late" and
# a copy under "early" gets the earliest arrival. A parent derates the view's
# delay arcs as any cell's, and not its checks, so the clocked outputs are
# written divided by the parent's factors, the 5% of both levels.

set view_slews {5 10 20 40 80 160 320}
set view_parent_derates {late 1.05 early 0.95}

proc data_inputs {} {
  return [all_inputs -no_clocks]
}

# {pin {rise {max slack min slack} fall ...}} in ps, slack through each
# input and arrival at each output
proc boundary_times {} {
  sta::worst_slack_cmd max
  set times {}
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      foreach side {max min} {
        dict set times [get_name $port] $rf $side [get_property $port slack_${side}_$rf]
      }
    }
  }
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {max min} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
        set arrival INF
        if {$path ne "NULL"} {
          set arrival [expr {[$path arrival] * 1e12}]
        }
        dict set times [get_name $port] $rf $side $arrival
      }
    }
  }
  return $times
}

proc finite {args} {
  foreach value $args {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return 0
    }
  }
  return 1
}

# The session must be as the view was written, with the derates set. It is
# left without derates. Returns {pin {arc type {rise values fall values}}}:
# check values by slew for inputs, one shift for outputs.
proc view_arc_changes {} {
  set inputs [data_inputs]
  set derated {}
  foreach slew $::view_slews {
    set_input_transition $slew $inputs
    dict set derated $slew [boundary_times]
  }
  set_input_transition 0 $inputs
  unset_timing_derate
  set plain [boundary_times]

  set changes {}
  dict for {pin sides} $plain {
    set input [expr {[get_property [get_ports $pin] direction] eq "input"}]
    foreach rf {rise fall} {
      set plain_max [dict get $sides $rf max]
      set plain_min [dict get $sides $rf min]
      if {$input} {
        foreach {types side plain_slack} [list {setup_rising setup_falling} max $plain_max {hold_rising hold_falling} min $plain_min] {
          set moves {}
          foreach slew $::view_slews {
            set slack [dict get $derated $slew $pin $rf $side]
            if {![finite $slack $plain_slack]} {
              set moves {}
              break
            }
            lappend moves [expr {$plain_slack - $slack}]
          }
          if {$moves ne {}} {
            foreach type $types {
              dict set changes $pin $type $rf $moves
            }
          }
        }
      } else {
        set first [lindex $::view_slews 0]
        set derated_max [dict get $derated $first $pin $rf max]
        set derated_min [dict get $derated $first $pin $rf min]
        if {[finite $derated_max $derated_min $plain_max]} {
          dict set changes $pin late $rf [expr {$derated_max - $plain_max}]
          dict set changes $pin early $rf [expr {$derated_min - $plain_max}]
        }
      }
    }
  }
  return $changes
}

proc shift_values {line shift divisor} {
  regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail
  return $head[join [lmap value [split $values ,] {format %.5f [expr {([string trim $value] + $shift) / $divisor}]}] ,]$tail
}

# Rewrites a view with the changes and returns the number of arcs redone.
proc apply_view_arc_changes {view changes} {
  set file [open $view]
  set lines [split [read -nonewline $file] \n]
  close $file

  set out {}
  set redone 0
  set pin ""
  set in_group 0
  set slews [join [lmap slew $::view_slews {format %.5f $slew}] ", "]
  foreach line $lines {
    if {[regexp {^  cell \(} $line]} {
      lappend out "  lu_table_template(view_slew) {" "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"$slews\");" "  }" $line
      lappend out "    mode_definition(bound) {" "      mode_value(late) {" "      }" "      mode_value(early) {" "      }" "    }"
      continue
    }
    if {[regexp {^\s+pin\("([^"]+)"\) \{$} $line -> name]} {
      set pin $name
    }
    if {!$in_group && [regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
      set in_group 1
      set group [list $line]
      continue
    }
    if {!$in_group} {
      lappend out $line
      continue
    }
    lappend group $line
    if {$line ne "$indent\}"} {
      continue
    }
    set in_group 0

    # a whole timing group
    set type ""
    foreach entry $group {
      regexp {timing_type : (\w+);} $entry -> type
    }
    if {$type in {rising_edge falling_edge}} {
      set versions {late early}
    } else {
      set versions [list $type]
    }
    if {![dict exists $changes $pin [lindex $versions 0]]} {
      lappend out {*}$group
      continue
    }
    foreach version $versions {
      set rf ""
      foreach entry $group {
        if {[regexp {^(\s*)(\w+)\(.*\{$} $entry -> inner table]} {
          set rf ""
          dict for {name edge} {cell_rise rise rise_constraint rise cell_fall fall fall_constraint fall} {
            if {$table eq $name} {
              set rf $edge
            }
          }
          if {$rf ne "" && [string match *_constraint $table] && [dict exists $changes $pin $version $rf]} {
            set entry "$inner$table\(view_slew\) \{"
          }
        }
        if {$rf ne "" && [regexp {^(\s*)values\("([^"]*)"\);$} $entry -> inner values] && [dict exists $changes $pin $version $rf]} {
          set change [dict get $changes $pin $version $rf]
          if {[llength $change] > 1} {
            set entry "${inner}index_1(\"$slews\");"
            lappend out $entry
            set entry "${inner}values(\"[join [lmap move $change {format %.5f [expr {$values + $move}]}] ", "]\");"
          } else {
            set entry [shift_values $entry $change [dict get $::view_parent_derates $version]]
          }
        }
        lappend out $entry
        if {$version in {late early} && [regexp {^(\s*)timing_type : } $entry -> inner]} {
          lappend out "${inner}mode(bound, \"$version\");"
        }
      }
      incr redone
    }
  }

  set file [open $view w]
  puts $file [join $out \n]
  close $file
  return $redone
}

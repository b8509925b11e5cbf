source flow/common/kit.tcl

read_db build/$level/place.odb
source flow/common/libraries.tcl
foreach file [split [string trim $::env(FLOW_SDC)]] {
  read_sdc $file
}
file mkdir build/$level/reports
set failures {}

# unconstrained endpoints, with the mode's case analysis kept
set report build/$level/reports/gate_constraints.rpt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set text [string trim [read $handle]]
close $handle
if {$text ne ""} {
  lappend failures "unconstrained or unclocked: see $report"
}

# macros inside the core, on the grid and apart
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    lappend failures "macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach value [$inst getLocation] {
    if {$value % $grid != 0} {
      lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# every supply pin on a net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

foreach failure [lrange $failures 0 50] {
  puts "GATE FAIL: $failure"
}
if {[llength $failures] > 0} {
  puts "gate: [llength $failures] failures"
  exit 1
}
puts "gate: placed $level is constrained, its macros are legal and every supply pin is connected"

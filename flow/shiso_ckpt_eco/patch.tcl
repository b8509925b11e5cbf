# Netlist patch for the ring overwrite status, the ID revision field and the
# IDCODE version. Every cell is new. Existing cones change only by a gate
# between a register's D pin and its old driver.

proc patch_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# registers by RTL name, without the suffix that synthesis adds and the
# escapes that the database keeps before brackets
proc patch_index_registers {} {
  set ::patch_registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\\[ \[ \\\] \]} [$inst getName]]
    set cut [string first {$} $name]
    if {$cut > 0 && [$inst findITerm QN] ne "NULL"} {
      dict lappend ::patch_registers [string range $name 0 [expr {$cut - 1}]] $inst
    }
  }
}

proc patch_register {name} {
  if {![dict exists $::patch_registers $name] || [llength [dict get $::patch_registers $name]] != 1} {
    error "patch: no single register $name"
  }
  return [lindex [dict get $::patch_registers $name] 0]
}

# The net or the buffered copy of it whose driver lies nearest a place,
# among the copies whose driver has at least 40 ps of setup slack. A tap on
# a wide net such as the core reset then adds no long branch, and none on
# its critical path: the nearest copy of the core reset lay on the path to a
# lane, which then missed setup by 10.6 ps once routed. A copy that an
# earlier gate of the patch taps is taken when its driver lies at most
# 15 um further than the nearest one's, since each tapped net is routed
# again and counts against the change's target on rerouted nets.
set patch_reuse_distance 15000
proc patch_near_copy {net x y} {
  set candidates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] dx dy
        set slack [get_property [get_pins [$iterm getName /]] slack_max]
        if {$slack eq "" || $slack eq "INF"} {
          set slack 1e30
        }
        lappend candidates [list $current [expr {abs($dx - $x) + abs($dy - $y)}] $slack]
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  if {[llength $candidates] == 0} {
    dict set ::patch_tapped [$net getName] 1
    return $net
  }
  set safe {}
  foreach candidate $candidates {
    if {[lindex $candidate 2] >= 40.0} {
      lappend safe $candidate
    }
  }
  if {[llength $safe] > 0} {
    set safe [lsort -real -index 1 $safe]
    set chosen [lindex $safe 0 0]
    set limit [expr {[lindex $safe 0 1] + $::patch_reuse_distance}]
    foreach candidate $safe {
      if {[lindex $candidate 1] <= $limit && [dict exists $::patch_tapped [[lindex $candidate 0] getName]]} {
        set chosen [lindex $candidate 0]
        break
      }
    }
  } else {
    set chosen [lindex [lsort -real -decreasing -index 2 $candidates] 0 0]
  }
  dict set ::patch_tapped [$chosen getName] 1
  return $chosen
}

proc patch_location {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
        incr count
      }
    }
  }
  if {$count == 0} {
    error "patch: no driver to place beside"
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# a net of the gate list: a new one by its name, an old one as written by
# write_verilog, whose escaped names keep their brackets unescaped
proc patch_net {name} {
  set block [ord::get_db_block]
  if {[dict exists $::patch_nets $name]} {
    return [dict get $::patch_nets $name]
  }
  set plain [string trimleft $name \\]
  foreach candidate [list $plain [string map {\[ \\\[ \] \\\]} $plain]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "patch: no net $name"
}

# A new gate eco_NAME driving net eco_NAME_y, placed at its drivers' centre,
# each old input taken from the buffered copy nearest that place. A net may
# not share a cell's name in the netlist that signoff reads. The gates are
# LVT, as the flops and clock buffers are: in RVT the compare missed setup at
# SS by 112 ps once routed.
proc patch_gate {name master pins} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster ${master}_ASAP7_75t_L]
  if {$cell eq "NULL"} {
    error "patch: no master $master"
  }
  set nets {}
  foreach {pin net_name} $pins {
    lappend nets [patch_net $net_name]
  }
  lassign [patch_location $nets] x y
  set inst [odb::dbInst_create $block $cell eco_$name]
  foreach {pin net_name} $pins net $nets {
    if {![dict exists $::patch_nets $net_name]} {
      set net [patch_near_copy $net $x $y]
    }
    [$inst findITerm $pin] connect $net
  }
  set out [odb::dbNet_create $block eco_${name}_y]
  [$inst findITerm Y] connect $out
  dict set ::patch_nets eco_${name}_y $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::patch_cells $inst
  return $out
}

# a new scan flop beside a sibling, with its clock and scan enable
proc patch_flop {name sibling qn_name} {
  set block [ord::get_db_block]
  set model [patch_register $sibling]
  set suffix [string range [$model getName] [string first {$} [$model getName]] end]
  set inst [odb::dbInst_create $block [$model getMaster] [string map {\[ \\\[ \] \\\]} $name]$suffix]
  [$inst findITerm CLK] connect [[$model findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$model findITerm SE] getNet]
  set qn [odb::dbNet_create $block $qn_name]
  [$inst findITerm QN] connect $qn
  dict set ::patch_nets $qn_name $qn
  $inst setLocation {*}[$model getLocation]
  $inst setPlacementStatus PLACED
  lappend ::patch_cells $inst
  lappend ::patch_flops $inst
  dict set ::patch_registers $name [list $inst]
  return $qn
}

# The gate list comes from patch_gates.py, which finds the old nets by their
# function and checks the patched next states by simulation.
proc apply_ring_overwrite_patch {gates_path} {
  set ::patch_cells {}
  set ::patch_flops {}
  set ::patch_nets [dict create]
  set ::patch_tapped [dict create]
  patch_index_registers
  set file [open $gates_path]
  set lines [split [string trim [read $file]] \n]
  close $file
  if {[llength $lines] == 0} {
    error "patch: $gates_path lists no gate"
  }
  foreach line $lines {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      gate {
        patch_gate [lindex $words 1] [lindex $words 2] [lrange $words 3 end]
      }
      at_d {
        set d [[patch_register [lindex $words 1]] findITerm D]
        set out [patch_gate [lindex $words 3] [lindex $words 4] [lrange $words 5 end]]
        $d disconnect
        $d connect $out
      }
      flop {
        patch_flop [lindex $words 1] [lindex $words 2] [lindex $words 3]
      }
      connect_d {
        [[patch_register [lindex $words 1]] findITerm D] connect [patch_net [lindex $words 2]]
      }
      default {
        error "patch: unknown line in $gates_path: $line"
      }
    }
  }
  puts "patch: [llength $::patch_cells] cells, [llength $::patch_flops] of them flops"
}

# the top's flops of a chain in order from its scan input, through hold
# buffers, lockup latches and the lane's part of the chain
proc trace_chain {chain} {
  set net [input_net scan_in\[$chain\]]
  set flops {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend flops $inst
        set next [[$inst findITerm QN] getNet]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin all lane_chain]} {
        set next [[$inst findITerm "scan_out\[$lane_chain\]"] getNet]
      } elseif {[regexp {^(BUF|HB|DLL)} $master] && $pin in {A D}} {
        set next [[$inst findITerm [expr {[string match DLL* $master] ? "Q" : "Y"}]] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  return $flops
}

# each new flop goes between the neighbouring core_clk flops of a top chain
# where it adds the least wire; the chain report gets the new lengths
proc stitch_new_flops {report_in report_out} {
  set core [dict create]
  foreach flop [scan_flops_of core_clk] {
    dict set core [$flop getName] 1
  }
  set file [open $report_in]
  set lines [split [string trim [read $file]] \n]
  close $file
  set chains {}
  foreach line $lines {
    if {[lindex $line 1] eq "top"} {
      lappend chains [lindex $line 0]
    }
  }
  set grown [dict create]

  foreach new $::patch_flops {
    lassign [$new getLocation] nx ny
    set best {}
    foreach chain $chains {
      set flops [trace_chain $chain]
      for {set i 1} {$i < [llength $flops]} {incr i} {
        set before [lindex $flops [expr {$i - 1}]]
        set after [lindex $flops $i]
        if {![dict exists $core [$before getName]] || ![dict exists $core [$after getName]]} {
          continue
        }
        lassign [$before getLocation] bx by
        lassign [$after getLocation] ax ay
        set cost [expr {abs($bx - $nx) + abs($by - $ny) + abs($ax - $nx) + abs($ay - $ny) - abs($ax - $bx) - abs($ay - $by)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $after]
        }
      }
    }
    if {$best eq ""} {
      error "patch: no top chain to take [$new getName]"
    }
    lassign $best cost chain after
    set si [$after findITerm SI]
    set into [$si getNet]
    $si disconnect
    [$new findITerm SI] connect $into
    $si connect [[$new findITerm QN] getNet]
    puts "patch: [$new getName] joins chain $chain ahead of [$after getName], [format %.1f [expr {$cost / 1000.0}]] um more wire"
    dict incr grown $chain
  }

  set file [open $report_out w]
  foreach line $lines {
    lassign $line chain part length lockups
    if {[dict exists $grown $chain]} {
      incr length [dict get $grown $chain]
    }
    puts $file "$chain $part $length $lockups"
  }
  close $file
}

# the global router's settings of the route stage, for the ECO's rounds
proc eco_global_route_start {} {
  set_routing_layers -signal M2-M8 -clock $::clock_layers
  foreach {layer adjustment} {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25 M7 0.1 M8 1.0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Detailed routing of the listed nets in a scratch copy that keeps every
# routed net near them as it is (route_held.py), again with the nets that
# it added to the list (status 3 for held nets at markers, 5 for a pin
# without an access point), with more gcells' nets held where its wires had
# left the held ones (status 3, the list's .region file), or with markers
# between listed nets alone (status 4); from the round after the first one
# that ended its passes on, with the router's later passes, which may move
# held wires. Eight rounds at most.
# The list then names every net whose wire changed.
proc route_held {input nets output} {
  set ::env(ECO_ROUTE_IN) $input
  set ::env(ECO_ROUTE_NETS) $nets
  set ::env(ECO_ROUTE_OUT) $output
  set ::env(ECO_ROUTE_ITERATIONS) 2
  file delete $output $nets.region
  for {set round 0} {$round < 8} {incr round} {
    set failed [catch {exec openroad -python -no_init -no_splash -exit -threads $::env(THREADS) \
      flow/shiso_ckpt_eco/route_held.py >@ stdout 2>@ stderr} message options]
    if {!$failed} {
      break
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] ne "CHILDSTATUS" || [lindex $code end] ni {3 4 5}} {
      error "route_held: round $round failed: $message"
    }
    # After the first round the router also runs its later passes: in a
    # trial, rounds of two passes each released from 57 held nets down to
    # one, while about 40 markers between listed nets stayed. A round that
    # stopped on a pin without an access point (status 5) had not ended its
    # passes and does not count: with all passes from the round after such
    # a stop, the router moved 95 held nets where rounds of two passes had
    # released 68 and it then moved 9 (route-trial-3, route-trial-2).
    if {[lindex $code end] != 5} {
      set ::env(ECO_ROUTE_ITERATIONS) 16
    }
    puts "route_held: round $round ended with status [lindex $code end]; routed again"
  }
  if {![file exists $output]} {
    error "route_held: no $output after $round rounds"
  }
}

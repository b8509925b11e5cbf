proc scan_block {} {
  return [ord::get_db_block]
}

proc db_instances {sta_instances} {
  set insts {}
  foreach inst $sta_instances {
    lappend insts [sta::sta_to_db_inst $inst]
  }
  return $insts
}

# exact names as patterns for string match
proc name_patterns {insts} {
  set patterns {}
  foreach inst $insts {
    lappend patterns [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
  }
  return $patterns
}

# flops fed by this flop's output, through buffers and inverters
proc flops_after {flop} {
  set found {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match DFF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    }
  }
  return $found
}

# A chain must not end on a synchronizer's first stage, nor on a register
# without a reset, whose unknown value would reach the scan output after the
# reset (synthesis names those $_DFF_P_, $_DFF_N_ or $_DFFE_PP_ and the like).
proc chain_end_allowed {flop} {
  set name [$flop getName]
  return [expr {![string match *_sync.stage1* $name] && ![regexp {\$_DFFE?_[NP]+_$} $name]}]
}

# the part's last allowed flop of the last flop's clock domain goes to its
# end; a part with none stays as it is, and the four-state reset check judges it
proc move_sync_end {flops} {
  set domain [dict get $::flop_domain [[lindex $flops end] getName]]
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set flop [lindex $flops $index]
    if {[dict get $::flop_domain [$flop getName]] eq $domain && [chain_end_allowed $flop]} {
      return [concat [lreplace $flops $index $index] [list $flop]]
    }
  }
  puts "scan: no flop of a part of [llength $flops] may end a chain; the part is left as it is"
  return $flops
}

# A synchronizer's first stage may feed nothing but its second stage, and a
# lockup latch follows the last flop of a clock domain inside a part, so no
# first stage stands there: the domain's nearest earlier other flop in the
# part trades places with it.
proc move_sync_before_lockup {flops} {
  set count [llength $flops]
  for {set index 0} {$index < $count - 1} {incr index} {
    set flop [lindex $flops $index]
    set domain [dict get $::flop_domain [$flop getName]]
    set next_domain [dict get $::flop_domain [[lindex $flops [expr {$index + 1}]] getName]]
    if {$next_domain eq $domain || ![string match *_sync.stage1* [$flop getName]]} {
      continue
    }
    set traded 0
    for {set other_index [expr {$index - 1}]} {$other_index >= 0} {incr other_index -1} {
      set other [lindex $flops $other_index]
      if {[dict get $::flop_domain [$other getName]] ne $domain} {
        break
      }
      if {![string match *_sync.stage1* [$other getName]]} {
        set flops [lreplace $flops $other_index $other_index $flop]
        set flops [lreplace $flops $index $index $other]
        puts "scan: [$other getName] ahead of a lockup latch in place of [$flop getName]"
        set traded 1
        break
      }
    }
    if {!$traded} {
      error "scan: [$flop getName] would feed a lockup latch, and no other $domain flop of its part can take its place"
    }
  }
  return $flops
}

# the flops nearest a lane's chain end, each next one nearest the last, taken
# out of the pool; far ones would leave half a cycle for a long wire from the
# lane's lockup latch in the modes that time the scan inputs at speed; the
# last one is the nearest that may end a chain if none before it may
proc nearest_flops {pool_name iterm count} {
  upvar 1 $pool_name pool
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set picked {}
  for {set n 0} {$n < $count} {incr n} {
    set need_end [expr {$n == $count - 1}]
    foreach flop $picked {
      if {[chain_end_allowed $flop]} {
        set need_end 0
      }
    }
    set best -1
    set best_distance 0
    set index -1
    foreach flop $pool {
      incr index
      if {$need_end && ![chain_end_allowed $flop]} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    if {$best < 0} {
      error "scan: no flop left in the pool that may end a chain"
    }
    set flop [lindex $pool $best]
    set pool [lreplace $pool $best $best]
    lappend picked $flop
    lassign [$flop getLocation] x y
  }
  return $picked
}

proc scan_flops_of {domain} {
  set flops {}
  foreach inst [db_instances [all_registers -clock $domain -edge_triggered]] {
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# serpentine order in bands of the row height times four
proc placement_order {insts} {
  set band 1080
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {-$row}] $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {port_name} {
  set bterm [[scan_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  return [$bterm getNet]
}

# the net behind an input port buffer, or the port net itself
proc input_net {port_name} {
  set net [port_net $port_name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# the input pin of the buffer that drives an output port
proc output_sink {port_name} {
  set net [port_net $port_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "scan: $port_name is not driven by a port buffer"
      }
      return [$inst findITerm A]
    }
  }
  error "scan: $port_name has no driver"
}

proc attach {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_net_name {base} {
  set block [scan_block]
  set index 0
  while {[$block findNet ${base}_$index] ne "NULL"} {
    incr index
  }
  return ${base}_$index
}

proc output_net {iterm base} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] [scan_net_name $base]]
    $iterm connect $net
  }
  return $net
}

proc clock_net_of {flop} {
  return [[$flop findITerm CLK] getNet]
}

# a lockup latch holds the launching flop's data for half a cycle of its own clock
proc add_lockup {from_net clock_net near} {
  set block [scan_block]
  set master [[ord::get_db] findMaster $::lockup_cell]
  set name [scan_net_name scan_lockup]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $from_net
  set out [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $out
  $latch setLocation {*}[$near getLocation]
  $latch setPlacementStatus PLACED
  return $out
}

# string flops from a net, inserting a lockup latch where the clock domain changes
proc stitch {head_net head_clock flops scan_enable} {
  set net $head_net
  set clock $head_clock
  set lockups 0
  foreach flop $flops {
    set flop_clock [dict get $::flop_domain [$flop getName]]
    if {$clock ne "" && $flop_clock ne $clock} {
      set net [add_lockup $net [dict get $::domain_clock_net $clock] $flop]
      incr lockups
    }
    attach [$flop findITerm SI] $net
    attach [$flop findITerm SE] $scan_enable
    set net [output_net [$flop findITerm QN] scan_q]
    set clock $flop_clock
  }
  return [list $net $clock $lockups]
}

# top chains: whole chains of about the lane length, the rest after the lane chains
proc scan_stitch {lane_length domains} {
  set block [scan_block]
  set chain_count [llength [get_ports scan_in*]]
  set lanes [lane_instances]
  set lane_chain_count [expr {[llength $lanes] * $::lane_chains}]
  set top_chain_count [expr {$chain_count - $lane_chain_count}]
  if {$top_chain_count < 0} {
    error "scan: $chain_count scan ports for $lane_chain_count lane chains"
  }

  set ::flop_domain {}
  set ::domain_clock_net {}
  set queues {}
  set total 0
  foreach domain $domains {
    set flops [placement_order [scan_flops_of $domain]]
    foreach flop $flops {
      dict set ::flop_domain [$flop getName] $domain
    }
    dict set ::domain_clock_net $domain [clock_net_of [lindex $flops 0]]
    dict set queues $domain $flops
    incr total [llength $flops]
  }

  # even length over every chain, lane chains topped up from the first domain
  set target [expr {double($lane_chain_count * $lane_length + $total) / $chain_count}]
  set appended [expr {int(round($target - $lane_length))}]
  if {$appended < 0} {
    error "scan: $top_chain_count top chains leave the lane chains longer than the mean"
  }
  set first [lindex $domains 0]
  set first_flops [dict get $queues $first]
  if {[llength $first_flops] < $appended * $lane_chain_count} {
    error "scan: too few $first flops to append to the lane chains"
  }

  set scan_enable [input_net scan_en]
  set report {}
  set pool $first_flops
  set chain 0
  foreach lane $lanes {
    for {set j 0} {$j < $::lane_chains} {incr j} {
      set lane_in [$lane findITerm "scan_in\[$j\]"]
      set in_net [input_net "scan_in\[$chain\]"]
      if {[$lane_in getNet] ne $in_net} {
        attach $lane_in $in_net
      }
      set lane_out_pin [$lane findITerm "scan_out\[$j\]"]
      set lane_out [output_net $lane_out_pin scan_lane_out]
      set part [move_sync_end [nearest_flops pool $lane_out_pin $appended]]
      lassign [stitch $lane_out $first $part $scan_enable] tail clock lockups
      attach [output_sink "scan_out\[$chain\]"] $tail
      lappend report [list $chain [$lane getName] [llength $part] $lockups]
      incr chain
    }
  }

  # The other domains' flops lead, so that every top chain ends on a flop of
  # the first domain, whose clock the scan outputs are timed against.
  set rest {}
  foreach domain [lrange $domains 1 end] {
    lappend rest {*}[dict get $queues $domain]
  }
  lappend rest {*}$pool
  set left [llength $rest]
  set start 0
  for {set k 0} {$k < $top_chain_count} {incr k} {
    set size [expr {($left - $start) / ($top_chain_count - $k)}]
    set part [move_sync_before_lockup [move_sync_end [lrange $rest $start [expr {$start + $size - 1}]]]]
    incr start $size
    lassign [stitch [input_net "scan_in\[$chain\]"] "" $part $scan_enable] tail clock lockups
    if {$clock ne $first} {
      error "scan: chain $chain ends on a $clock flop"
    }
    attach [output_sink "scan_out\[$chain\]"] $tail
    lappend report [list $chain top [llength $part] $lockups]
    incr chain
  }
  remove_dead_ties
  return $report
}

# tie cells that drove the scan outputs in the RTL
proc remove_dead_ties {} {
  foreach inst [[scan_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

proc lane_instances {} {
  set lanes {}
  foreach inst [[scan_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::lane_cell} {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend lanes [list $index $inst]
    }
  }
  set ordered {}
  foreach item [lsort -integer -index 0 $lanes] {
    lappend ordered [lindex $item 1]
  }
  return $ordered
}

# sinks of a net with repair buffers looked through
proc net_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend sinks [list pin $iterm]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port $bterm]
      }
    }
  }
  return $sinks
}

# follow a chain from a net: scan flops, lockup latches and lane hops
proc trace_chain {net lane_lengths} {
  set flops 0
  set lockups 0
  set lanes {}
  set seen {}
  while {1} {
    set next {}
    foreach item [net_sinks $net] {
      lassign $item kind sink
      if {$kind eq "port"} {
        lappend next $item
        continue
      }
      set pin [[$sink getMTerm] getName]
      set master [[$sink getInst] getMaster]
      if {$pin eq "SI" || ([string match DLL* [$master getName]] && $pin eq "D") ||
          ([$master getName] eq $::lane_cell && [string match scan_in* $pin])} {
        lappend next $item
      }
    }
    if {[llength $next] != 1} {
      return [list $flops $lockups $lanes ""]
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} {
      return [list $flops $lockups $lanes [$next getName]]
    }
    set inst [$next getInst]
    if {[dict exists $seen [$inst getName]]} {
      return [list $flops $lockups $lanes ""]
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    set pin [[$next getMTerm] getName]
    if {$master eq $::lane_cell} {
      regexp {(\d+)} $pin -> j
      incr flops [lindex $lane_lengths $j]
      lappend lanes [$inst getName]
      set out [$inst findITerm "scan_out\[$j\]"]
    } elseif {$pin eq "SI"} {
      incr flops
      set out [$inst findITerm QN]
    } else {
      incr lockups
      set out [$inst findITerm Q]
    }
    set net [$out getNet]
    if {$net eq "NULL"} {
      return [list $flops $lockups $lanes ""]
    }
  }
}

proc read_lane_lengths {path} {
  set lengths {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\d+)$} $line -> j length]} {
      lappend lengths $length
    }
  }
  close $file
  if {[llength $lengths] != $::lane_chains} {
    error "scan: $path gives [llength $lengths] lane chains"
  }
  return $lengths
}

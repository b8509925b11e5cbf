# Stitch the scan flops into balanced chains in placement order. Flops are
# taken in vertical strips from west to east, up one strip and down the next,
# and the order is cut into equal runs. Each run ends in a lockup latch that
# holds its last bit through the low clock phase ahead of scan_out.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round($scan_strip_width * $dbu)}]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# placement order
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $strip}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  lappend keyed [list $column $y $x $inst]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
set total [llength $ordered]
if {$total < $scan_chains} {
  error "scan stitch: $total scan flops for $scan_chains chains"
}

set clock_net [port_net $block $scan_clock]
set latch_master [$db findMaster $scan_lockup_cell]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry [lrange $ordered $first $last] {
    set inst [lindex $entry 3]
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $block $inst QN]
  }

  # free scan_out from its tie
  set out_net [port_net $block "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set input_net NULL
      if {[$driver findITerm A] ne "NULL"} {
        set input_net [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
      if {$input_net ne "NULL" && [llength [$input_net getITerms]] == 1} {
        set tie [[lindex [$input_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $input_net
        }
      }
    }
  }

  set last_flop [lindex $ordered $last 3]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $previous
  [$latch findITerm Q] connect $out_net
  lassign [$last_flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  lappend lengths [expr {$last - $first + 1}]
}
puts "scan stitch: $total flops in $scan_chains chains of [join $lengths { }] flops, each with a lockup latch"

set kit $::env(KIT)
set kit_lib $::env(KIT_LIB)
set corner $::env(CHECK_CORNER)
set block_libs [split [string trim [expr {[info exists ::env(CHECK_BLOCK_LIBS)] ? $::env(CHECK_BLOCK_LIBS) : ""}]]]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# views of the corner
foreach vt {L R SL} {
  set files [glob -nocomplain $kit_lib/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
  if {[llength $files] == 0} {
    error "physical_figures: no $corner Liberty of flavour $vt"
  }
  foreach file [lsort $files] {
    read_liberty $file
  }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
foreach file $block_libs {
  read_liberty $file
}

foreach file [split [string trim $::env(CHECK_SDC)]] {
  read_sdc $file
}
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "spef $::env(CHECK_SPEF)"
} else {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# cells by flavour, and hold buffers by the repair's instance names or by delay-cell master
set cells 0
set cell_area 0.0
set flavours [dict create L 0 R 0 SL 0 other 0]
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold\d+$} $leaf] || [string match HB* $name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $name
  }
}

# clock arrival at every register clock pin, macros and hardened blocks aside
set clock_items {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  set direct 0
  set source_names {}
  foreach source $sources {
    lappend source_names "\"[get_full_name $source]\""
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set master [[$iterm getInst] getMaster]
          if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            incr direct
          }
        }
      }
    }
  }
  set count 0
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "physical_figures: no arrival at [get_full_name $pin]"
    }
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  if {$count == 0} {
    lappend clock_items "\"$clock_name\": {\"registers\": 0, \"sources\": \[[join $source_names ", "]\]}"
    continue
  }
  lappend clock_items [format {"%s": {"registers": %d, "direct_from_port": %d, "sources": [%s], "earliest_ps": %.2f, "earliest_pin": "%s", "latest_ps": %.2f, "latest_pin": "%s"}} \
    $clock_name $count $direct [join $source_names ", "] \
    [lindex $earliest 0] [string map {\\ \\\\ \" \\\"} [lindex $earliest 1]] \
    [lindex $latest 0] [string map {\\ \\\\ \" \\\"} [lindex $latest 1]]]
}

set masters {}
dict for {name count} $hold_masters {
  lappend masters "\"$name\": $count"
}
set file [open $::env(CHECK_JSON) w]
puts $file "{"
puts $file "  \"level\": \"[$block getName]\","
puts $file "  \"database\": \"$::env(CHECK_DB)\","
puts $file "  \"corner\": \"$corner\","
puts $file "  \"parasitics\": \"$parasitics\","
puts $file "  \"cells\": $cells,"
puts $file [format {  "cell_area_um2": %.3f,} $cell_area]
puts $file "  \"flavours\": {\"L\": [dict get $flavours L], \"R\": [dict get $flavours R], \"SL\": [dict get $flavours SL], \"other\": [dict get $flavours other]},"
puts $file "  \"hold_buffers\": $hold_count,"
puts $file [format {  "hold_buffer_area_um2": %.3f,} $hold_area]
puts $file "  \"hold_masters\": {[join $masters ", "]},"
puts $file "  \"clocks\": {[join $clock_items ", "]}"
puts $file "}"
close $file
puts "physical_figures: [$block getName] $corner written to $::env(CHECK_JSON)"

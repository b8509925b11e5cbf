source flow/common/kit.tcl
source flow/$level/synth.tcl

set out_dir build/$level/synth
if {[info exists ::env(FLOW_OUT)] && $::env(FLOW_OUT) ne ""} {
  set out_dir $::env(FLOW_OUT)
}
file mkdir $out_dir

# cells and macros as black boxes, slow corner
set logic_libraries {}
foreach vt $logic_vts {
  lappend logic_libraries {*}[lsort [glob $kit_lib/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib]]
  lappend logic_libraries {*}[glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib]
}
set flop_library [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_*.lib] 0]
foreach file [lsort -unique [concat $logic_libraries $flop_library]] {
  yosys read_liberty -lib $file
}
foreach macro $macro_cells {
  yosys read_liberty -lib $kit/lib/NLDM/$macro.lib
}
foreach file $block_libs {
  yosys read_liberty -lib $file
}

# elaborate
set parameters {}
foreach setting [split [string trim $::env(FLOW_PARAMS)]] {
  if {$setting ne ""} {
    lappend parameters -G $setting
  }
}
yosys read_slang --top $level {*}$parameters {*}[split [string trim $::env(FLOW_RTL)]]
yosys hierarchy -check -top $level

# generic synthesis
yosys synth -top $level -flatten -run :fine
yosys opt -purge
yosys techmap
yosys opt -fast -purge
yosys synth -top $level -run fine:check -noabc

# keep register names for equivalence
yosys splitnets
yosys rename -wire t:*DFF*
yosys opt_clean -purge

# flops only with a scan twin
set dont_use_flags {}
foreach pattern $dont_use_flops {
  lappend dont_use_flags -dont_use $pattern
}
yosys dfflibmap -liberty $flop_library {*}$dont_use_flags
yosys opt

# logic for the clock period at the slow corner
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
set abc_flags {}
foreach file $logic_libraries {
  lappend abc_flags -liberty $file
}
foreach pattern $dont_use_logic {
  lappend abc_flags -dont_use $pattern
}
yosys abc -D $abc_delay_ps -constr $constraint_file {*}$abc_flags
yosys opt_clean -purge

# ties and assign buffers
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys setundef -zero
yosys splitnets
yosys insbuf -buf {*}$assign_buffer
yosys opt_clean -purge
yosys check -assert

# cell and flop report
set stat_flags {}
foreach file [lsort -unique [concat $logic_libraries $flop_library]] {
  lappend stat_flags -liberty $file
}
foreach macro $macro_cells {
  lappend stat_flags -liberty $kit/lib/NLDM/$macro.lib
}
yosys tee -o $out_dir/cells.rpt stat {*}$stat_flags
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/$level.v

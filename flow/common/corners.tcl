# slow and fast corners for repair after the clock tree
# The macros have only a typical view, which serves both.
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach vt $library_vts {
    # The kit ships two releases of some groups. The earlier is read, as in synthesis.
    set groups {}
    foreach file [lsort [glob $kit_lib/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib]] {
      regexp {asap7sc7p5t_([A-Z]+)_} [file tail $file] -> group
      if {[dict exists $groups $group]} {
        continue
      }
      dict set groups $group $file
      read_liberty -corner $corner $file
    }
    read_liberty -corner $corner [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib]] 0]
  }
  foreach macro $macro_cells {
    read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
  }
  foreach file $block_libs {
    read_liberty -corner $corner [string map [list @CORNER@ $tag] $file]
  }
}

# slow corner views of every flavour and macro
foreach vt $library_vts {
  foreach file [lsort [glob $kit_lib/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib]] {
    read_liberty $file
  }
  read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib] 0]
}
foreach macro $macro_cells {
  read_liberty $kit/lib/NLDM/$macro.lib
}
foreach file $block_libs {
  read_liberty $file
}

# layers: the lane stops at M6, where the top reaches its supply pins from M7
set signal_layers M2-M6
set clock_layers M4-M6

# Global-route capacity taken off the lower layers, where the cells' pins
# and the M2 rails crowd the tracks.
set layer_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.25 M6 0.25}

# Global-route parasitics read slews a little low: a long west input came out
# of detailed routing 18 ps over its limit.
set slew_margin 10

set route_threads 8
# fill in every flavour, since the placer fills a gap with cells of its neighbours' implant
set fill_cells {}
foreach vt $library_vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

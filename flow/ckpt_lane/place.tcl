# global placement
set place_density 0.62

# scan: eight chains, flops taken in 10 um strips
set scan_chains 8
set scan_strip_width 10.0
set scan_clock core_clk
set scan_lockup_cell DLLx1_ASAP7_75t_R

# repair
set setup_margin 0
set test_controls {scan_en test_mode}

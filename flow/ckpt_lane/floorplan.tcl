# outline
set utilization 0.53
set aspect_ratio 2.5
# scan flops and repair buffers, added after this stage
set cell_growth 1.25

# keep-out around macros and tap spacing
set macro_halo 1.0
set tap_distance 25

source flow/shiso_ckpt/load.tcl

read_db $build_dir/global_route.odb
# the global router's spare M8 ends here
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route until clean
source flow/shiso_ckpt/drt.tcl
route_clean route
write_db $build_dir/route.odb

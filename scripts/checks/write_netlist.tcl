read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
puts "write_netlist: [[ord::get_db_block] getName] from $::env(CHECK_DB) to $::env(CHECK_NETLIST)"

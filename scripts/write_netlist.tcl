read_db $::env(FLOW_CHECK_DB)
write_verilog $::env(FLOW_NETLIST)

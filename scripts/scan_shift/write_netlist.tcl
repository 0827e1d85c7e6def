# Netlist of a placed or routed database, written as the final stage writes it
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)

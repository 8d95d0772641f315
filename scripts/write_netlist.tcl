# Netlist of a placed or routed database, for the netlist checks
set_thread_count $::env(THREADS)
read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)

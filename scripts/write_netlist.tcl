# A stage's database as a Verilog netlist
read_db $::env(DB_FILE)
write_verilog $::env(NETLIST_FILE)

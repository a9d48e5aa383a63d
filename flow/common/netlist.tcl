read_db $::env(INPUT_DB)
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $::env(NETLIST_OUT)

read_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACE_NETLIST)

read_db $::env(STAGE_IN)
write_verilog -remove_cells {TAPCELL*} $::env(STAGE_OUT)

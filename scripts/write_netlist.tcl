read_db $::env(LAYOUT_DB)

# Taps, fillers and decaps have no logic and no timing views.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)

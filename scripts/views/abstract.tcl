read_db $::env(VIEW_DB)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# NETLISTS
write_verilog $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)

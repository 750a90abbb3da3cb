set with_fast_corner 1
set clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl
load_stage $build/5_eco.odb
foreach mode $hold_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# EXTRACTED TIMING
signoff_wires $build/6_final.spef
report_stage 6_final

# RESULTS
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

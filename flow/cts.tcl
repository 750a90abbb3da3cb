set with_fast_corner 1
source flow/setup.tcl
load_stage $build/3_place.odb

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, and not with the platform's average.
set_wire_rc -clock -layer M5
set_mode $main_mode
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The port delays count from the mean arrival of the tree, so the constraints are read again.
set clock_tree_built 1
foreach mode $hold_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
write_db $build/4_cts.odb

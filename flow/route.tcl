set with_fast_corner 1
set clock_tree_built 1
source flow/setup.tcl
load_stage $build/4_cts.odb
foreach mode $hold_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_congestion.rpt

# TIMING REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/5_congestion_after_repair.rpt
estimate_parasitics -global_routing
report_stage 5_global_route

# DETAILED ROUTE
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 0

# HOLD ON EXTRACTED WIRES
# Extracted wires are faster than the estimates at the fast corner. Hold is repaired on them and
# the changed nets are routed again.
extract_wires $build/5_route.spef
report_stage 5_route_extracted
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 0
extract_wires $build/5_route.spef
report_stage 5_route
write_db $build/5_route.odb

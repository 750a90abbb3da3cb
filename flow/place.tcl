source flow/setup.tcl
source flow/scan.tcl
load_stage $build/2_floorplan.odb

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def

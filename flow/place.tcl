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

# GRID
# The end straps (flow/config.tcl) join the grid once the cells are placed. The placer prices
# routes with the grid's M5 tracks, and a grid with more straps had it place the cells otherwise
# (98,055 of 113,464 moved, by 4 um on average), which moved the clock tree by more than the
# clock report's margin (runs/grid.rst). The grid is drawn again whole, with them, and its M9
# pins with it: the grid generator draws no strap under a pin that is already there.
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set with_end_straps 1
source flow/pdn.tcl

# RESULTS
estimate_parasitics -placement
report_stage 3_place
write_db $build/3_place.odb
write_def $build/3_place.def

# SETTINGS
set_thread_count $env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# LIBRARIES
# LVT first, since the first library gives the units and the base flavour. The SRAM views come last.
read_liberty {*}$env(SYNTH_LIBS)

# Every flop must have a scan twin, and scan flops come in only by the swap after the floorplan.
set_dont_use $env(SYNTH_DONT_USE)

# DESIGN
foreach parameter $env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
read_sdc -read_dir constraints -read_dir /opt/signoff $env(SYNTH_SDC)

# BUILD
synthesize -effort $env(SYNTH_EFFORT)

# RESULTS
write_netlist -flat $env(SYNTH_NETLIST)
report_results > $env(REPORTS)/synth_results.rpt
report_cell_usage -flat > $env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $env(REPORTS)/synth_paths.rpt
report_results

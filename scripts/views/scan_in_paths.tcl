# Hold paths from the scan inputs in scan_shift, in full, on the final layout with the hand-off
# SPEF, one corner a session (VIEW_LIBS, VIEW_LEFS, VIEW_DEF, VIEW_SPEF as for flat_ports.tcl).
# Used to find why the timing models read these ports' hold better than flat timing
# (runs/views.rst, R52); the wrapper session of check-models gives the model's side.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)
set clock_tree_built 1
read_sdc constraints/scan_shift.sdc
foreach port [get_ports {scan_in[*]}] {
  report_checks -from $port -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 2
}

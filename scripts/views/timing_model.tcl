foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

set timing_corner $::env(VIEW_CORNER)
read_sdc $::env(VIEW_SDC)
# The timer's own settings, so that it times as sign-off does (tools/README.rst)
if {[info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) ne ""} {
  source $::env(TIMER_SETUP)
}

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name privet_ulc $::env(VIEW_MODEL)

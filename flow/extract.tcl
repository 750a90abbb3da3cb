# The router's extractor gives the vias no resistance and leaves out some nets, so the ECO and the
# final report read the wires that sign-off reads, extracted from a DEF of the current layout.
proc signoff_wires {spef} {
  global hold_modes modes with_fast_corner
  write_def $spef.def
  set command [concat $::env(EXTRACT_RUN) scripts/views/extract.tcl]
  set ::env(VIEW_LEFS) $::env(EXTRACT_LEFS)
  set ::env(VIEW_DEF) $spef.def
  set ::env(VIEW_SPEF) $spef
  if {[catch {exec {*}$command > $spef.log 2>@1} message]} {
    error "extraction failed, see $spef.log: $message"
  }
  file delete $spef.def
  foreach mode [expr {$with_fast_corner ? $hold_modes : $modes}] {
    foreach corner [expr {$with_fast_corner ? {ss ff} : {ss}}] {
      read_spef -corner ${corner}_$mode $spef
    }
  }
}

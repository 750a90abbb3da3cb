foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS AS SIGNED OFF
# The port budgets count from the mean arrival of the built tree, so the mode is read as at
# sign-off, with the tree marked as built.
set clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]

# REFERENCE ARRIVALS
# An input or output delay with a reference pin adds the late arrival at that pin to a -max
# budget and the early arrival to a -min budget.
set lines {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $name gave no reference register: $words"
  }
  set pin [lindex $words $at+1]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set head "($name ^) r "
  set start [string first $head $text]
  if {$start < 0 || [scan [string range $text $start+[string length $head] end] %f:%f early late] != 2} {
    error "no rising arrival of $name at [get_full_name $pin]: $text"
  }
  lappend lines [format "%s\t%s\t%.4f\t%.4f" $name [get_full_name $pin] \
    [expr {$early - $rise}] [expr {$late - $rise}]]
}
if {![llength $lines]} {
  error "no clock of $::env(VIEW_MODE) has a reference register"
}
set file [open $::env(VIEW_ARRIVALS) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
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
  # The timer's own arrival properties, which hold the rising edge of every clock that reaches
  # the pin: the reference register must be reached by this clock alone.
  set reaching [lmap other [get_property $pin clocks] { get_name $other }]
  if {$reaching ne [list $name]} {
    error "[get_full_name $pin] is reached by the clocks {$reaching}, not by $name alone"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising arrival of $name at [get_full_name $pin]: early '$early', late '$late'"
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

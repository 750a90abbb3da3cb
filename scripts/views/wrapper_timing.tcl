foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_liberty $::env(VIEW_MODEL)
read_verilog $::env(VIEW_WRAPPER)
link_design privet_ulc_wrapper

# PORT CONSTRAINTS
# The wrapper takes the mode's clocks, budgets, drivers and loads at its ports. Commands on the
# block's inside (generated clocks, exceptions, derates, pins and cells) are already in the model
# and are left out, each counted.
set timing_corner $::env(VIEW_CORNER)
set inside {create_generated_clock set_disable_timing set_timing_derate set_max_delay set_min_delay
  set_false_path set_multicycle_path}
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set command ""
set kept 0
set skipped 0
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set words [string trim $command]
  set command ""
  if {$words eq "" || [string index $words 0] eq "#"} continue
  regexp {^\S+} $words name
  if {$name in $inside || [regexp {get_(pins|cells|lib_cells)\M} $words]} {
    incr skipped
    continue
  }
  # Clocks that the block generates inside do not exist at the wrapper.
  regsub -all {\m(pll_half_clk|core_clk)\M} $words {} words
  uplevel #0 $words
  incr kept
}
puts "wrapper constraints: $kept commands kept, $skipped on the block's inside left out"
if {[info exists ::env(TIMER_SETUP)] && $::env(TIMER_SETUP) ne ""} {
  source $::env(TIMER_SETUP)
}

# PORT SLACKS
# Inputs end at the model's pins, outputs at the wrapper's ports.
set out [open $::env(VIEW_SLACKS) w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s\t%s\t%s\t%.4f" $side $end $start [get_property $path slack]]
  }
}
close $out

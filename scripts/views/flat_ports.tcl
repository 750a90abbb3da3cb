# Flat port slacks of one mode and corner: the worst path from each input and to each output,
# timed on the final layout with the hand-off SPEF and the project's constraints, as sign-off
# times them. Sign-off lists only the worst path to each end, which for some ports starts
# elsewhere; this lists the port's own worst path.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

set clock_tree_built 1
read_sdc constraints/$::env(VIEW_MODE).sdc

# Clock ports are no data ports of the model.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set out [open $::env(VIEW_FLAT) w]
set rows 0
foreach side {max min} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -sort_by_slack]
    }
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    puts $out [format "%s\t%s\t%.4f\t%s\t%s" $side $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr rows
  }
}
close $out
puts "flat port slacks: $rows rows"
if {!$rows} {
  error "no port path in $::env(VIEW_MODE)"
}

set with_fast_corner 1
source flow/setup.tcl
load_stage $build/3_place.odb

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, and not with the platform's average.
set_wire_rc -clock -layer M5
set_mode $main_mode
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# PORT BUDGETS
# The port delays count from the mean arrival of the tree, so the constraints are read again.
set clock_tree_built 1
foreach mode $hold_modes {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# HOLD BY HAND
# The divider flop is a clock source, so the tree buffers its output, and repair leaves the data
# paths that read it behind the clock buffers. A delay cell goes in front of the first logic gate
# of each such path that still misses hold, which leaves the register's other paths alone.
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 8] {
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict set pins [get_full_name $pin] 1
      break
    }
  }
  if {![dict size $pins]} break
  puts "Hold round $round: delay cells before [dict keys $pins]"
  foreach pin [dict keys $pins] {
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] -buffer_name hold_delay -net_name hold_delay
  }
  detailed_placement
}
check_placement -verbose

# RESULTS
estimate_parasitics -placement
report_clock_skew
report_stage 4_cts
write_db $build/4_cts.odb

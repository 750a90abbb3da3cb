set with_fast_corner 1
set clock_tree_built 1
source flow/setup.tcl
load_stage $build/5_route.odb
foreach mode $hold_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]

proc worst {side} {
  global modes hold_modes
  set scenes {}
  if {$side eq "max"} {
    foreach mode $modes {
      lappend scenes ss_$mode
    }
  } else {
    foreach mode $hold_modes {
      lappend scenes ss_$mode ff_$mode
    }
  }
  set slack 1e9
  foreach scene $scenes {
    set slack [expr {min($slack, [worst_slack -$side -scene $scene])}]
  }
  return $slack
}

# The hold ends that repair leaves, by the first logic input of their worst path.
proc hold_pins {} {
  global hold_modes
  set scenes {}
  foreach mode $hold_modes {
    lappend scenes ss_$mode ff_$mode
  }
  set pins {}
  foreach path [find_timing_paths -path_delay min -scenes $scenes -slack_max 0 -group_path_count 200 -endpoint_path_count 4] {
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input"} continue
      if {[regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
      dict set pins [get_full_name $pin] 1
      break
    }
  }
  dict keys $pins
}

# Tree buffers whose slowest load edge comes within the margin of the transition limit. Repair
# leaves clock nets alone, and the tree's own slew target is judged on estimated wires.
proc slow_clock_drivers {limit} {
  global clock_buffers
  set drivers {}
  foreach inst [get_cells clkbuf_*] {
    set master [get_property $inst ref_name]
    if {[lsearch $clock_buffers $master] < 0 || $master eq [lindex $clock_buffers end]} continue
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
        lappend drivers $inst
        break
      }
    }
  }
  return $drivers
}

# Slew violations with the test inputs free. The functional modes hold them by case analysis,
# which hides the scan enable tree and the scan ports from repair, while sign-off judges their
# slews as well.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
proc free_test_inputs {free} {
  global modes main_mode test_inputs
  foreach mode $modes {
    set_mode $mode
    if {$free} {
      unset_case_analysis $test_inputs
    } else {
      set_case_analysis 0 $test_inputs
    }
  }
  set_mode $main_mode
}

proc slew_violations {} {
  free_test_inputs 1
  set count [sta::max_slew_violation_count]
  free_test_inputs 0
  return $count
}

# MODE MATCH
# The tree matches the two inputs of the core clock mux on placement estimates, and the routed
# wires have left every core register a few ps later in mode A than in mode B. The divider's
# buffer takes the size that brings core_clk closest in both modes on extracted wires.
source flow/clock_tree.tcl
set core_clock_pin u_clock_ctrl.u_core_mux.u_or/Y
set mode_a_buffer u_clock_ctrl.u_half_buf.u_buf

proc mode_difference {} {
  global core_clock_pin arrival_scene
  set arrival_scene ss_mode_a
  set mode_a [pin_arrival $core_clock_pin]
  set arrival_scene ss_mode_b
  set mode_b [pin_arrival $core_clock_pin]
  unset arrival_scene
  expr {$mode_a - $mode_b}
}

proc match_modes {} {
  global mode_a_buffer mode_a_buffer_masters
  set best_master [get_property [get_cells $mode_a_buffer] ref_name]
  set best_error [expr {abs([mode_difference])}]
  foreach master $mode_a_buffer_masters {
    replace_cell [get_cells $mode_a_buffer] $master
    set error [expr {abs([mode_difference])}]
    if {$error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  replace_cell [get_cells $mode_a_buffer] $best_master
  puts [format "ECO: %s to %s, core_clk %.1f ps later in mode A" $mode_a_buffer $best_master [mode_difference]]
}

# ROUNDS
# Each round repairs on extracted wires, places the new cells, routes the changed nets again
# and extracts once more. A round runs only while some check still fails.
extract_wires $build/5_eco.spef
for {set round 1} {$round <= 3} {incr round} {
  set setup [worst max]
  set hold [worst min]
  set slow [slow_clock_drivers $clock_slew_limit]
  set slews [slew_violations]
  set mismatch [mode_difference]
  puts [format "ECO round %d: worst setup %.1f ps, worst hold %.1f ps, %d slow clock nets, %d slew violations, core_clk %.1f ps later in mode A" \
    $round $setup $hold [llength $slow] $slews $mismatch]
  if {$setup >= 0 && $hold >= 0 && [llength $slow] == 0 && $slews == 0 && abs($mismatch) <= $mode_match_routed} break
  global_route -start_incremental
  if {abs($mismatch) > $mode_match_routed} {
    match_modes
  }
  if {$slews > 0} {
    free_test_inputs 1
    repair_design
    free_test_inputs 0
  }
  foreach inst $slow {
    set master [get_property $inst ref_name]
    set stronger [lindex $clock_buffers [expr {[lsearch $clock_buffers $master] + 1}]]
    puts "ECO: [get_full_name $inst] $master to $stronger"
    replace_cell $inst $stronger
  }
  if {$setup < 0} {
    repair_timing -setup -skip_pin_swap
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin 0
    foreach pin [hold_pins] {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
    }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 0
  extract_wires $build/5_eco.spef
}

# RESULTS
report_stage 5_eco
write_db $build/5_eco.odb

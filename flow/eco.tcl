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
source flow/extract.tcl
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

# TRUNK MATCH
# The tree sets the delay of the pll_clk trunk on placement estimates, and in R27 the routed
# pll_clk registers came out 12 to 18 ps later than estimated, past the fabric-port insertion
# limit. The head of the trunk then takes the size that leaves the most margin to that limit and
# to the skew limit between the pll_clk and core_clk sinks, both on extracted wires.
set pll_root [net_of_pin u_clock_ctrl.u_pll_test_mux.u_mux/Y]

proc trunk_head {} {
  global pll_root
  foreach pin [$pll_root getITerms] {
    if {[$pin isInputSignal] && [is_trunk_buffer [$pin getInst]]} {
      return [$pin getInst]
    }
  }
  return ""
}

# The divider, the enable flops of the core clock mux and the clock gates are part of the tree,
# as the clock report takes them, and not its sinks.
proc tree_cell {cell} {
  set name [get_full_name $cell]
  if {[string match u_clock_ctrl.half_q* $name] || [string match u_clock_ctrl.u_core_mux.enable_* $name]} {
    return 1
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Registers of the clock and of none of the others named. A register under core_clk also counts as
# one of pll_clk, its master.
proc clock_arrivals {clock {others {}}} {
  global arrival_pins
  set excluded {}
  foreach other $others {
    foreach pin [all_registers -clock [get_clocks $other] -clock_pins] {
      dict set excluded [get_full_name $pin] 1
    }
  }
  set values {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[dict exists $excluded [get_full_name $pin]]} continue
    if {[tree_cell [get_cells -of_objects $pin]]} continue
    with_output_to_variable text {report_arrival -scene ss_mode_b -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      set value [expr {($early + $late) / 2.0}]
      lappend values $value
      dict set arrival_pins $value [get_full_name $pin]
    }
  }
  if {![llength $values]} {
    error "no register of $clock has a clock arrival"
  }
  return $values
}

# The fabric-port registers, as the clock report takes them: those that drive the fabric's output
# ports and those that the fabric's input ports reach. Only they have the 380 ps insertion limit;
# the other pll_clk registers (the synchronizers and the configuration) come up to 6 ps later and
# count in the skew rows alone.
set_mode $main_mode
set fabric_registers {}
foreach cell [concat \
    [get_fanin -to [get_ports {up_tdata[*] up_tkeep[*] up_tlast up_tvalid cfg_tready}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {up_tready cfg_tdata[*] cfg_tvalid}] -endpoints_only -only_cells]] {
  dict set fabric_registers [get_full_name $cell] 1
}
if {![dict size $fabric_registers]} {
  error "no fabric-port registers found"
}

proc fabric_max {} {
  global fabric_registers
  set values {}
  foreach pin [all_registers -clock [get_clocks pll_clk] -clock_pins] {
    if {[dict exists $fabric_registers [get_full_name [get_cells -of_objects $pin]]]} {
      lappend values [pin_arrival [get_full_name $pin]]
    }
  }
  if {![llength $values]} {
    error "no fabric-port register has a clock arrival"
  }
  tcl::mathfunc::max {*}$values
}

# The margin still missing, the larger of the two, in ps. Zero or less is met.
proc trunk_shortfall {core_max} {
  global pll_register_max pll_core_skew_max
  set pll [clock_arrivals pll_clk {core_clk pll_half_clk}]
  set pll_min [tcl::mathfunc::min {*}$pll]
  set pll_max [tcl::mathfunc::max {*}$pll]
  set fabric [fabric_max]
  puts [format "Trunk: pll_clk registers %.1f to %.1f ps, fabric-port registers up to %.1f ps, core_clk sinks up to %.1f ps" \
    $pll_min $pll_max $fabric $core_max]
  expr {max($fabric - $pll_register_max, max($core_max, $pll_max) - $pll_min - $pll_core_skew_max)}
}

# The head and the buffer below it each take the best of the masters in turn.
proc match_trunk {} {
  global trunk_head_masters
  set head [trunk_head]
  if {$head eq ""} {
    error "the pll_clk trunk has no head buffer"
  }
  set chain [list [$head getName]]
  foreach pin [[[$head findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal] && [is_trunk_buffer [$pin getInst]]} {
      lappend chain [[$pin getInst] getName]
    }
  }
  set core_max [tcl::mathfunc::max {*}[clock_arrivals core_clk]]
  set best [trunk_shortfall $core_max]
  foreach name [lrange $chain 0 1] {
    set best_master [get_property [get_cells $name] ref_name]
    foreach master $trunk_head_masters {
      replace_cell [get_cells $name] $master
      set shortfall [trunk_shortfall $core_max]
      if {$shortfall < $best} {
        set best $shortfall
        set best_master $master
      }
    }
    replace_cell [get_cells $name] $best_master
    puts [format "ECO: trunk buffer %s to %s, %.1f ps short of the clock margins" $name $best_master $best]
  }
}

# LATE CORE LEAVES
# The latest core_clk sinks set the skew to the pll_clk registers. On the layouts with the end
# straps they sat on one or two leaves 3 to 6 ps behind all others. The latest leaf buffers of
# core_clk with a sink later than core_leaf_max, at most core_leaf_count a round, take the next
# stronger clock buffer before the trunk is matched. More at once loads their parent nets: 31
# leaves so changed made every core_clk sink 11 ps later (runs/grid.rst).
#
# A leaf's delay grows with the slew at its input: on R54 the latest leaf, a BUFx8 under a BUFx12f
# that drove 21 leaves with 69.6 ps of slew at SS, took 61 ps against about 42 ps for leaves fed
# at about 33 ps, and a stronger leaf only loaded that net more. Where the net into the late leaf
# is slower than core_parent_slew, its driver takes the next stronger buffer instead.
proc parent_buffer {leaf} {
  global clock_buffers
  set input [get_pins -of_objects [get_cells $leaf] -filter "direction == input"]
  if {[llength $input] != 1} { return "" }
  set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {[llength $driver] != 1} { return "" }
  set parent [get_cells -of_objects $driver]
  if {[lsearch $clock_buffers [get_property $parent ref_name]] < 0} { return "" }
  return [list [get_full_name $parent] [get_property $driver slew_max]]
}

proc speed_late_leaves {} {
  global core_leaf_max core_leaf_count clock_buffers core_parent_slew
  set late {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[tree_cell [get_cells -of_objects $pin]]} continue
    set arrival [pin_arrival [get_full_name $pin]]
    if {$arrival <= $core_leaf_max} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $late $name] || [dict get $late $name] < $arrival} {
      dict set late $name $arrival
    }
  }
  set order [lsort -real -decreasing -stride 2 -index 1 $late]
  foreach {name arrival} [lrange $order 0 [expr {2 * $core_leaf_count - 1}]] {
    set parent [parent_buffer $name]
    if {$parent ne "" && [lindex $parent 1] > $core_parent_slew} {
      set name [lindex $parent 0]
      puts [format "ECO: late core leaf's driver %s has %.1f ps of slew" $name [lindex $parent 1]]
    }
    set master [get_property [get_cells $name] ref_name]
    set index [lsearch $clock_buffers $master]
    if {$index < 0 || $index == [llength $clock_buffers] - 1} continue
    set stronger [lindex $clock_buffers [expr {$index + 1}]]
    puts [format "ECO: late core leaf %s (%.1f ps) %s to %s" $name $arrival $master $stronger]
    replace_cell [get_cells $name] $stronger
  }
}

# ROUNDS
# Each round repairs on extracted wires, places the new cells, routes the changed nets again
# and extracts once more. Routing a round's changes moves the clock tree's other wires too, by up
# to 7 ps at the latest core_clk sink on the layouts of the end straps (runs/grid.rst), so a round
# may end worse than it began. Each routed state is judged by its largest shortfall (the clock
# margins, and setup and hold against their ECO margins) and the best one with no slow clock net,
# slew violation or mode mismatch is kept. Rounds run while the kept state still falls short.
set rounds 6
set kept ""
signoff_wires $build/5_eco.spef
for {set round 1} {$round <= $rounds + 1} {incr round} {
  set setup [worst max]
  set hold [worst min]
  set slow [slow_clock_drivers $clock_slew_limit]
  set slews [slew_violations]
  set mismatch [mode_difference]
  set shortfall [trunk_shortfall [tcl::mathfunc::max {*}[clock_arrivals core_clk]]]
  puts [format "ECO round %d: worst setup %.1f ps, worst hold %.1f ps, %d slow clock nets, %d slew violations, core_clk %.1f ps later in mode A, clock margins %.1f ps short" \
    $round $setup $hold [llength $slow] $slews $mismatch $shortfall]
  set score [expr {max($shortfall, $eco_setup_margin - $setup, $eco_hold_margin - $hold)}]
  set clean [expr {[llength $slow] == 0 && $slews == 0 && abs($mismatch) <= $mode_match_routed}]
  if {$clean && ($kept eq "" || $score < [lindex $kept 1])} {
    set kept [list $round $score]
    report_stage 5_eco
    write_db $build/5_eco.odb
    file copy -force $build/5_eco.spef $build/5_eco.kept.spef
  }
  if {$clean && $score <= 0} break
  if {$round > $rounds} break
  global_route -start_incremental
  if {abs($mismatch) > $mode_match_routed} {
    match_modes
  }
  if {$shortfall > 0} {
    speed_late_leaves
    match_trunk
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
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
  }
  if {$hold < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
    foreach pin [hold_pins] {
      insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
    }
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 0
  signoff_wires $build/5_eco.spef
}

# RESULTS
if {$kept eq ""} {
  error "ECO: no routed state without slow clock nets, slew violations and mode mismatch"
}
puts [format "ECO: kept the state that round %d began with, %.1f ps short at most" {*}$kept]
file rename -force $build/5_eco.kept.spef $build/5_eco.spef

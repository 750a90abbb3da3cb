set with_fast_corner 1
source flow/setup.tcl
source flow/scan.tcl
source flow/clock_tree.tcl
load_stage $build/3_place.odb
set block [ord::get_db_block]

# ROOT NETS
set pll_root [net_of_pin u_clock_ctrl.u_pll_test_mux.u_mux/Y]
set mode_b_root [net_of_pin u_clock_ctrl.u_core_mux.u_delay.u_dly_short/Y]
set mode_a_root [net_of_pin u_clock_ctrl.u_half_buf.u_buf/Y]
set root_pins {
  u_clock_ctrl.u_core_mux.u_delay.u_dly_long/A
  u_clock_ctrl.half_q$_DFF_P_/CLK
}

# SRAM CLOCKS
# The tree builder puts the SRAMs on a macro tree of their own, clocked well apart from the
# registers. Their clock pins come off the nets now and go back on the register tree below.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $pin [$pin getNet]]
  $pin disconnect
}

# PLL TRUNK
# The pll_clk registers hang on a buffer of their own, so that the root net keeps only the
# divider and the mode B delay, and the builder delays the registers on the trunk side alone.
set trunk_loads {}
foreach pin [$pll_root getITerms] {
  if {![$pin isInputSignal]} continue
  if {[$pin getName] in $root_pins} continue
  lappend trunk_loads [get_pins [$pin getName]]
}
insert_buffer -buffer_cell $clock_root_buffer -load_pins $trunk_loads \
  -buffer_name pll_trunk -net_name pll_trunk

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
set_mode $main_mode

# CLOCK WIRES
# Double width and spacing on M5 to M7, where the router puts clock nets. The balance below is
# judged with the rule already on.
create_ndr -name clock_double -width {M5:M7 *2} -spacing {M5:M7 *2}
assign_ndr -ndr clock_double -all_clocks
estimate_parasitics -placement

# ROOT
# The builder buffers the root nets as if the divider, the mode B delay and the gates of the
# clock mux were registers, which put about 140 ps in front of the whole core tree. These pins
# go back on the nets that drive them.
foreach pin $root_pins {
  move_pin [inst_pin $pin] $pll_root
}
# The enable flop of each gate takes the gate's own clock, since it times against the gate.
foreach pin {u_gate_b.u_icg/CLK enable_b$_DFF_P_/CLK} {
  move_pin [inst_pin u_clock_ctrl.u_core_mux.$pin] $mode_b_root
}
foreach pin {u_gate_a.u_icg/CLK enable_a$_DFF_P_/CLK} {
  move_pin [inst_pin u_clock_ctrl.u_core_mux.$pin] $mode_a_root
}
foreach net [list $pll_root $mode_b_root $mode_a_root] {
  remove_dead_buffers $net
}
estimate_parasitics -placement

# DIVIDER BRANCH
# The builder buffers the divider's output net, which also carries its data loads, and the mode A
# branch sat behind that buffer. The branch now takes the divider's output directly.
set pin [inst_pin u_clock_ctrl.u_half_buf.u_buf/A]
while {1} {
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} break
  set inst [$driver getInst]
  if {[string match clkbuf_* [$inst getName]]} {
    move_pin $pin [[$inst findITerm A] getNet]
  } elseif {[is_tree_buffer $inst]} {
    set pin [$inst findITerm A]
  } else {
    break
  }
}

# PLL TEST MUX
# The mux stood 30 um from the divider and the mode B delay, which it drives alone.
set test_mux [$block findInst u_clock_ctrl.u_pll_test_mux.u_mux]
set divider [$block findInst {u_clock_ctrl.half_q$_DFF_P_}]
place_cell $test_mux [$divider getLocation]
estimate_parasitics -placement

# MODE A AND MODE B
# The divider flop becomes a strong LVT flop, as clock cells are. The mode B delay cells then
# take the pair of masters that brings core_clk within a few ps in both modes, and if none does,
# the earlier gate gets buffers.
$divider swapMaster [[ord::get_db] findMaster $divider_master]
set core_clock_pin u_clock_ctrl.u_core_mux.u_or/Y
proc mode_difference {} {
  global core_clock_pin arrival_scene
  set arrival_scene ss_mode_a
  set mode_a [pin_arrival $core_clock_pin]
  set arrival_scene ss_mode_b
  set mode_b [pin_arrival $core_clock_pin]
  unset arrival_scene
  expr {$mode_a - $mode_b}
}

set delay_cells [lmap name {u_dly_long u_dly_short} {$block findInst u_clock_ctrl.u_core_mux.u_delay.$name}]
set best_pair {}
set best_error 1e9
foreach first $mode_b_delay_masters {
  foreach second $mode_b_delay_masters {
    foreach cell $delay_cells master [list $first $second] {
      $cell swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    set error [expr {abs([mode_difference])}]
    if {$error < $best_error} {
      set best_error $error
      set best_pair [list $first $second]
    }
  }
}
foreach cell $delay_cells master $best_pair {
  $cell swapMaster [[ord::get_db] findMaster $master]
}
estimate_parasitics -placement
puts "Mode B delay cells: $best_pair"

set gate_a u_clock_ctrl.u_core_mux.u_gate_a.u_icg/CLK
set gate_b u_clock_ctrl.u_core_mux.u_gate_b.u_icg/CLK
for {set round 0} {$round < 8} {incr round} {
  set difference [mode_difference]
  puts [format "core_clk %.1f ps later in mode A than in mode B" $difference]
  if {abs($difference) <= $mode_match} break
  set early_gate [expr {$difference > 0 ? $gate_b : $gate_a}]
  insert_buffer -buffer_cell $mode_match_buffer -load_pins [get_pins $early_gate] \
    -buffer_name mode_match -net_name mode_match
  estimate_parasitics -placement
}

# TRUNK DELAY
# The builder delays the pll_clk registers with a chain of buffers on the root net. The head of
# the chain is taken out, a buffer at a time, until these registers lead the core registers by a
# little, so that the fabric-port registers stay under their insertion limit.
set core_root [net_of_pin u_clock_ctrl.u_core_mux.u_or/Y]
for {set round 0} {$round < 8} {incr round} {
  set head {}
  foreach pin [$pll_root getITerms] {
    if {[$pin isInputSignal] && [is_tree_buffer [$pin getInst]]} {
      set head [$pin getInst]
    }
  }
  if {$head eq ""} break
  set core_mean [register_mean $core_root]
  set pll_mean [register_mean [[$head findITerm Y] getNet]]
  set excess [expr {$pll_mean - $core_mean + $trunk_lead}]
  puts [format "Trunk: core registers at %.1f ps, pll_clk registers at %.1f ps" $core_mean $pll_mean]
  if {$excess < $trunk_step / 2.0} break
  set below [[$head findITerm Y] getNet]
  foreach pin [$below getITerms] {
    if {[$pin isInputSignal]} {
      move_pin $pin $pll_root
    }
  }
  remove_dead_buffers $pll_root
  estimate_parasitics -placement
}

# A whole buffer of the chain is about 20 ps, so the head then takes the size that brings the
# lead closest.
set head {}
foreach pin [$pll_root getITerms] {
  if {[$pin isInputSignal] && [is_trunk_buffer [$pin getInst]]} {
    set head [$pin getInst]
  }
}
if {$head ne ""} {
  set best_master [[$head getMaster] getName]
  set best_error 1e9
  foreach master $trunk_head_masters {
    $head swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([register_mean [[$head findITerm Y] getNet]] - [register_mean $core_root] + $trunk_lead)}]
    if {$error < $best_error} {
      set best_error $error
      set best_master $master
    }
  }
  $head swapMaster [[ord::get_db] findMaster $best_master]
  estimate_parasitics -placement
  puts [format "Trunk head %s: core registers at %.1f ps, pll_clk registers at %.1f ps" $best_master \
    [register_mean $core_root] [register_mean [[$head findITerm Y] getNet]]]
}

# SRAM CLOCKS BACK
# Each SRAM clock pin gets a buffer of its own, halfway between the pin and a nearby tree buffer,
# on that buffer's input net. Hung on the net directly, the pin and its long wire slowed every leaf below
# the net by up to 130 ps. The tap is picked so that the pin lies about 30 ps ahead of the
# registers of its tree, and picked again with the delay that the buffer and its wire then show.
proc halfway {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc nearest_tap {buffers x y wanted} {
  set best {}
  set best_cost 1e12
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    set error [expr {abs([pin_arrival [$input getName]] - $wanted)}]
    lassign [$buffer getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / 1000.0}]
    # About 0.34 ps a micron of clock wire, so distance and arrival error are weighed alike.
    set cost [expr {$error + 0.34 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $input
    }
  }
  return $best
}

set sram_lead 24
set register_means {}
foreach entry $srams {
  lassign $entry pin root
  lassign [tree_below $root] buffers sinks
  if {![dict exists $register_means $root]} {
    dict set register_means $root [mean_arrival $sinks]
  }
  set wanted [expr {[dict get $register_means $root] - $sram_lead}]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set delay $sram_buffer_delay
  set driver {}
  set best {}
  for {set round 0} {$round < 3} {incr round} {
    set tap [nearest_tap $buffers $x $y [expr {$wanted - $delay}]]
    if {$driver eq ""} {
      $pin connect [$tap getNet]
      insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$pin getName]] \
        -buffer_name sram_clock -net_name sram_clock
      set driver [[[$pin getNet] getFirstOutput] getInst]
    } else {
      move_pin [$driver findITerm A] [$tap getNet]
    }
    place_cell $driver [halfway [[$tap getInst] getLocation] [list $x $y]]
    estimate_parasitics -placement
    set arrival [pin_arrival [$pin getName]]
    set delay [expr {$arrival - [pin_arrival [[$driver findITerm A] getName]]}]
    if {$best eq "" || abs($arrival - $wanted) < abs([lindex $best 0] - $wanted)} {
      set best [list $arrival $tap]
    }
    if {abs($arrival - $wanted) <= $sram_tolerance} break
  }
  lassign $best arrival tap
  if {[[$driver findITerm A] getNet] ne [$tap getNet]} {
    move_pin [$driver findITerm A] [$tap getNet]
    place_cell $driver [halfway [[$tap getInst] getLocation] [list $x $y]]
  }

  # The tap nets lie some 20 ps apart, so the buffer then takes the size that comes closest.
  set best {}
  foreach master $sram_clock_masters {
    $driver swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival [$pin getName]] - $wanted)}]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  puts [format "SRAM %s at %.1f ps, wanted at %.1f ps" [[$pin getInst] getName] [pin_arrival [$pin getName]] $wanted]
}

# SCAN SHIFT
# The builder delays scan_clk to the cpri_clk test mux as if that mux were a register, which put
# the cpri_clk registers about 100 ps after the others in shift. The mux input moves up that chain
# until the latest cpri_clk sink lies shift_cpri_lead ahead of the latest core_clk sink. The skew
# row of scan_shift spans the earliest pll_clk sink to the latest sink of all, and the ECO moves
# the pll_clk registers but not the latest core_clk sinks, so the cpri_clk sinks are held to the
# late end that stays. The taps lie some 20 ps apart, and the cpri_clk sinks spread less than the
# 56 ps between the earliest pll_clk and the latest core_clk sink.
set arrival_scene ss_scan_shift
set scan_pin u_clock_ctrl.u_cpri_test_mux.u_mux/B1
set cpri_root [net_of_pin u_clock_ctrl.u_cpri_test_mux.u_mux/Y]
proc shift_report {} {
  global cpri_root core_root pll_root
  lassign [sink_range $cpri_root] cpri_min cpri_max
  lassign [sink_range $core_root] core_min core_max
  lassign [sink_range $pll_root] pll_min pll_max
  puts [format "Shift: pll_clk sinks %.1f to %.1f ps, core_clk sinks %.1f to %.1f ps, cpri_clk sinks %.1f to %.1f ps" \
    $pll_min $pll_max $core_min $core_max $cpri_min $cpri_max]
  expr {$cpri_max - $core_max}
}
set excess [expr {[shift_report] + $shift_cpri_lead}]
retap $scan_pin [expr {[pin_arrival $scan_pin] - $excess}] NULL
estimate_parasitics -placement
puts [format "Shift: latest cpri_clk sink %.1f ps after the latest core_clk sink" [shift_report]]
unset arrival_scene

# The nets made since the tree take the clock wire rule too.
assign_ndr -ndr clock_double -all_clocks
estimate_parasitics -placement
report_clock_latency

# SCAN PORTS AND SCAN ENABLE
# The functional modes hold the test inputs by case analysis, so port buffering and repair at
# placement pass over the scan ports and the scan enable tree, whose slews sign-off still judges.
# They are mended here, after the tree, so that the placement the tree was built on stays.
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set pins [get_pins -of_objects [get_nets -of_objects $port]]
  set masters [lsort -unique [lmap pin $pins { get_property [get_cells -of_objects $pin] ref_name }]]
  if {[llength $pins] == 1 && [string match BUF* [lindex $masters 0]]} continue
  if {[get_property $port direction] eq "input"} {
    insert_buffer -buffer_cell $port_buffer -load_pins $pins -buffer_name scan_port -net_name scan_port
  } else {
    insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name scan_port -net_name scan_port
  }
}
# Each scan input's first buffer stands beside its pin, so that the wire from the pin to the
# buffer is short and the timing models carry no long resistive net at the pin.
set dbu [$block getDbUnitsPerMicron]
foreach port [get_ports {scan_in[*]}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "scan input [get_full_name $port] drives [llength $iterms] pins, not one buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {[$box xMin] - $width - 2 * $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
detailed_placement

set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
foreach mode $modes {
  set_mode $mode
  unset_case_analysis $test_inputs
}
estimate_parasitics -placement
repair_design
foreach mode $modes {
  set_mode $mode
  set_case_analysis 0 $test_inputs
}
set_mode $main_mode
detailed_placement

# TIMING REPAIR
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# HOLD BY HAND
# half_seen samples the divider, which sits at the clock root some 300 ps ahead of it, and
# repair leaves that end missing (RSZ-0064). A delay cell goes in front of the first logic gate of
# each path that still misses hold, which leaves the register's other paths alone.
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

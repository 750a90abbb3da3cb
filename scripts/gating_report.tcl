set with_fast_corner 1
source flow/setup.tcl

set report $::env(GATING_REPORT)

# LAYOUT, CLOCKS AND WIRES
set clock_tree_built 1
load_stage $::env(LAYOUT_DB)
foreach mode $hold_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach mode $hold_modes {
  read_spef -corner ss_$mode $::env(SPEF_SS)
  read_spef -corner ff_$mode $::env(SPEF_FF)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+/\S+)$} $line - pin]} {
    dict set unannotated [string map {\\ {}} $pin] 1
  }
}

# GATES
# The gating pins of each cell kind, and the clock pin that each one gates. The test mux is an
# AND-OR cell, so each select gates the clock on its own side.
set gating_pins {
  icg {ENA CLK SE CLK}
  mux {A2 A1 B2 B1}
}
set gates {}
set problems {}
foreach {pattern kind count} [list \
    u_clock_ctrl.u_core_mux.u_gate_a.u_icg icg 1 \
    u_clock_ctrl.u_core_mux.u_gate_b.u_icg icg 1 \
    u_clock_ctrl.u_pll_test_mux.u_mux mux 1 \
    u_clock_ctrl.u_cpri_test_mux.u_mux mux 1 \
    {u_lane\[*\].u_gate.u_icg} icg $::env(LANES)] {
  set found [get_cells -quiet $pattern]
  if {[llength $found] != $count} {
    lappend problems "[llength $found] cells match $pattern, $count expected"
  }
  foreach cell $found {
    lappend gates [list [get_full_name $cell] $kind $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[dict exists $unannotated [get_full_name $driver]]} {
          lappend problems "no parasitics on the net of [get_full_name $pin]"
        }
      }
    }
  }
}

# HELD PINS
# Case analysis holds these gating pins. The test muxes pass one root in each mode, and in shift
# test_mode shuts the mode A gate and opens the mode B gate while scan_en opens the lane gates.
# Every other gating pin must have a setup and a hold check.
set held {
  mode_b     {*_test_mux.u_mux/A2 1 *_test_mux.u_mux/B2 0 *.u_icg/SE 0}
  mode_a     {*_test_mux.u_mux/A2 1 *_test_mux.u_mux/B2 0 *.u_icg/SE 0}
  scan_shift {*_test_mux.u_mux/A2 0 *_test_mux.u_mux/B2 1 *u_gate_a.u_icg/ENA 0 *u_gate_a.u_icg/SE 0
              *u_gate_b.u_icg/SE 1 *u_lane*.u_icg/SE 1}
}

proc expected_value {mode pin} {
  global held
  foreach {pattern value} [dict get $held $mode] {
    if {[string match $pattern $pin]} {
      return $value
    }
  }
  return ""
}

# Worst slack and capturing clock of the checks that end at a pin, or nothing if none is timed.
proc worst_check {pin scene delay} {
  with_output_to_variable text {
    report_checks -to $pin -path_delay $delay -scenes $scene -format end -digits 2
  }
  set worst {}
  set clock -
  foreach line [split $text \n] {
    if {[regexp {group (\S+)} $line - group]} {
      set clock $group
    } elseif {[regexp {\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \((MET|VIOLATED)\)} $line - slack]} {
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $clock]
      }
    }
  }
  return $worst
}

# CHECKS
set rows {}
set failures 0
proc row {args} {
  global rows failures
  lappend rows $args
  if {[lindex $args 7] ne "pass"} {
    incr failures
  }
}

foreach problem $problems {
  row - - - - - - - FAIL $problem
}

foreach mode $hold_modes {
  set_mode $mode
  foreach corner {ss ff} {
    set scene ${corner}_$mode
    foreach gate $gates {
      lassign $gate name kind cell
      foreach {gating clocked} [dict get $gating_pins $kind] {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == $gating"]
        set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == $clocked"]
        set value [sta::pin_sim_logic_value $pin]
        set wanted [expected_value $mode $name/$gating]
        if {$wanted ne ""} {
          if {$value ne $wanted} {
            row $mode $corner $name $gating - - - FAIL "at $value where case analysis must hold $wanted"
          } elseif {$value eq "1" && ![sta::is_clock $clock_pin]} {
            row $mode $corner $name $gating - - - FAIL "held open, but no clock at $clocked"
          } else {
            row $mode $corner $name $gating - - - pass "held at $value"
          }
          continue
        }
        if {$value ne "X"} {
          row $mode $corner $name $gating - - - FAIL "held at $value where a timed check is expected"
          continue
        }
        if {![sta::is_clock $clock_pin]} {
          row $mode $corner $name $gating - - - FAIL "no clock at $clocked"
          continue
        }
        set setup [worst_check $pin $scene max]
        set hold [worst_check $pin $scene min]
        if {$setup eq "" || $hold eq ""} {
          row $mode $corner $name $gating - [expr {$setup eq "" ? "none" : [lindex $setup 0]}] \
            [expr {$hold eq "" ? "none" : [lindex $hold 0]}] FAIL "untimed"
          continue
        }
        set verdict [expr {[lindex $setup 0] >= 0 && [lindex $hold 0] >= 0 ? "pass" : "FAIL"}]
        row $mode $corner $name $gating [lindex $setup 1] [lindex $setup 0] [lindex $hold 0] $verdict ""
      }
    }
  }
}

# REPORT
set header [list mode corner gate pin clock setup hold verdict note]
set widths {10 6 38 4 12 8 8 7 0}
set lines [list "Clock gating checks of $::env(LAYOUT_DB)." \
  "Parasitics $::env(SPEF_SS) at SS and $::env(SPEF_FF) at FF. Slack in ps." ""]
foreach line [concat [list $header] $rows] {
  set text ""
  foreach value $line width $widths {
    append text [format "%-*s " $width $value]
  }
  lappend lines [string trimright $text]
}
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "gating_report: [llength $rows] rows, $failures failing"

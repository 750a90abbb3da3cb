set with_fast_corner 1
source flow/setup.tcl

set report $::env(CLOCK_REPORT)
set limits [dict create \
  fabric $::env(FABRIC_INSERTION_MAX) \
  core $::env(CORE_INSERTION_MAX) \
  cpri $::env(CORE_INSERTION_MAX) \
  skew $::env(SKEW_MAX)]

# LAYOUT AND CLOCKS
# The fabric port delays count from the mean arrival of a built tree, so they are read as such.
set clock_tree_built 1
load_stage $::env(LAYOUT_DB)
set_wire_rc -clock -layer M5
foreach mode $hold_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
if {$::env(SPEF_SS) ne ""} {
  foreach mode $hold_modes {
    read_spef -corner ss_$mode $::env(SPEF_SS)
    read_spef -corner ff_$mode $::env(SPEF_FF)
  }
  set parasitics "extracted, $::env(SPEF_SS) at SS and $::env(SPEF_FF) at FF"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SINKS
# Cells that drive a clock are part of the tree, not its sinks. These are the clock gates, the
# divider, whose output reaches its generated clock through a register arc, and the enable flops
# of the core clock mux.
proc drives_clock {cell} {
  global dividers
  if {[dict exists $dividers [get_full_name $cell]]} {
    return 1
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

set_mode $main_mode
set dividers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells] {
      dict set dividers [get_full_name $cell] 1
    }
  }
}
# The enable flops of the core clock mux gates belong to the mux as the divider does. Each is
# clocked by the source that its gate passes, ahead of the tree below the gate.
foreach gate [get_cells -hierarchical *u_core_mux*u_icg] {
  foreach cell [get_fanin -to [get_pins -of_objects $gate -filter "direction == input"] -startpoints_only -only_cells] {
    if {[string match *u_core_mux.enable_* [get_full_name $cell]]} {
      dict set dividers [get_full_name $cell] 1
    }
  }
}
set fabric_cells {}
foreach cell [concat \
    [get_fanin -to [get_ports {up_tdata[*] up_tkeep[*] up_tlast up_tvalid cfg_tready}] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports {up_tready cfg_tdata[*] cfg_tvalid}] -endpoints_only -only_cells]] {
  dict set fabric_cells [get_full_name $cell] 1
}

set block [ord::get_db_block]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[drives_clock $cell]} continue
  set name [get_full_name $cell]
  if {[[[$block findInst $name] getMaster] isBlock]} {
    set kind macro
  } elseif {[dict exists $fabric_cells $name]} {
    set kind fabric
  } else {
    set kind register
  }
  lappend sinks [list $pin $kind]
}
if {![dict size $fabric_cells]} {
  error "no fabric-port registers found"
}

# ARRIVALS
# The arrival of a rising edge at a sink is taken midway between its early and late values, so
# the on-chip variation derate widens neither insertion nor skew.
proc arrivals {scene} {
  global sinks
  set found {}
  set rises {}
  foreach sink $sinks {
    lassign $sink pin kind
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      if {![dict exists $rises $clock]} {
        dict set rises $clock [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
      }
      set time [expr {($early + $late) / 2.0 - [dict get $rises $clock]}]
      dict lappend found $clock [list $time $kind [get_full_name $pin]]
    }
  }
  return $found
}

proc spread {entries} {
  set times [lsort -real -index 0 $entries]
  list [llength $times] [lindex $times 0] [lindex $times end]
}

# TABLE
set rows {}
set failures 0
proc row {mode corner group entries limit_kind} {
  global rows failures limits
  if {![llength $entries]} {
    lappend rows [list $mode $corner $group 0 - - - - FAIL "no sinks"]
    incr failures
    return
  }
  lassign [spread $entries] count first last
  set low [lindex $first 0]
  set high [lindex $last 0]
  set skew [expr {$high - $low}]
  if {$limit_kind eq "skew"} {
    set value $skew
  } else {
    set value $high
  }
  set limit [dict get $limits $limit_kind]
  set verdict [expr {$value <= $limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  lappend rows [list $mode $corner $group $count [format %.1f $low] [format %.1f $high] [format %.1f $skew] \
    "[expr {$limit_kind eq "skew" ? "skew" : "max"}] <= $limit" $verdict [lindex $first 2] [lindex $last 2]]
}

foreach mode $hold_modes {
  set_mode $mode
  foreach corner {ss ff} {
    set found [arrivals ${corner}_$mode]
    if {$mode ne "scan_shift"} {
      set fabric {}
      set core {}
      foreach entry [expr {[dict exists $found pll_clk] ? [dict get $found pll_clk] : {}}] {
        if {[lindex $entry 1] eq "fabric"} {
          lappend fabric $entry
        }
      }
      foreach entry [expr {[dict exists $found core_clk] ? [dict get $found core_clk] : {}}] {
        if {[lindex $entry 1] ne "macro"} {
          lappend core $entry
        }
      }
      row $mode $corner "fabric-port registers" $fabric fabric
      row $mode $corner "core registers" $core core
      row $mode $corner "cpri_clk registers" \
        [lsearch -all -inline -not -index 1 [expr {[dict exists $found cpri_clk] ? [dict get $found cpri_clk] : {}}] macro] cpri
      set joined {}
      foreach clock {pll_clk core_clk} {
        if {[dict exists $found $clock]} {
          lappend joined {*}[dict get $found $clock]
        }
      }
      row $mode $corner "pll_clk and core_clk sinks" $joined skew
    }
    foreach clock [lsort [dict keys $found]] {
      row $mode $corner "$clock sinks" [dict get $found $clock] skew
    }
  }
}

# REPORT
set header [list mode corner group sinks min max skew limit verdict earliest latest]
set widths {10 6 27 6 7 7 7 12 7 0 0}
set lines [list "Clock insertion and skew of $::env(LAYOUT_DB), parasitics $parasitics." \
  "Times in ps from the clock's source port, midway between early and late arrival." ""]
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
puts "clock_report: [llength $rows] rows, $failures over their limit, parasitics $parasitics"

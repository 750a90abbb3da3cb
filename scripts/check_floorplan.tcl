source flow/config.tcl

set failures 0
proc verdict {rule ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
  if {!$ok} {
    incr failures
  }
}

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(CHECK_DEF)]} {
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  read_db $build/3_place.odb
  set source $build/3_place.odb
}
puts "Checking $source"

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# UTILIZATION AT THE START
# The synthesized cells, counted with their scan twins, and the macros over the core.
set twins {}
dict for {plain scan} $scan_pairs {
  dict set twins $plain $scan
}
set start_area 0.0
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(\w+_ASAP7_75t_\w+|fakeram7_\w+)\s} $line -> master_name]} continue
  if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> base suffix] && [dict exists $twins $base]} {
    set master_name "[dict get $twins $base]_$suffix"
  }
  set master [$db findMaster $master_name]
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $netlist
set start [expr {100.0 * $start_area / ($core_width * $core_height)}]
set target [expr {100.0 * $core_utilization}]
verdict utilization [expr {abs($start - $target) <= 2.0}] \
  [format "%.1f%% at the start against %.0f%% +- 2 (placed cells and macros now fill %.1f%%)" $start $target \
    [expr {100.0 * [tcl::mathop::+ {*}[lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP} ? 0.0 :
        [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}
    }]] / ($core_width * $core_height)}]]

# ASPECT
set aspect [expr {$core_height / $core_width}]
verdict aspect [expr {abs($aspect - $core_aspect) < 0.01}] [format "core %.2f x %.2f um, %.3f" $core_width $core_height $aspect]

# MACRO ROWS AND ORIENTATIONS
proc macro_index {inst} {
  regexp {\[(\d+)\\?\][^\[]*$} [regsub {\.u_(sram|ram|twiddle).*$} [$inst getName] ""] -> index
  return $index
}
# A macro is flush when it lies within one M4 track of the core edge, since its pins must sit on
# tracks.
set track_slack [expr {round(0.048 * $dbu)}]
set buffers {}
set twiddles {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] \
    $buffer_master { dict set buffers [macro_index $inst] $inst } \
    $twiddle_master { dict set twiddles [macro_index $inst] $inst }
}
set buffer_count [dict size $buffers]
verdict macro_count [expr {$buffer_count == 4 * [dict size $twiddles] && $buffer_count >= 8}] \
  "$buffer_count buffers, [dict size $twiddles] twiddle SRAMs, four buffers to a lane"

set wrong {}
set row_left {}
set row_right {}
set band_bottom [$core yMin]
set band_top [$core yMax]
for {set index 0} {$index < $buffer_count} {incr index} {
  set inst [dict get $buffers $index]
  set box [$inst getBBox]
  set north [expr {$index < $buffer_count / 2}]
  set east [expr {$index % 2}]
  set wanted [expr {$north ? ($east ? "MX" : "R180") : ($east ? "R0" : "MY")}]
  set flush [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
  set flush [expr {$flush >= 0 && $flush < $track_slack}]
  if {[$inst getOrient] ne $wanted || !$flush} {
    lappend wrong "$index [$inst getOrient]"
  }
  if {$north} {
    set band_top [expr {min($band_top, [$box yMin])}]
  } else {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  }
  dict lappend row_left $north [$box xMin]
  dict lappend row_right $north [$box xMax]
}
verdict buffer_rows [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? "wrong orientation or row: $wrong" : "north 0 to [expr {$buffer_count / 2 - 1}] in R180/MX, south [expr {$buffer_count / 2}] to [expr {$buffer_count - 1}] in MY/R0, flush with the core"}]

set channels {}
set east_of_pair {}
for {set index 0} {$index < $buffer_count} {incr index 2} {
  set west [[dict get $buffers $index] getBBox]
  set east [[dict get $buffers [expr {$index + 1}]] getBBox]
  lappend channels [format %.2f [um [expr {[$east xMin] - [$west xMax]}]]]
}
set channel_ok [expr {[tcl::mathfunc::min {*}$channels] >= 10.0 && [tcl::mathfunc::max {*}$channels] <= 12.0}]
verdict pin_channels $channel_ok "ping-pong channels $channels um"

set centred 1
set widths {}
foreach north {0 1} {
  set left [tcl::mathfunc::min {*}[dict get $row_left $north]]
  set right [tcl::mathfunc::max {*}[dict get $row_right $north]]
  lappend widths [format %.1f [um [expr {$right - $left}]]]
  if {abs(($left - [$core xMin]) - ([$core xMax] - $right)) > 2 * $dbu} {
    set centred 0
  }
}
verdict row_width [expr {$centred && [tcl::mathfunc::max {*}$widths] < 215}] "rows $widths um wide, centred $centred"

set band [um [expr {$band_top - $band_bottom}]]
set outside {}
dict for {index inst} $twiddles {
  set box [$inst getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    lappend outside $index
  }
}
# The band height follows from the core and the buffer count, so it is reported, not judged.
puts [format "note  %-22s middle band %.1f um, twiddle SRAMs outside it: %s" band $band \
  [expr {[llength $outside] ? $outside : "none"}]]

# KEEP-OUTS
# No row and no standard cell may come within the halo of a macro.
lassign $macro_halo halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
set macros [concat [dict values $buffers] [dict values $twiddles]]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      lappend intruders "row [$row getName] at [$macro getName]"
    }
  }
}
verdict macro_keepout [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] rows, first [lindex $intruders 0]" : "no row within [lindex $macro_halo 0] um of a macro"}]

# PIN SIDES
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    return [$pin getBBox]
  }
  return ""
}
set misplaced {}
set fabric_low [$die yMax]
set test_high [$die yMin]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend misplaced "$name unplaced"
    continue
  }
  if {[string match cpri_* $name]} {
    set side west
  } else {
    set side east
  }
  set at [expr {[$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "other")}]
  if {$at ne $side} {
    lappend misplaced "$name $at"
  }
  if {[regexp {^(test_mode|scan_en|scan_in|scan_out)} $name]} {
    set test_high [expr {max($test_high, [$box yMax])}]
  } elseif {$side eq "east"} {
    set fabric_low [expr {min($fabric_low, [$box yMin])}]
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] pins off their side, first [lindex $misplaced 0]" : "CPRI west, fabric, clocks and test east"}]
verdict test_pins [expr {$test_high <= $fabric_low}] \
  [format "test pins end at %.1f um, fabric and clock pins start at %.1f um" [um $test_high] [um $fabric_low]]

# ROUTING LAYERS
set tech [$db getTech]
set highest [lindex [split $signal_layers -] 1]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set top_level [[$tech findLayer M7] getRoutingLevel]
set database_top [$block getMaxRoutingLayer]
set layer_ok [expr {$highest_level <= $top_level && ($database_top <= 0 || $database_top <= $top_level)}]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && max([$shape getDX], [$shape getDY]) > 5 * $dbu} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set mesh_ok [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && ![dict exists $supply_layers M6] && ![dict exists $supply_layers M7]}]
verdict routing_layers [expr {$layer_ok && !$high_wires}] \
  "signals $signal_layers (top allowed M7), $high_wires signal wires above M7"
verdict power_layers $mesh_ok "supply straps and rails on [lsort [dict keys $supply_layers]]"

# SCAN
set scan_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\\?\[(\d+)\\?\]$} [$bterm getName] -> kind index]} {
    dict set scan_ports $kind $index $bterm
  }
}
set ports_ok [expr {[dict exists $scan_ports in] && [dict exists $scan_ports out] &&
  [dict size [dict get $scan_ports in]] == $scan_chains && [dict size [dict get $scan_ports out]] == $scan_chains}]
verdict scan_ports $ports_ok "$scan_chains scan inputs and outputs wanted"

# The input pins that a net reaches, also through the buffers, inverter pairs and delay cells
# that repair added.
proc loads_of {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[[$pin getInst] getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set next [[[$pin getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[loads_of $next]
      }
    } else {
      lappend found $pin
    }
  }
  return $found
}

# The net that finally drives a port, through buffers.
proc port_driver_net {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return none
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
      set iterm [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    } else {
      return [$inst getName]
    }
  }
  return deep
}

set stitched 0
set chain_report {}
set chain_faults {}
set chained 0
if {$ports_ok} {
  dict for {index bterm} [dict get $scan_ports in] {
    set net [$bterm getNet]
    set length 0
    set roots {}
    set last ""
    while {$net ne "NULL"} {
      set next ""
      foreach pin [loads_of $net] {
        if {[[$pin getMTerm] getName] eq "SI"} {
          set next [$pin getInst]
        }
      }
      if {$next eq ""} break
      incr length
      dict set roots [clock_root [$next findITerm CLK]] 1
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$length > 100000} break
    }
    if {$length} {
      set stitched 1
      incr chained $length
      lappend chain_report "$index:$length"
      if {[dict size $roots] != 1} {
        lappend chain_faults "chain $index crosses clock roots [dict keys $roots]"
      }
      if {[regexp {\.stage1(\$\w+)?$} [$last getName]]} {
        lappend chain_faults "chain $index ends on [$last getName]"
      }
      set reaches 0
      set port_net [port_driver_net [dict get $scan_ports out $index]]
      foreach pin [loads_of $net] {
        foreach out [[$pin getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] eq $port_net} {
            set reaches 1
          }
        }
      }
      if {!$reaches} {
        lappend chain_faults "chain $index does not reach scan_out\[$index\]"
      }
    }
  }
}
set scan_flops 0
set allowed 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    foreach pattern $scan_unchained {
      if {[string match $pattern [$inst getName]]} {
        incr allowed
      }
    }
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict scan_flops [expr {$scan_flops > 0 && !$plain_flops}] "$scan_flops scan flops, $plain_flops flops without scan"
if {$stitched} {
  if {$chained + $allowed != $scan_flops} {
    lappend chain_faults "[expr {$scan_flops - $chained - $allowed}] flops left off the chains"
  }
  verdict scan_chains [expr {[llength $chain_report] == $scan_chains && ![llength $chain_faults]}] \
    "lengths $chain_report, $chained of $scan_flops flops chained[expr {[llength $chain_faults] ? ", [join $chain_faults {, }]" : ""}]"
} else {
  puts "note  scan_chains            not stitched yet"
}

puts "$failures rules failed"
exit [expr {$failures ? 1 : 0}]

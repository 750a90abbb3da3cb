proc block_net {name} {
  [ord::get_db_block] findNet $name
}

proc inst_pin {name} {
  [ord::get_db_block] findITerm $name
}

proc net_of_pin {name} {
  [inst_pin $name] getNet
}

proc move_pin {pin net} {
  $pin disconnect
  $pin connect $net
}

# A cell moved by hand keeps the wire estimates of its old place until its nets change, so its
# pins are connected again.
proc place_cell {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      move_pin $pin $net
    }
  }
}

# Rising arrival at a pin at the slow corner, midway between early and late, as the clock report
# takes it. The pin properties mix the slow and fast scenes, which hid a 70 ps difference between
# the gates of the clock mux. The scene is that of the main mode unless arrival_scene names another.
proc pin_arrival {name} {
  global main_mode arrival_scene
  set scene [expr {[info exists arrival_scene] ? $arrival_scene : "ss_$main_mode"}]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $name]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $name in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc is_tree_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# The pll_clk trunk's head and the buffer below it may take a delay cell (trunk_head_masters). The
# mode B delay cells on the same root net belong to the clock mux.
proc is_trunk_buffer {inst} {
  global trunk_head_masters
  if {[string match u_clock_ctrl.* [$inst getName]]} {
    return 0
  }
  expr {[is_tree_buffer $inst] || [[$inst getMaster] getName] in $trunk_head_masters}
}

# The buffers and the sinks below a clock net, down to the next clock gate.
proc tree_below {net} {
  set buffers {}
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach pin [$current getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_tree_buffer $inst]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend sinks $pin
        }
      }
    }
    set frontier $next
  }
  list $buffers $sinks
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    if {[[[$pin getInst] getMaster] isBlock]} continue
    if {[string match ICG* [[[$pin getInst] getMaster] getName]]} continue
    set sum [expr {$sum + [pin_arrival [$pin getName]]}]
    incr count
  }
  expr {$count ? $sum / $count : 0.0}
}

proc register_mean {net} {
  mean_arrival [lindex [tree_below $net] 1]
}

# Earliest and latest arrival of the register and macro clock pins below a net, through buffers
# and clock gates, as the clock report counts them.
proc sink_range {net} {
  set low 1e9
  set high -1e9
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach pin [lindex [tree_below $current] 1] {
        set master [[$pin getInst] getMaster]
        set name [$master getName]
        if {[string match ICG* $name]} {
          lappend next [[[$pin getInst] findITerm GCLK] getNet]
          continue
        }
        if {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL)} $name]} continue
        set arrival [pin_arrival [$pin getName]]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
      }
    }
    set frontier $next
  }
  if {$high < $low} {
    error "no register below [$net getName]"
  }
  list $low $high
}

# Walks up the buffer chain in front of a pin and moves the pin to the chain net whose arrival is
# nearest to the wanted one. The buffers left without loads are removed.
proc retap {pin_name wanted stop_net} {
  set pin [inst_pin $pin_name]
  set best [$pin getNet]
  set best_error 1e9
  set net $best
  while {1} {
    set driver [$net getFirstOutput]
    set arrival [expr {$driver eq "NULL" ? 0.0 : [pin_arrival [$driver getName]]}]
    if {$driver eq "NULL"} {
      set arrival [pin_arrival $pin_name]
    }
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    # An inverter ends the walk, since a pin above it would take the other edge.
    if {$net eq $stop_net || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set old [$pin getNet]
  if {$best ne $old} {
    move_pin $pin $best
    remove_dead_buffers $best
  }
  return [$best getName]
}

# The scan twin of a flop master, or the master itself.
proc scan_twin {master} {
  global scan_pairs
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
    return $master
  }
  if {![dict exists $scan_pairs $base]} {
    return $master
  }
  [ord::get_db] findMaster "[dict get $scan_pairs $base]_$suffix"
}

# Every flop becomes its scan twin under the same name. The scan input is tied low until the
# chains are stitched, so the logic stays equal to the synthesized netlist.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
  set tie [odb::dbInst_create $block $tie_master scan_tie_low]
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L] connect $tie_net
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq $master} continue
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr count
  }
  puts "Swapped $count flops for their scan twins"
}

proc unchained {name} {
  global scan_unchained
  foreach pattern $scan_unchained {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {block name} {
  foreach bterm [$block getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return [$bterm getNet]
    }
  }
  error "no port $name"
}

# Stitch the scan flops of each clock domain into chains by location. Each domain gets a share
# of the chains by its flop count, and each chain runs in a serpentine through its flops. A
# chain must never end on the first stage of a synchronizer.
proc stitch_scan_chains {} {
  global scan_chains main_mode scan_unchained
  set block [ord::get_db_block]

  set_mode $main_mode
  set domains {}
  set skipped {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[unchained [$inst getName]]} {
      lappend skipped "[$inst getName] (kept off)"
      continue
    }
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"] clocks]
    set domain [lsort [lmap clock $clocks { get_name $clock }]]
    if {$domain ni {pll_clk core_clk cpri_clk}} {
      lappend skipped "[$inst getName] ($domain)"
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains $domain [list $x $y $inst]
  }

  set total 0
  dict for {domain flops} $domains {
    incr total [llength $flops]
  }
  set shares {}
  dict for {domain flops} $domains {
    dict set shares $domain [expr {max(1, int(round(double($scan_chains) * [llength $flops] / $total)))}]
  }
  set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
  dict incr shares $largest [expr {$scan_chains - [tcl::mathop::+ {*}[dict values $shares]]}]

  set row_pitch [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set chain 0
  set tie_net [$block findNet scan_tie_low]
  set test_mode [port_net $block test_mode]
  dict for {domain flops} $domains {
    set ordered {}
    foreach flop [lsort -integer -index 1 $flops] {
      lassign $flop x y inst
      set band [expr {$y / $row_pitch}]
      lappend ordered [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $flop 2 }]
    set count [dict get $shares $domain]
    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
      if {[regexp {\.stage1(\$\w+)?$} [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      }
      set previous [port_net $block "scan_in\[$chain\]"]
      foreach inst $members {
        set pin [$inst findITerm SI]
        $pin disconnect
        $pin connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
          [$inst findITerm QN] connect $previous
        }
      }

      # The scan output stays low in functional mode, as the RTL drives it.
      set output [port_net $block "scan_out\[$chain\]"]
      foreach pin [$output getITerms] {
        if {[$pin isOutputSignal]} {
          set driver [$pin getInst]
          $pin disconnect
          set used 0
          foreach term [$driver getITerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term isConnected]} {
              incr used
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
      set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$chain"]
      [$gate findITerm A] connect $test_mode
      [$gate findITerm B] connect $previous
      [$gate findITerm Y] connect $output
      lassign [[lindex $members end] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      puts "Scan chain $chain: $domain, [llength $members] flops"
      incr chain
    }
  }

  # Buffers that placement hung on the tie net now drive nothing.
  remove_dead_buffers $tie_net
  puts "[llength $skipped] scan flops outside the three domains stay off the chains: [lrange $skipped 0 9]"
}

# Remove the buffers behind a net that lead to no load, and count the loads left.
proc remove_dead_buffers {net} {
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [remove_dead_buffers $output] == 0} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
          odb::dbNet_destroy $output
        }
        continue
      }
    }
    incr loads
  }
  incr loads [llength [$net getBTerms]]
  return $loads
}

# Clock arrival by tree level, at SS in mode B: for each level below the pll_clk root, the mean
# arrival at the outputs of the tree's buffers on that level, and the register sinks' mean. Levels
# follow the tree from the pll_clk port through buffers, the clock mux gates and clock gates.
# Diagnosis only; the clock report gives insertion and skew.
#
# Environment: LAYOUT_DB, SPEF_SS (optional: estimated from placement without it), TREE_REPORT
set with_fast_corner 0
source flow/setup.tcl
source flow/clock_tree.tcl
set clock_tree_built 1
load_stage $::env(LAYOUT_DB)
set_wire_rc -clock -layer M5
set_mode $main_mode
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_SS)] && $::env(SPEF_SS) ne ""} {
  read_spef -corner ss_$main_mode $::env(SPEF_SS)
  set parasitics "extracted ($::env(SPEF_SS))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set root [$block findBTerm pll_clk]
if {$root eq "NULL"} { error "tree_delay: no port pll_clk" }
set frontier [list [list [$root getNet] 0]]
set seen {}
array set arrivals {}
array set wire {}
array set counts {}
while {[llength $frontier]} {
  set next {}
  foreach item $frontier {
    lassign $item net level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend out $other }
      }
      if {[$inst isBlock] || [string match {*DFF*} $master] || [string match SDF* $master]} {
        if {[[$iterm getMTerm] getName] in {CLK clk}} {
          lappend arrivals(sink,$level) [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
        continue
      }
      if {[llength $out] != 1} continue
      set pin "[$inst getName]/[[[lindex $out 0] getMTerm] getName]"
      if {[catch {pin_arrival $pin} value]} continue
      lappend arrivals(out,[expr {$level + 1}]) $value
      lappend next [list [[lindex $out 0] getNet] [expr {$level + 1}]]
    }
  }
  set frontier $next
}

proc mean {values} {
  if {![llength $values]} { return "-" }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set handle [open $::env(TREE_REPORT) w]
puts $handle "Clock arrival by level below pll_clk, mode B at SS, parasitics $parasitics."
puts $handle "$::env(LAYOUT_DB)"
puts $handle [format "%-5s %7s %9s %7s %9s" level buffers mean_ps sinks mean_ps]
for {set level 1} {$level < 40} {incr level} {
  set b [expr {[info exists arrivals(out,$level)] ? $arrivals(out,$level) : {}}]
  set s [expr {[info exists arrivals(sink,$level)] ? $arrivals(sink,$level) : {}}]
  if {![llength $b] && ![llength $s]} continue
  puts $handle [format "%-5d %7d %9s %7d %9s" $level [llength $b] [mean $b] [llength $s] [mean $s]]
}
close $handle

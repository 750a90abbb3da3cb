# Where the static drop builds up: solves one rail of a final layout with a chosen group of layers
# and cuts made almost lossless, so that the change of the worst drop against the full solve is
# the share of that group. Diagnosis only; the drop of record is sign-off's ir check.
#
# Environment:
#   IR_DB       final database
#   IR_NET      VDD or VSS
#   IR_POWER    instance power table (instance, cell, ..., total_w), as sign-off's power check writes
#   IR_SOURCES  feed points of the net, one "x y" in um per line, each a 1.6 um square on M9
#   IR_LOSSLESS layers and cut layers set to 1e-5 ohm, e.g. "M8 V8 M9"; empty for the full solve
#   IR_OUT      voltage file
#
# Sheet resistance of each layer and resistance of one cut, in ohm, as sign-off's ir check sets
# them from the kit's extraction rules (M8 and M9 have none in the technology LEF).
set ohms {V0 0.0 M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
          V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3 Pad 0.401}

source tools/power_hooks.tcl
set net_name $::env(IR_NET)
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $net_name]
set lossless [split [string trim $::env(IR_LOSSLESS)]]
dict for {layer value} $ohms {
  if {$layer in $lossless} { set value 1e-5 }
  [$tech findLayer $layer] setResistance $value
}
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$other getName] -voltage 0.7 }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}

set table [open $::env(IR_POWER)]
gets $table
set count 0
while {[gets $table line] >= 0} {
  set fields [split $line "\t"]
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} { error "ir_breakdown: no instance [lindex $fields 0]" }
  set_instance_power $inst [lindex $fields end]
  incr count
}
close $table
puts "ir_breakdown: power of $count instances"

# The net's own pins become wires, and the feed points become its one pin.
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if {$port eq ""} { set port [odb::dbBTerm_create $net ir_feed] }
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
set units [$block getDbUnitsPerMicron]
set feeds [open $::env(IR_SOURCES)]
set points 0
while {[gets $feeds line] >= 0} {
  lassign $line x y
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]
  set half [expr {round(0.8 * $units)}]
  odb::dbBox_create $pin $m9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  incr points
}
close $feeds
if {$points == 0} { error "ir_breakdown: no feed points" }
$pin setPlacementStatus FIRM
puts "ir_breakdown: $points feed points, lossless: [expr {$lossless eq {} ? {none} : $lossless}]"
analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)

source flow/setup.tcl

read_db $::env(LAYOUT_DB)

# DELAY CHAIN
# Six delay cells go in front of the enable of the lane 1 clock gate, whose setup slack at SS is
# about 110 ps in mode_b and 140 ps in mode_a on R24.
set enable [get_pins {u_lane\[1\].u_gate.u_icg/ENA}]
set location [[[ord::get_db_block] findInst {u_lane[1].u_gate.u_icg}] getLocation]
set x [expr {[lindex $location 0] / 1000.0}]
set y [expr {[lindex $location 1] / 1000.0}]
for {set step 0} {$step < 6} {incr step} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $enable -location [list $x $y] \
    -buffer_name late_enable -net_name late_enable
}

write_db $::env(LATE_ENABLE_DB)

# Written by make views (scripts/views/standalone_sdc.py) from constraints/scan_shift.sdc and the files it
# sources, for layout R58. It reads no file and names none.

# Corner of the arrivals below: SS or FF
if {![info exists timing_corner] || $timing_corner ni {SS FF}} {
  error "set timing_corner to SS or FF before reading this file"
}

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 20 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# TEST PINS
# Shift mode: scan_clk drives every root and each flop takes its scan input. The PHY and the
# fabric hold the functional inputs still while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n cpri_rst_n}]
set_case_analysis 0 [get_ports {cpri_rx_data[*] cpri_rx_k[*] cpri_rx_lock up_tready cfg_tdata[*] cfg_tvalid}]

# The divider flop stays off the chains, and the floorplan stage ties its scan input to the value
# that leaves the divided clock low in shift, so the mode A gate's latch is open and takes the
# enable that test_mode holds low.
set_case_analysis 0 [get_pins u_clock_ctrl.u_half_buf.u_buf/Y]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a single Liberty view, so their own delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x32}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DESIGN RULES
set_max_fanout 32 [current_design]
set_max_transition 150 [current_design]

# SCAN PORTS
# The scan_clk budgets count from the scan_clk arrival at the register nearest the mean of its
# tree, taken from layout R58 (6_final.def, sha256 fcef937cc9fc115f90ff405765630d3af765b84d55b2b3c947513e3292ad331d) with the
# sign-off extraction. Register, early and late arrival in ps:
#   SS  u_lane[0].u_fft.prb_data[1]$_DFFE_PP_/CLK  414.478  490.978
#   FF  u_precomp.third_state[5][2]$_DFFE_PP_/CLK  245.980  287.693
# A -max budget adds the late arrival, a -min budget the early one.
set outside_arrival [dict get {SS {414.478 490.978} FF {245.980 287.693}} $timing_corner]

set_input_delay -clock scan_clk -min [expr {0 + [lindex $outside_arrival 0]}] [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -max [expr {4000 + [lindex $outside_arrival 1]}] [get_ports {scan_in[*]}]
set_output_delay -clock scan_clk -min [expr {0 - [lindex $outside_arrival 0]}] [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -max [expr {4000 - [lindex $outside_arrival 1]}] [get_ports {scan_out[*]}]

# ROUTED TREE
set_propagated_clock [all_clocks]

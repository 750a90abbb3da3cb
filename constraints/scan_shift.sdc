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

source constraints/electrical.sdc

# SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]

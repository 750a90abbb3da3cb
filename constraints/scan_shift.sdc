# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The divider still runs in shift and clocks the enable flop of the mode A gate.
create_generated_clock -name scan_half_clk -source [get_ports scan_clk] -master_clock scan_clk \
  -divide_by 2 [get_pins u_clock_ctrl.u_half_buf.u_buf/Y]

set_clock_uncertainty -setup 20 [get_clocks {scan_clk scan_half_clk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_half_clk}]

# TEST PINS
# Shift mode: scan_clk drives every root and each flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/electrical.sdc

# SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The fabric and CPRI ports stay live while the chains shift, so they get the scan budget too.
set other_inputs [get_ports {rst_n cpri_rst_n cpri_rx_data[*] cpri_rx_k[*] cpri_rx_lock up_tready cfg_tdata[*] cfg_tvalid}]
set other_outputs [get_ports {up_tdata[*] up_tkeep[*] up_tlast up_tvalid cfg_tready}]
set_input_delay {*}$outside -min 0 $other_inputs
set_input_delay {*}$outside -max 4000 $other_inputs
set_output_delay {*}$outside -min 0 $other_outputs
set_output_delay {*}$outside -max 4000 $other_outputs

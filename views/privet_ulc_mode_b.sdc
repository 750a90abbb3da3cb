# Written by make views (scripts/views/standalone_sdc.py) from constraints/mode_b.sdc and the files it
# sources, for layout R58. It reads no file and names none.

# Corner of the arrivals below: SS or FF
if {![info exists timing_corner] || $timing_corner ni {SS FF}} {
  error "set timing_corner to SS or FF before reading this file"
}

set core_divide 1
set cpri_period 4069.010

# PLL CLOCK
create_clock -name pll_clk -period 678.168 [get_ports pll_clk]

create_generated_clock -name pll_half_clk -source [get_ports pll_clk] -master_clock pll_clk \
  -divide_by 2 [get_pins u_clock_ctrl.u_half_buf.u_buf/Y]

# CORE CLOCK
create_generated_clock -name core_clk -source [get_ports pll_clk] -master_clock pll_clk \
  -divide_by $core_divide [get_pins u_clock_ctrl.u_core_mux.u_or/Y]

# The rate register opens one gate of the core clock mux and holds the other shut. Only the
# branch of this mode may reach core_clk, otherwise the generated clock could take its latency
# from the wrong source.
if {$core_divide == 1} {
  set_disable_timing -from CLK -to GCLK [get_cells u_clock_ctrl.u_core_mux.u_gate_a.u_icg]
} else {
  set_disable_timing -from CLK -to GCLK [get_cells u_clock_ctrl.u_core_mux.u_gate_b.u_icg]
}

# CPRI CLOCK
create_clock -name cpri_clk -period $cpri_period [get_ports cpri_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 20 [get_clocks {pll_clk pll_half_clk core_clk}]
set_clock_uncertainty -hold 8 [get_clocks {pll_clk pll_half_clk core_clk cpri_clk}]
set_clock_uncertainty -setup [expr {ceil(2.5 * $cpri_period) / 100.0}] [get_clocks cpri_clk]

# TEST PINS
# Functional operation keeps the scan clock out of the roots and never shifts. The tester holds
# the scan inputs still outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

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

# CPRI RECEIVE
set cpri_inputs [get_ports {cpri_rx_data[*] cpri_rx_k[*] cpri_rx_lock}]
set_input_delay -clock cpri_clk -min 0 $cpri_inputs
set_input_delay -clock cpri_clk -max [expr {0.5 * $cpri_period}] $cpri_inputs

# FABRIC PORTS
# The pll_clk budgets count from the pll_clk arrival at the register nearest the mean of its
# tree, taken from layout R58 (6_final.def, sha256 fcef937cc9fc115f90ff405765630d3af765b84d55b2b3c947513e3292ad331d) with the
# sign-off extraction. Register, early and late arrival in ps:
#   SS  u_cfg_parser.stage_slot[10]$_DFFE_PP_/CLK  346.468  404.419
#   FF  u_cfg_regs.g_set[2].present.coef[111]$_DFFE_PP_/CLK  207.325  239.280
# A -max budget adds the late arrival, a -min budget the early one.
set outside_arrival [dict get {SS {346.468 404.419} FF {207.325 239.280}} $timing_corner]

set fabric_inputs [get_ports {up_tready cfg_tdata[*] cfg_tvalid}]
set_input_delay -clock pll_clk -min [expr {0 + [lindex $outside_arrival 0]}] $fabric_inputs
set_input_delay -clock pll_clk -max [expr {270 + [lindex $outside_arrival 1]}] $fabric_inputs

set fabric_outputs [get_ports {up_tdata[*] up_tkeep[*] up_tlast up_tvalid cfg_tready}]
set_output_delay -clock pll_clk -min [expr {0 - [lindex $outside_arrival 0]}] $fabric_outputs
set_output_delay -clock pll_clk -max [expr {300 - [lindex $outside_arrival 1]}] $fabric_outputs

# CPRI CROSSINGS
set core_side [get_clocks {core_clk pll_clk pll_half_clk}]
# The first flop of a synchronizer is a lone register named stage1, unlike the indexed stage1
# registers of the multiplier pipelines. They are split by the domain they sample into, so that no
# exception reaches a path from a register of their own domain (their synchronous reset).
# Each pattern keeps its alternatives inside a group, because the sign-off timer applies a
# top-level alternative to the last branch alone and found only that branch's pins.
set cpri_synchronizers [concat \
  [get_pins -regexp {u_cdc_fifo\.(gray_sync\[\d+\]\.u_rd_gray|u_rd_busy|u_rd_ack)\.stage1(\$\w+)?/D}] \
  [get_pins -regexp {u_cpri_rx\.u_mode_sync\.stage1(\$\w+)?/D}]]
set core_synchronizers [concat \
  [get_pins -regexp {u_cdc_fifo\.(gray_sync\[\d+\]\.u_wr_gray|u_wr_busy|u_wr_ack)\.stage1(\$\w+)?/D}] \
  [get_pins -regexp {u_cfg_regs\.u_\w+_sync\.stage1(\$\w+)?/D}]]

# Gray pointers, reset handshakes and status levels enter a two-flop synchronizer. The bound keeps
# the bits of a pointer within one core clock period of each other, and hold has no meaning
# between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks cpri_clk] -to $core_synchronizers 678.168
# No hold check from cpri_clk into the core synchronizers
set_false_path -hold -from [get_clocks cpri_clk] -to $core_synchronizers
# The same bound towards the cpri_clk synchronizers
set_max_delay -ignore_clock_latency -from $core_side -to $cpri_synchronizers 678.168
# No hold check from the core clocks into the cpri_clk synchronizers
set_false_path -hold -from $core_side -to $cpri_synchronizers

# The FIFO words are written at least two core cycles before the read side sees the pointer
# that covers them, so a path one period long from the storage to the read register is safe.
set fifo_storage [get_cells u_cdc_fifo.memory*]
set_max_delay -ignore_clock_latency -from $fifo_storage -to [get_clocks core_clk] 678.168
# The storage holds still for two core cycles around each read, so hold cannot fail
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]

# RESETS
# rst_n and cpri_rst_n are asynchronous and enter reset synchronizers. The bound keeps their
# wires short.
set_max_delay -from [get_ports {rst_n cpri_rst_n}] 678.168
# The reset inputs are asynchronous, so hold against any clock has no meaning
set_false_path -hold -from [get_ports {rst_n cpri_rst_n}]

# ROUTED TREE
set_propagated_clock [all_clocks]

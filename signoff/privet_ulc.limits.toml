kind = "block"
kit = "asap7"
cells = 170000  # a ceiling at twice the planned 85,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_2048x39 = 3.5
fakeram7_256x32 = 1.0

# CLOCKS
[[timing.clock]]
name = "pll_clk"
modes = ["mode_a", "mode_b"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["mode_b"]
period_ns = 0.678168
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "core_clk"
modes = ["mode_a"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pll_half_clk"
modes = ["mode_a", "mode_b"]
period_ns = 1.356337
uncertainty_ns = [0.008, 0.020]
optional = true

[[timing.clock]]
name = "cpri_clk"
modes = ["mode_b"]
period_ns = 4.069010
uncertainty_ns = [0.008, 0.101725]

[[timing.clock]]
name = "cpri_clk"
modes = ["mode_a"]
period_ns = 8.138021
uncertainty_ns = [0.008, 0.203451]

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.020]

# CPRI RECEIVE, WEST
[[timing.port]]
name = ["cpri_rx_*"]
modes = ["mode_a", "mode_b"]
input_pct = [0, 50]
against = "pin"

# FABRIC, EAST
[[timing.port]]
name = ["up_*", "cfg_*"]
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]

# SCAN
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# BENCH FIGURES
[[goal]]
figure = "bench_lane_symbol_cycles"
max = 50000

[[goal]]
figure = "bench_window_latency_ns"
max = 72000

[[goal]]
figure = "bench_rate_switch_ns"
max = 100

# OUTLINE
# The 1.5:1 outline that 63% starting utilization gives the frozen RTL (cells with their scan
# twins and every SRAM): a 243 x 365 um core with its ring, 90,162 um2 of die. The bar leaves
# 0.6% for a change of synthesis after the freeze.
[[goal]]
figure = "die_area_um2"
max = 90700

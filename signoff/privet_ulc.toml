include = "signoff/privet_ulc.limits.toml"
design = "design.json"
# The final netlist simulates about three times slower than the synthesized one when the machine
# is quiet (workload: 0.93 against 2.6 us of design time a second with 2 jobs) and about four
# times slower under load, because sign-off's simulator build orders its register updates along
# the scan chains (runs/gatesim.rst). With 14 jobs side by side on R33 the final reset_cpri runs
# (1,000 us) took 3,811 to 4,676 s; 80 minutes a simulation (patience 4) is the least that passed.
patience = 4

# The project holds the static drop to 2% of the supply on each rail, tighter than the
# specification's 3%, so that the gateway keeps 1% for its own grid between its bumps and the
# block's feed points (integration notes, Supply and IR drop). Sign-off refuses 'ir_drop_pct = 2.0'
# under [limits] here, since the included limits file sets it already; scripts/ir_limit holds its
# drop figures to 2.0% in make signoff's checks (signoff/pending, ir_drop_limit).
[vars]
build = "build/privet_ulc"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "mode_b"
sdc = ["constraints/mode_b.sdc"]

[[mode]]
name = "mode_a"
sdc = ["constraints/mode_a.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# MEMORIES
# Our own models replace the kit's, which ORs the write data into the stored word.
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so only the layout has them"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "cpri_rst_n"]
reason = "asynchronous resets, each synchronized by two flip-flops into every clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_ctrl.mode_b"]
reason = "the rate mode level, read by the CPRI receiver through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "set before a test and held for all of it, low in operation"

[[crossing]]
scheme = "synchroniser"
from = ["u_cpri_rx.lock_loss_toggle", "u_cdc_fifo.overflow_toggle", "u_cpri_rx.locked", "u_cdc_fifo.wr_reset_age*"]
reason = "status toggles, the lock level and the toggle mask (the write side in reset) from the cpri_clk side, read in the pll_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.wr_gray*", "u_cdc_fifo.rd_gray*"]
reason = "Gray-coded write and read pointers of the CDC FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc_fifo.wr_busy", "u_cdc_fifo.rd_busy", "u_cdc_fifo.wr_ack", "u_cdc_fifo.rd_ack"]
reason = "reset handshake of the CDC FIFO, so the read side waits until the cpri_clk side has seen rst_n"

[[crossing]]
scheme = "qualified"
from = ["u_cdc_fifo.*"]
reason = "CDC FIFO entries, read only where the synchronized write pointer shows them written"

# HAND-OFF VIEWS
# make views writes them from the final layout. The large ones (GDS, netlists, SPEF) are not
# committed, and the manifest holds their checksums.
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/views/*.sdc"

[[rebuilt]]
committed = "views/clocks.rpt"
built = "build/views/clocks.rpt"

[[rebuilt]]
committed = "views/manifest.sha256"
built = "build/views/manifest.sha256"

# POWER
[power]
# Feed points on the M9 straps under 16 um bump pads, each rail's bumps on a 50 um pitch.
# Written by scripts/power_sources.py from the final DEF.
sources.VDD = [["M9", 28.480, 18.000], ["M9", 28.480, 20.000], ["M9", 28.480, 22.000], ["M9", 28.480, 24.000], ["M9", 28.480, 26.000], ["M9", 28.480, 28.000], ["M9", 28.480, 30.000], ["M9", 28.480, 32.000], ["M9", 22.080, 18.000], ["M9", 22.080, 20.000], ["M9", 22.080, 22.000], ["M9", 22.080, 24.000], ["M9", 22.080, 26.000], ["M9", 22.080, 28.000], ["M9", 22.080, 30.000], ["M9", 22.080, 32.000], ["M9", 79.680, 18.000], ["M9", 79.680, 20.000], ["M9", 79.680, 22.000], ["M9", 79.680, 24.000], ["M9", 79.680, 26.000], ["M9", 79.680, 28.000], ["M9", 79.680, 30.000], ["M9", 79.680, 32.000], ["M9", 73.280, 18.000], ["M9", 73.280, 20.000], ["M9", 73.280, 22.000], ["M9", 73.280, 24.000], ["M9", 73.280, 26.000], ["M9", 73.280, 28.000], ["M9", 73.280, 30.000], ["M9", 73.280, 32.000], ["M9", 130.880, 18.000], ["M9", 130.880, 20.000], ["M9", 130.880, 22.000], ["M9", 130.880, 24.000], ["M9", 130.880, 26.000], ["M9", 130.880, 28.000], ["M9", 130.880, 30.000], ["M9", 130.880, 32.000], ["M9", 124.480, 18.000], ["M9", 124.480, 20.000], ["M9", 124.480, 22.000], ["M9", 124.480, 24.000], ["M9", 124.480, 26.000], ["M9", 124.480, 28.000], ["M9", 124.480, 30.000], ["M9", 124.480, 32.000], ["M9", 118.080, 18.000], ["M9", 118.080, 20.000], ["M9", 118.080, 22.000], ["M9", 118.080, 24.000], ["M9", 118.080, 26.000], ["M9", 118.080, 28.000], ["M9", 118.080, 30.000], ["M9", 118.080, 32.000], ["M9", 182.080, 18.000], ["M9", 182.080, 20.000], ["M9", 182.080, 22.000], ["M9", 182.080, 24.000], ["M9", 182.080, 26.000], ["M9", 182.080, 28.000], ["M9", 182.080, 30.000], ["M9", 182.080, 32.000], ["M9", 175.680, 18.000], ["M9", 175.680, 20.000], ["M9", 175.680, 22.000], ["M9", 175.680, 24.000], ["M9", 175.680, 26.000], ["M9", 175.680, 28.000], ["M9", 175.680, 30.000], ["M9", 175.680, 32.000], ["M9", 169.280, 18.000], ["M9", 169.280, 20.000], ["M9", 169.280, 22.000], ["M9", 169.280, 24.000], ["M9", 169.280, 26.000], ["M9", 169.280, 28.000], ["M9", 169.280, 30.000], ["M9", 169.280, 32.000], ["M9", 226.880, 18.000], ["M9", 226.880, 20.000], ["M9", 226.880, 22.000], ["M9", 226.880, 24.000], ["M9", 226.880, 26.000], ["M9", 226.880, 28.000], ["M9", 226.880, 30.000], ["M9", 226.880, 32.000], ["M9", 220.480, 18.000], ["M9", 220.480, 20.000], ["M9", 220.480, 22.000], ["M9", 220.480, 24.000], ["M9", 220.480, 26.000], ["M9", 220.480, 28.000], ["M9", 220.480, 30.000], ["M9", 220.480, 32.000], ["M9", 28.480, 68.000], ["M9", 28.480, 70.000], ["M9", 28.480, 72.000], ["M9", 28.480, 74.000], ["M9", 28.480, 76.000], ["M9", 28.480, 78.000], ["M9", 28.480, 80.000], ["M9", 28.480, 82.000], ["M9", 22.080, 68.000], ["M9", 22.080, 70.000], ["M9", 22.080, 72.000], ["M9", 22.080, 74.000], ["M9", 22.080, 76.000], ["M9", 22.080, 78.000], ["M9", 22.080, 80.000], ["M9", 22.080, 82.000], ["M9", 79.680, 68.000], ["M9", 79.680, 70.000], ["M9", 79.680, 72.000], ["M9", 79.680, 74.000], ["M9", 79.680, 76.000], ["M9", 79.680, 78.000], ["M9", 79.680, 80.000], ["M9", 79.680, 82.000], ["M9", 73.280, 68.000], ["M9", 73.280, 70.000], ["M9", 73.280, 72.000], ["M9", 73.280, 74.000], ["M9", 73.280, 76.000], ["M9", 73.280, 78.000], ["M9", 73.280, 80.000], ["M9", 73.280, 82.000], ["M9", 130.880, 68.000], ["M9", 130.880, 70.000], ["M9", 130.880, 72.000], ["M9", 130.880, 74.000], ["M9", 130.880, 76.000], ["M9", 130.880, 78.000], ["M9", 130.880, 80.000], ["M9", 130.880, 82.000], ["M9", 124.480, 68.000], ["M9", 124.480, 70.000], ["M9", 124.480, 72.000], ["M9", 124.480, 74.000], ["M9", 124.480, 76.000], ["M9", 124.480, 78.000], ["M9", 124.480, 80.000], ["M9", 124.480, 82.000], ["M9", 118.080, 68.000], ["M9", 118.080, 70.000], ["M9", 118.080, 72.000], ["M9", 118.080, 74.000], ["M9", 118.080, 76.000], ["M9", 118.080, 78.000], ["M9", 118.080, 80.000], ["M9", 118.080, 82.000], ["M9", 182.080, 68.000], ["M9", 182.080, 70.000], ["M9", 182.080, 72.000], ["M9", 182.080, 74.000], ["M9", 182.080, 76.000], ["M9", 182.080, 78.000], ["M9", 182.080, 80.000], ["M9", 182.080, 82.000], ["M9", 175.680, 68.000], ["M9", 175.680, 70.000], ["M9", 175.680, 72.000], ["M9", 175.680, 74.000], ["M9", 175.680, 76.000], ["M9", 175.680, 78.000], ["M9", 175.680, 80.000], ["M9", 175.680, 82.000], ["M9", 169.280, 68.000], ["M9", 169.280, 70.000], ["M9", 169.280, 72.000], ["M9", 169.280, 74.000], ["M9", 169.280, 76.000], ["M9", 169.280, 78.000], ["M9", 169.280, 80.000], ["M9", 169.280, 82.000], ["M9", 226.880, 68.000], ["M9", 226.880, 70.000], ["M9", 226.880, 72.000], ["M9", 226.880, 74.000], ["M9", 226.880, 76.000], ["M9", 226.880, 78.000], ["M9", 226.880, 80.000], ["M9", 226.880, 82.000], ["M9", 220.480, 68.000], ["M9", 220.480, 70.000], ["M9", 220.480, 72.000], ["M9", 220.480, 74.000], ["M9", 220.480, 76.000], ["M9", 220.480, 78.000], ["M9", 220.480, 80.000], ["M9", 220.480, 82.000], ["M9", 28.480, 118.000], ["M9", 28.480, 120.000], ["M9", 28.480, 122.000], ["M9", 28.480, 124.000], ["M9", 28.480, 126.000], ["M9", 28.480, 128.000], ["M9", 28.480, 130.000], ["M9", 28.480, 132.000], ["M9", 22.080, 118.000], ["M9", 22.080, 120.000], ["M9", 22.080, 122.000], ["M9", 22.080, 124.000], ["M9", 22.080, 126.000], ["M9", 22.080, 128.000], ["M9", 22.080, 130.000], ["M9", 22.080, 132.000], ["M9", 79.680, 118.000], ["M9", 79.680, 120.000], ["M9", 79.680, 122.000], ["M9", 79.680, 124.000], ["M9", 79.680, 126.000], ["M9", 79.680, 128.000], ["M9", 79.680, 130.000], ["M9", 79.680, 132.000], ["M9", 73.280, 118.000], ["M9", 73.280, 120.000], ["M9", 73.280, 122.000], ["M9", 73.280, 124.000], ["M9", 73.280, 126.000], ["M9", 73.280, 128.000], ["M9", 73.280, 130.000], ["M9", 73.280, 132.000], ["M9", 130.880, 118.000], ["M9", 130.880, 120.000], ["M9", 130.880, 122.000], ["M9", 130.880, 124.000], ["M9", 130.880, 126.000], ["M9", 130.880, 128.000], ["M9", 130.880, 130.000], ["M9", 130.880, 132.000], ["M9", 124.480, 118.000], ["M9", 124.480, 120.000], ["M9", 124.480, 122.000], ["M9", 124.480, 124.000], ["M9", 124.480, 126.000], ["M9", 124.480, 128.000], ["M9", 124.480, 130.000], ["M9", 124.480, 132.000], ["M9", 118.080, 118.000], ["M9", 118.080, 120.000], ["M9", 118.080, 122.000], ["M9", 118.080, 124.000], ["M9", 118.080, 126.000], ["M9", 118.080, 128.000], ["M9", 118.080, 130.000], ["M9", 118.080, 132.000], ["M9", 182.080, 118.000], ["M9", 182.080, 120.000], ["M9", 182.080, 122.000], ["M9", 182.080, 124.000], ["M9", 182.080, 126.000], ["M9", 182.080, 128.000], ["M9", 182.080, 130.000], ["M9", 182.080, 132.000], ["M9", 175.680, 118.000], ["M9", 175.680, 120.000], ["M9", 175.680, 122.000], ["M9", 175.680, 124.000], ["M9", 175.680, 126.000], ["M9", 175.680, 128.000], ["M9", 175.680, 130.000], ["M9", 175.680, 132.000], ["M9", 169.280, 118.000], ["M9", 169.280, 120.000], ["M9", 169.280, 122.000], ["M9", 169.280, 124.000], ["M9", 169.280, 126.000], ["M9", 169.280, 128.000], ["M9", 169.280, 130.000], ["M9", 169.280, 132.000], ["M9", 226.880, 118.000], ["M9", 226.880, 120.000], ["M9", 226.880, 122.000], ["M9", 226.880, 124.000], ["M9", 226.880, 126.000], ["M9", 226.880, 128.000], ["M9", 226.880, 130.000], ["M9", 226.880, 132.000], ["M9", 220.480, 118.000], ["M9", 220.480, 120.000], ["M9", 220.480, 122.000], ["M9", 220.480, 124.000], ["M9", 220.480, 126.000], ["M9", 220.480, 128.000], ["M9", 220.480, 130.000], ["M9", 220.480, 132.000], ["M9", 28.480, 168.000], ["M9", 28.480, 170.000], ["M9", 28.480, 172.000], ["M9", 28.480, 174.000], ["M9", 28.480, 176.000], ["M9", 28.480, 178.000], ["M9", 28.480, 180.000], ["M9", 28.480, 182.000], ["M9", 22.080, 168.000], ["M9", 22.080, 170.000], ["M9", 22.080, 172.000], ["M9", 22.080, 174.000], ["M9", 22.080, 176.000], ["M9", 22.080, 178.000], ["M9", 22.080, 180.000], ["M9", 22.080, 182.000], ["M9", 79.680, 168.000], ["M9", 79.680, 170.000], ["M9", 79.680, 172.000], ["M9", 79.680, 174.000], ["M9", 79.680, 176.000], ["M9", 79.680, 178.000], ["M9", 79.680, 180.000], ["M9", 79.680, 182.000], ["M9", 73.280, 168.000], ["M9", 73.280, 170.000], ["M9", 73.280, 172.000], ["M9", 73.280, 174.000], ["M9", 73.280, 176.000], ["M9", 73.280, 178.000], ["M9", 73.280, 180.000], ["M9", 73.280, 182.000], ["M9", 130.880, 168.000], ["M9", 130.880, 170.000], ["M9", 130.880, 172.000], ["M9", 130.880, 174.000], ["M9", 130.880, 176.000], ["M9", 130.880, 178.000], ["M9", 130.880, 180.000], ["M9", 130.880, 182.000], ["M9", 124.480, 168.000], ["M9", 124.480, 170.000], ["M9", 124.480, 172.000], ["M9", 124.480, 174.000], ["M9", 124.480, 176.000], ["M9", 124.480, 178.000], ["M9", 124.480, 180.000], ["M9", 124.480, 182.000], ["M9", 118.080, 168.000], ["M9", 118.080, 170.000], ["M9", 118.080, 172.000], ["M9", 118.080, 174.000], ["M9", 118.080, 176.000], ["M9", 118.080, 178.000], ["M9", 118.080, 180.000], ["M9", 118.080, 182.000], ["M9", 182.080, 168.000], ["M9", 182.080, 170.000], ["M9", 182.080, 172.000], ["M9", 182.080, 174.000], ["M9", 182.080, 176.000], ["M9", 182.080, 178.000], ["M9", 182.080, 180.000], ["M9", 182.080, 182.000], ["M9", 175.680, 168.000], ["M9", 175.680, 170.000], ["M9", 175.680, 172.000], ["M9", 175.680, 174.000], ["M9", 175.680, 176.000], ["M9", 175.680, 178.000], ["M9", 175.680, 180.000], ["M9", 175.680, 182.000], ["M9", 169.280, 168.000], ["M9", 169.280, 170.000], ["M9", 169.280, 172.000], ["M9", 169.280, 174.000], ["M9", 169.280, 176.000], ["M9", 169.280, 178.000], ["M9", 169.280, 180.000], ["M9", 169.280, 182.000], ["M9", 226.880, 168.000], ["M9", 226.880, 170.000], ["M9", 226.880, 172.000], ["M9", 226.880, 174.000], ["M9", 226.880, 176.000], ["M9", 226.880, 178.000], ["M9", 226.880, 180.000], ["M9", 226.880, 182.000], ["M9", 220.480, 168.000], ["M9", 220.480, 170.000], ["M9", 220.480, 172.000], ["M9", 220.480, 174.000], ["M9", 220.480, 176.000], ["M9", 220.480, 178.000], ["M9", 220.480, 180.000], ["M9", 220.480, 182.000], ["M9", 28.480, 218.000], ["M9", 28.480, 220.000], ["M9", 28.480, 222.000], ["M9", 28.480, 224.000], ["M9", 28.480, 226.000], ["M9", 28.480, 228.000], ["M9", 28.480, 230.000], ["M9", 28.480, 232.000], ["M9", 22.080, 218.000], ["M9", 22.080, 220.000], ["M9", 22.080, 222.000], ["M9", 22.080, 224.000], ["M9", 22.080, 226.000], ["M9", 22.080, 228.000], ["M9", 22.080, 230.000], ["M9", 22.080, 232.000], ["M9", 79.680, 218.000], ["M9", 79.680, 220.000], ["M9", 79.680, 222.000], ["M9", 79.680, 224.000], ["M9", 79.680, 226.000], ["M9", 79.680, 228.000], ["M9", 79.680, 230.000], ["M9", 79.680, 232.000], ["M9", 73.280, 218.000], ["M9", 73.280, 220.000], ["M9", 73.280, 222.000], ["M9", 73.280, 224.000], ["M9", 73.280, 226.000], ["M9", 73.280, 228.000], ["M9", 73.280, 230.000], ["M9", 73.280, 232.000], ["M9", 130.880, 218.000], ["M9", 130.880, 220.000], ["M9", 130.880, 222.000], ["M9", 130.880, 224.000], ["M9", 130.880, 226.000], ["M9", 130.880, 228.000], ["M9", 130.880, 230.000], ["M9", 130.880, 232.000], ["M9", 124.480, 218.000], ["M9", 124.480, 220.000], ["M9", 124.480, 222.000], ["M9", 124.480, 224.000], ["M9", 124.480, 226.000], ["M9", 124.480, 228.000], ["M9", 124.480, 230.000], ["M9", 124.480, 232.000], ["M9", 118.080, 218.000], ["M9", 118.080, 220.000], ["M9", 118.080, 222.000], ["M9", 118.080, 224.000], ["M9", 118.080, 226.000], ["M9", 118.080, 228.000], ["M9", 118.080, 230.000], ["M9", 118.080, 232.000], ["M9", 182.080, 218.000], ["M9", 182.080, 220.000], ["M9", 182.080, 222.000], ["M9", 182.080, 224.000], ["M9", 182.080, 226.000], ["M9", 182.080, 228.000], ["M9", 182.080, 230.000], ["M9", 182.080, 232.000], ["M9", 175.680, 218.000], ["M9", 175.680, 220.000], ["M9", 175.680, 222.000], ["M9", 175.680, 224.000], ["M9", 175.680, 226.000], ["M9", 175.680, 228.000], ["M9", 175.680, 230.000], ["M9", 175.680, 232.000], ["M9", 169.280, 218.000], ["M9", 169.280, 220.000], ["M9", 169.280, 222.000], ["M9", 169.280, 224.000], ["M9", 169.280, 226.000], ["M9", 169.280, 228.000], ["M9", 169.280, 230.000], ["M9", 169.280, 232.000], ["M9", 226.880, 218.000], ["M9", 226.880, 220.000], ["M9", 226.880, 222.000], ["M9", 226.880, 224.000], ["M9", 226.880, 226.000], ["M9", 226.880, 228.000], ["M9", 226.880, 230.000], ["M9", 226.880, 232.000], ["M9", 220.480, 218.000], ["M9", 220.480, 220.000], ["M9", 220.480, 222.000], ["M9", 220.480, 224.000], ["M9", 220.480, 226.000], ["M9", 220.480, 228.000], ["M9", 220.480, 230.000], ["M9", 220.480, 232.000], ["M9", 28.480, 268.000], ["M9", 28.480, 270.000], ["M9", 28.480, 272.000], ["M9", 28.480, 274.000], ["M9", 28.480, 276.000], ["M9", 28.480, 278.000], ["M9", 28.480, 280.000], ["M9", 28.480, 282.000], ["M9", 22.080, 268.000], ["M9", 22.080, 270.000], ["M9", 22.080, 272.000], ["M9", 22.080, 274.000], ["M9", 22.080, 276.000], ["M9", 22.080, 278.000], ["M9", 22.080, 280.000], ["M9", 22.080, 282.000], ["M9", 79.680, 268.000], ["M9", 79.680, 270.000], ["M9", 79.680, 272.000], ["M9", 79.680, 274.000], ["M9", 79.680, 276.000], ["M9", 79.680, 278.000], ["M9", 79.680, 280.000], ["M9", 79.680, 282.000], ["M9", 73.280, 268.000], ["M9", 73.280, 270.000], ["M9", 73.280, 272.000], ["M9", 73.280, 274.000], ["M9", 73.280, 276.000], ["M9", 73.280, 278.000], ["M9", 73.280, 280.000], ["M9", 73.280, 282.000], ["M9", 130.880, 268.000], ["M9", 130.880, 270.000], ["M9", 130.880, 272.000], ["M9", 130.880, 274.000], ["M9", 130.880, 276.000], ["M9", 130.880, 278.000], ["M9", 130.880, 280.000], ["M9", 130.880, 282.000], ["M9", 124.480, 268.000], ["M9", 124.480, 270.000], ["M9", 124.480, 272.000], ["M9", 124.480, 274.000], ["M9", 124.480, 276.000], ["M9", 124.480, 278.000], ["M9", 124.480, 280.000], ["M9", 124.480, 282.000], ["M9", 118.080, 268.000], ["M9", 118.080, 270.000], ["M9", 118.080, 272.000], ["M9", 118.080, 274.000], ["M9", 118.080, 276.000], ["M9", 118.080, 278.000], ["M9", 118.080, 280.000], ["M9", 118.080, 282.000], ["M9", 182.080, 268.000], ["M9", 182.080, 270.000], ["M9", 182.080, 272.000], ["M9", 182.080, 274.000], ["M9", 182.080, 276.000], ["M9", 182.080, 278.000], ["M9", 182.080, 280.000], ["M9", 182.080, 282.000], ["M9", 175.680, 268.000], ["M9", 175.680, 270.000], ["M9", 175.680, 272.000], ["M9", 175.680, 274.000], ["M9", 175.680, 276.000], ["M9", 175.680, 278.000], ["M9", 175.680, 280.000], ["M9", 175.680, 282.000], ["M9", 169.280, 268.000], ["M9", 169.280, 270.000], ["M9", 169.280, 272.000], ["M9", 169.280, 274.000], ["M9", 169.280, 276.000], ["M9", 169.280, 278.000], ["M9", 169.280, 280.000], ["M9", 169.280, 282.000], ["M9", 226.880, 268.000], ["M9", 226.880, 270.000], ["M9", 226.880, 272.000], ["M9", 226.880, 274.000], ["M9", 226.880, 276.000], ["M9", 226.880, 278.000], ["M9", 226.880, 280.000], ["M9", 226.880, 282.000], ["M9", 220.480, 268.000], ["M9", 220.480, 270.000], ["M9", 220.480, 272.000], ["M9", 220.480, 274.000], ["M9", 220.480, 276.000], ["M9", 220.480, 278.000], ["M9", 220.480, 280.000], ["M9", 220.480, 282.000], ["M9", 28.480, 318.000], ["M9", 28.480, 320.000], ["M9", 28.480, 322.000], ["M9", 28.480, 324.000], ["M9", 28.480, 326.000], ["M9", 28.480, 328.000], ["M9", 28.480, 330.000], ["M9", 28.480, 332.000], ["M9", 22.080, 318.000], ["M9", 22.080, 320.000], ["M9", 22.080, 322.000], ["M9", 22.080, 324.000], ["M9", 22.080, 326.000], ["M9", 22.080, 328.000], ["M9", 22.080, 330.000], ["M9", 22.080, 332.000], ["M9", 79.680, 318.000], ["M9", 79.680, 320.000], ["M9", 79.680, 322.000], ["M9", 79.680, 324.000], ["M9", 79.680, 326.000], ["M9", 79.680, 328.000], ["M9", 79.680, 330.000], ["M9", 79.680, 332.000], ["M9", 73.280, 318.000], ["M9", 73.280, 320.000], ["M9", 73.280, 322.000], ["M9", 73.280, 324.000], ["M9", 73.280, 326.000], ["M9", 73.280, 328.000], ["M9", 73.280, 330.000], ["M9", 73.280, 332.000], ["M9", 130.880, 318.000], ["M9", 130.880, 320.000], ["M9", 130.880, 322.000], ["M9", 130.880, 324.000], ["M9", 130.880, 326.000], ["M9", 130.880, 328.000], ["M9", 130.880, 330.000], ["M9", 130.880, 332.000], ["M9", 124.480, 318.000], ["M9", 124.480, 320.000], ["M9", 124.480, 322.000], ["M9", 124.480, 324.000], ["M9", 124.480, 326.000], ["M9", 124.480, 328.000], ["M9", 124.480, 330.000], ["M9", 124.480, 332.000], ["M9", 118.080, 318.000], ["M9", 118.080, 320.000], ["M9", 118.080, 322.000], ["M9", 118.080, 324.000], ["M9", 118.080, 326.000], ["M9", 118.080, 328.000], ["M9", 118.080, 330.000], ["M9", 118.080, 332.000], ["M9", 182.080, 318.000], ["M9", 182.080, 320.000], ["M9", 182.080, 322.000], ["M9", 182.080, 324.000], ["M9", 182.080, 326.000], ["M9", 182.080, 328.000], ["M9", 182.080, 330.000], ["M9", 182.080, 332.000], ["M9", 175.680, 318.000], ["M9", 175.680, 320.000], ["M9", 175.680, 322.000], ["M9", 175.680, 324.000], ["M9", 175.680, 326.000], ["M9", 175.680, 328.000], ["M9", 175.680, 330.000], ["M9", 175.680, 332.000], ["M9", 169.280, 318.000], ["M9", 169.280, 320.000], ["M9", 169.280, 322.000], ["M9", 169.280, 324.000], ["M9", 169.280, 326.000], ["M9", 169.280, 328.000], ["M9", 169.280, 330.000], ["M9", 169.280, 332.000], ["M9", 226.880, 318.000], ["M9", 226.880, 320.000], ["M9", 226.880, 322.000], ["M9", 226.880, 324.000], ["M9", 226.880, 326.000], ["M9", 226.880, 328.000], ["M9", 226.880, 330.000], ["M9", 226.880, 332.000], ["M9", 220.480, 318.000], ["M9", 220.480, 320.000], ["M9", 220.480, 322.000], ["M9", 220.480, 324.000], ["M9", 220.480, 326.000], ["M9", 220.480, 328.000], ["M9", 220.480, 330.000], ["M9", 220.480, 332.000]]
sources.VSS = [["M9", 57.280, 43.000], ["M9", 57.280, 45.000], ["M9", 57.280, 47.000], ["M9", 57.280, 49.000], ["M9", 57.280, 51.000], ["M9", 57.280, 53.000], ["M9", 57.280, 55.000], ["M9", 57.280, 57.000], ["M9", 50.880, 43.000], ["M9", 50.880, 45.000], ["M9", 50.880, 47.000], ["M9", 50.880, 49.000], ["M9", 50.880, 51.000], ["M9", 50.880, 53.000], ["M9", 50.880, 55.000], ["M9", 50.880, 57.000], ["M9", 44.480, 43.000], ["M9", 44.480, 45.000], ["M9", 44.480, 47.000], ["M9", 44.480, 49.000], ["M9", 44.480, 51.000], ["M9", 44.480, 53.000], ["M9", 44.480, 55.000], ["M9", 44.480, 57.000], ["M9", 102.080, 43.000], ["M9", 102.080, 45.000], ["M9", 102.080, 47.000], ["M9", 102.080, 49.000], ["M9", 102.080, 51.000], ["M9", 102.080, 53.000], ["M9", 102.080, 55.000], ["M9", 102.080, 57.000], ["M9", 95.680, 43.000], ["M9", 95.680, 45.000], ["M9", 95.680, 47.000], ["M9", 95.680, 49.000], ["M9", 95.680, 51.000], ["M9", 95.680, 53.000], ["M9", 95.680, 55.000], ["M9", 95.680, 57.000], ["M9", 153.280, 43.000], ["M9", 153.280, 45.000], ["M9", 153.280, 47.000], ["M9", 153.280, 49.000], ["M9", 153.280, 51.000], ["M9", 153.280, 53.000], ["M9", 153.280, 55.000], ["M9", 153.280, 57.000], ["M9", 146.880, 43.000], ["M9", 146.880, 45.000], ["M9", 146.880, 47.000], ["M9", 146.880, 49.000], ["M9", 146.880, 51.000], ["M9", 146.880, 53.000], ["M9", 146.880, 55.000], ["M9", 146.880, 57.000], ["M9", 204.480, 43.000], ["M9", 204.480, 45.000], ["M9", 204.480, 47.000], ["M9", 204.480, 49.000], ["M9", 204.480, 51.000], ["M9", 204.480, 53.000], ["M9", 204.480, 55.000], ["M9", 204.480, 57.000], ["M9", 198.080, 43.000], ["M9", 198.080, 45.000], ["M9", 198.080, 47.000], ["M9", 198.080, 49.000], ["M9", 198.080, 51.000], ["M9", 198.080, 53.000], ["M9", 198.080, 55.000], ["M9", 198.080, 57.000], ["M9", 57.280, 93.000], ["M9", 57.280, 95.000], ["M9", 57.280, 97.000], ["M9", 57.280, 99.000], ["M9", 57.280, 101.000], ["M9", 57.280, 103.000], ["M9", 57.280, 105.000], ["M9", 57.280, 107.000], ["M9", 50.880, 93.000], ["M9", 50.880, 95.000], ["M9", 50.880, 97.000], ["M9", 50.880, 99.000], ["M9", 50.880, 101.000], ["M9", 50.880, 103.000], ["M9", 50.880, 105.000], ["M9", 50.880, 107.000], ["M9", 44.480, 93.000], ["M9", 44.480, 95.000], ["M9", 44.480, 97.000], ["M9", 44.480, 99.000], ["M9", 44.480, 101.000], ["M9", 44.480, 103.000], ["M9", 44.480, 105.000], ["M9", 44.480, 107.000], ["M9", 102.080, 93.000], ["M9", 102.080, 95.000], ["M9", 102.080, 97.000], ["M9", 102.080, 99.000], ["M9", 102.080, 101.000], ["M9", 102.080, 103.000], ["M9", 102.080, 105.000], ["M9", 102.080, 107.000], ["M9", 95.680, 93.000], ["M9", 95.680, 95.000], ["M9", 95.680, 97.000], ["M9", 95.680, 99.000], ["M9", 95.680, 101.000], ["M9", 95.680, 103.000], ["M9", 95.680, 105.000], ["M9", 95.680, 107.000], ["M9", 153.280, 93.000], ["M9", 153.280, 95.000], ["M9", 153.280, 97.000], ["M9", 153.280, 99.000], ["M9", 153.280, 101.000], ["M9", 153.280, 103.000], ["M9", 153.280, 105.000], ["M9", 153.280, 107.000], ["M9", 146.880, 93.000], ["M9", 146.880, 95.000], ["M9", 146.880, 97.000], ["M9", 146.880, 99.000], ["M9", 146.880, 101.000], ["M9", 146.880, 103.000], ["M9", 146.880, 105.000], ["M9", 146.880, 107.000], ["M9", 204.480, 93.000], ["M9", 204.480, 95.000], ["M9", 204.480, 97.000], ["M9", 204.480, 99.000], ["M9", 204.480, 101.000], ["M9", 204.480, 103.000], ["M9", 204.480, 105.000], ["M9", 204.480, 107.000], ["M9", 198.080, 93.000], ["M9", 198.080, 95.000], ["M9", 198.080, 97.000], ["M9", 198.080, 99.000], ["M9", 198.080, 101.000], ["M9", 198.080, 103.000], ["M9", 198.080, 105.000], ["M9", 198.080, 107.000], ["M9", 57.280, 143.000], ["M9", 57.280, 145.000], ["M9", 57.280, 147.000], ["M9", 57.280, 149.000], ["M9", 57.280, 151.000], ["M9", 57.280, 153.000], ["M9", 57.280, 155.000], ["M9", 57.280, 157.000], ["M9", 50.880, 143.000], ["M9", 50.880, 145.000], ["M9", 50.880, 147.000], ["M9", 50.880, 149.000], ["M9", 50.880, 151.000], ["M9", 50.880, 153.000], ["M9", 50.880, 155.000], ["M9", 50.880, 157.000], ["M9", 44.480, 143.000], ["M9", 44.480, 145.000], ["M9", 44.480, 147.000], ["M9", 44.480, 149.000], ["M9", 44.480, 151.000], ["M9", 44.480, 153.000], ["M9", 44.480, 155.000], ["M9", 44.480, 157.000], ["M9", 102.080, 143.000], ["M9", 102.080, 145.000], ["M9", 102.080, 147.000], ["M9", 102.080, 149.000], ["M9", 102.080, 151.000], ["M9", 102.080, 153.000], ["M9", 102.080, 155.000], ["M9", 102.080, 157.000], ["M9", 95.680, 143.000], ["M9", 95.680, 145.000], ["M9", 95.680, 147.000], ["M9", 95.680, 149.000], ["M9", 95.680, 151.000], ["M9", 95.680, 153.000], ["M9", 95.680, 155.000], ["M9", 95.680, 157.000], ["M9", 153.280, 143.000], ["M9", 153.280, 145.000], ["M9", 153.280, 147.000], ["M9", 153.280, 149.000], ["M9", 153.280, 151.000], ["M9", 153.280, 153.000], ["M9", 153.280, 155.000], ["M9", 153.280, 157.000], ["M9", 146.880, 143.000], ["M9", 146.880, 145.000], ["M9", 146.880, 147.000], ["M9", 146.880, 149.000], ["M9", 146.880, 151.000], ["M9", 146.880, 153.000], ["M9", 146.880, 155.000], ["M9", 146.880, 157.000], ["M9", 204.480, 143.000], ["M9", 204.480, 145.000], ["M9", 204.480, 147.000], ["M9", 204.480, 149.000], ["M9", 204.480, 151.000], ["M9", 204.480, 153.000], ["M9", 204.480, 155.000], ["M9", 204.480, 157.000], ["M9", 198.080, 143.000], ["M9", 198.080, 145.000], ["M9", 198.080, 147.000], ["M9", 198.080, 149.000], ["M9", 198.080, 151.000], ["M9", 198.080, 153.000], ["M9", 198.080, 155.000], ["M9", 198.080, 157.000], ["M9", 57.280, 193.000], ["M9", 57.280, 195.000], ["M9", 57.280, 197.000], ["M9", 57.280, 199.000], ["M9", 57.280, 201.000], ["M9", 57.280, 203.000], ["M9", 57.280, 205.000], ["M9", 57.280, 207.000], ["M9", 50.880, 193.000], ["M9", 50.880, 195.000], ["M9", 50.880, 197.000], ["M9", 50.880, 199.000], ["M9", 50.880, 201.000], ["M9", 50.880, 203.000], ["M9", 50.880, 205.000], ["M9", 50.880, 207.000], ["M9", 44.480, 193.000], ["M9", 44.480, 195.000], ["M9", 44.480, 197.000], ["M9", 44.480, 199.000], ["M9", 44.480, 201.000], ["M9", 44.480, 203.000], ["M9", 44.480, 205.000], ["M9", 44.480, 207.000], ["M9", 102.080, 193.000], ["M9", 102.080, 195.000], ["M9", 102.080, 197.000], ["M9", 102.080, 199.000], ["M9", 102.080, 201.000], ["M9", 102.080, 203.000], ["M9", 102.080, 205.000], ["M9", 102.080, 207.000], ["M9", 95.680, 193.000], ["M9", 95.680, 195.000], ["M9", 95.680, 197.000], ["M9", 95.680, 199.000], ["M9", 95.680, 201.000], ["M9", 95.680, 203.000], ["M9", 95.680, 205.000], ["M9", 95.680, 207.000], ["M9", 153.280, 193.000], ["M9", 153.280, 195.000], ["M9", 153.280, 197.000], ["M9", 153.280, 199.000], ["M9", 153.280, 201.000], ["M9", 153.280, 203.000], ["M9", 153.280, 205.000], ["M9", 153.280, 207.000], ["M9", 146.880, 193.000], ["M9", 146.880, 195.000], ["M9", 146.880, 197.000], ["M9", 146.880, 199.000], ["M9", 146.880, 201.000], ["M9", 146.880, 203.000], ["M9", 146.880, 205.000], ["M9", 146.880, 207.000], ["M9", 204.480, 193.000], ["M9", 204.480, 195.000], ["M9", 204.480, 197.000], ["M9", 204.480, 199.000], ["M9", 204.480, 201.000], ["M9", 204.480, 203.000], ["M9", 204.480, 205.000], ["M9", 204.480, 207.000], ["M9", 198.080, 193.000], ["M9", 198.080, 195.000], ["M9", 198.080, 197.000], ["M9", 198.080, 199.000], ["M9", 198.080, 201.000], ["M9", 198.080, 203.000], ["M9", 198.080, 205.000], ["M9", 198.080, 207.000], ["M9", 57.280, 243.000], ["M9", 57.280, 245.000], ["M9", 57.280, 247.000], ["M9", 57.280, 249.000], ["M9", 57.280, 251.000], ["M9", 57.280, 253.000], ["M9", 57.280, 255.000], ["M9", 57.280, 257.000], ["M9", 50.880, 243.000], ["M9", 50.880, 245.000], ["M9", 50.880, 247.000], ["M9", 50.880, 249.000], ["M9", 50.880, 251.000], ["M9", 50.880, 253.000], ["M9", 50.880, 255.000], ["M9", 50.880, 257.000], ["M9", 44.480, 243.000], ["M9", 44.480, 245.000], ["M9", 44.480, 247.000], ["M9", 44.480, 249.000], ["M9", 44.480, 251.000], ["M9", 44.480, 253.000], ["M9", 44.480, 255.000], ["M9", 44.480, 257.000], ["M9", 102.080, 243.000], ["M9", 102.080, 245.000], ["M9", 102.080, 247.000], ["M9", 102.080, 249.000], ["M9", 102.080, 251.000], ["M9", 102.080, 253.000], ["M9", 102.080, 255.000], ["M9", 102.080, 257.000], ["M9", 95.680, 243.000], ["M9", 95.680, 245.000], ["M9", 95.680, 247.000], ["M9", 95.680, 249.000], ["M9", 95.680, 251.000], ["M9", 95.680, 253.000], ["M9", 95.680, 255.000], ["M9", 95.680, 257.000], ["M9", 153.280, 243.000], ["M9", 153.280, 245.000], ["M9", 153.280, 247.000], ["M9", 153.280, 249.000], ["M9", 153.280, 251.000], ["M9", 153.280, 253.000], ["M9", 153.280, 255.000], ["M9", 153.280, 257.000], ["M9", 146.880, 243.000], ["M9", 146.880, 245.000], ["M9", 146.880, 247.000], ["M9", 146.880, 249.000], ["M9", 146.880, 251.000], ["M9", 146.880, 253.000], ["M9", 146.880, 255.000], ["M9", 146.880, 257.000], ["M9", 204.480, 243.000], ["M9", 204.480, 245.000], ["M9", 204.480, 247.000], ["M9", 204.480, 249.000], ["M9", 204.480, 251.000], ["M9", 204.480, 253.000], ["M9", 204.480, 255.000], ["M9", 204.480, 257.000], ["M9", 198.080, 243.000], ["M9", 198.080, 245.000], ["M9", 198.080, 247.000], ["M9", 198.080, 249.000], ["M9", 198.080, 251.000], ["M9", 198.080, 253.000], ["M9", 198.080, 255.000], ["M9", 198.080, 257.000], ["M9", 57.280, 293.000], ["M9", 57.280, 295.000], ["M9", 57.280, 297.000], ["M9", 57.280, 299.000], ["M9", 57.280, 301.000], ["M9", 57.280, 303.000], ["M9", 57.280, 305.000], ["M9", 57.280, 307.000], ["M9", 50.880, 293.000], ["M9", 50.880, 295.000], ["M9", 50.880, 297.000], ["M9", 50.880, 299.000], ["M9", 50.880, 301.000], ["M9", 50.880, 303.000], ["M9", 50.880, 305.000], ["M9", 50.880, 307.000], ["M9", 44.480, 293.000], ["M9", 44.480, 295.000], ["M9", 44.480, 297.000], ["M9", 44.480, 299.000], ["M9", 44.480, 301.000], ["M9", 44.480, 303.000], ["M9", 44.480, 305.000], ["M9", 44.480, 307.000], ["M9", 102.080, 293.000], ["M9", 102.080, 295.000], ["M9", 102.080, 297.000], ["M9", 102.080, 299.000], ["M9", 102.080, 301.000], ["M9", 102.080, 303.000], ["M9", 102.080, 305.000], ["M9", 102.080, 307.000], ["M9", 95.680, 293.000], ["M9", 95.680, 295.000], ["M9", 95.680, 297.000], ["M9", 95.680, 299.000], ["M9", 95.680, 301.000], ["M9", 95.680, 303.000], ["M9", 95.680, 305.000], ["M9", 95.680, 307.000], ["M9", 153.280, 293.000], ["M9", 153.280, 295.000], ["M9", 153.280, 297.000], ["M9", 153.280, 299.000], ["M9", 153.280, 301.000], ["M9", 153.280, 303.000], ["M9", 153.280, 305.000], ["M9", 153.280, 307.000], ["M9", 146.880, 293.000], ["M9", 146.880, 295.000], ["M9", 146.880, 297.000], ["M9", 146.880, 299.000], ["M9", 146.880, 301.000], ["M9", 146.880, 303.000], ["M9", 146.880, 305.000], ["M9", 146.880, 307.000], ["M9", 204.480, 293.000], ["M9", 204.480, 295.000], ["M9", 204.480, 297.000], ["M9", 204.480, 299.000], ["M9", 204.480, 301.000], ["M9", 204.480, 303.000], ["M9", 204.480, 305.000], ["M9", 204.480, 307.000], ["M9", 198.080, 293.000], ["M9", 198.080, 295.000], ["M9", 198.080, 297.000], ["M9", 198.080, 299.000], ["M9", 198.080, 301.000], ["M9", 198.080, 303.000], ["M9", 198.080, 305.000], ["M9", 198.080, 307.000], ["M9", 57.280, 343.000], ["M9", 57.280, 345.000], ["M9", 57.280, 347.000], ["M9", 57.280, 349.000], ["M9", 57.280, 351.000], ["M9", 57.280, 353.000], ["M9", 57.280, 355.000], ["M9", 57.280, 357.000], ["M9", 50.880, 343.000], ["M9", 50.880, 345.000], ["M9", 50.880, 347.000], ["M9", 50.880, 349.000], ["M9", 50.880, 351.000], ["M9", 50.880, 353.000], ["M9", 50.880, 355.000], ["M9", 50.880, 357.000], ["M9", 44.480, 343.000], ["M9", 44.480, 345.000], ["M9", 44.480, 347.000], ["M9", 44.480, 349.000], ["M9", 44.480, 351.000], ["M9", 44.480, 353.000], ["M9", 44.480, 355.000], ["M9", 44.480, 357.000], ["M9", 102.080, 343.000], ["M9", 102.080, 345.000], ["M9", 102.080, 347.000], ["M9", 102.080, 349.000], ["M9", 102.080, 351.000], ["M9", 102.080, 353.000], ["M9", 102.080, 355.000], ["M9", 102.080, 357.000], ["M9", 95.680, 343.000], ["M9", 95.680, 345.000], ["M9", 95.680, 347.000], ["M9", 95.680, 349.000], ["M9", 95.680, 351.000], ["M9", 95.680, 353.000], ["M9", 95.680, 355.000], ["M9", 95.680, 357.000], ["M9", 153.280, 343.000], ["M9", 153.280, 345.000], ["M9", 153.280, 347.000], ["M9", 153.280, 349.000], ["M9", 153.280, 351.000], ["M9", 153.280, 353.000], ["M9", 153.280, 355.000], ["M9", 153.280, 357.000], ["M9", 146.880, 343.000], ["M9", 146.880, 345.000], ["M9", 146.880, 347.000], ["M9", 146.880, 349.000], ["M9", 146.880, 351.000], ["M9", 146.880, 353.000], ["M9", 146.880, 355.000], ["M9", 146.880, 357.000], ["M9", 204.480, 343.000], ["M9", 204.480, 345.000], ["M9", 204.480, 347.000], ["M9", 204.480, 349.000], ["M9", 204.480, 351.000], ["M9", 204.480, 353.000], ["M9", 204.480, 355.000], ["M9", 204.480, 357.000], ["M9", 198.080, 343.000], ["M9", 198.080, 345.000], ["M9", 198.080, 347.000], ["M9", 198.080, 349.000], ["M9", 198.080, 351.000], ["M9", 198.080, 353.000], ["M9", 198.080, 355.000], ["M9", 198.080, 357.000]]

include = "signoff/privet_ulc.limits.toml"
design = "design.json"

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
from = ["u_cpri_rx.lock_loss_toggle", "u_cdc_fifo.overflow_toggle", "u_cpri_rx.locked"]
reason = "status toggles and the lock level from the cpri_clk side, counted in the pll_clk domain"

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

# POWER
[power]
# Feed points on the M9 straps, one a bump, each rail's bumps on a 50 um pitch.
# Written by scripts/power_sources.py from the final DEF.
sources.VDD = [["M9", 29.280, 25.000], ["M9", 69.280, 25.000], ["M9", 129.280, 25.000], ["M9", 169.280, 25.000], ["M9", 229.280, 25.000], ["M9", 29.280, 75.000], ["M9", 69.280, 75.000], ["M9", 129.280, 75.000], ["M9", 169.280, 75.000], ["M9", 229.280, 75.000], ["M9", 29.280, 125.000], ["M9", 69.280, 125.000], ["M9", 129.280, 125.000], ["M9", 169.280, 125.000], ["M9", 229.280, 125.000], ["M9", 29.280, 175.000], ["M9", 69.280, 175.000], ["M9", 129.280, 175.000], ["M9", 169.280, 175.000], ["M9", 229.280, 175.000], ["M9", 29.280, 225.000], ["M9", 69.280, 225.000], ["M9", 129.280, 225.000], ["M9", 169.280, 225.000], ["M9", 229.280, 225.000], ["M9", 29.280, 275.000], ["M9", 69.280, 275.000], ["M9", 129.280, 275.000], ["M9", 169.280, 275.000], ["M9", 229.280, 275.000], ["M9", 29.280, 325.000], ["M9", 69.280, 325.000], ["M9", 129.280, 325.000], ["M9", 169.280, 325.000], ["M9", 229.280, 325.000]]
sources.VSS = [["M9", 46.080, 50.000], ["M9", 106.080, 50.000], ["M9", 146.080, 50.000], ["M9", 206.080, 50.000], ["M9", 46.080, 100.000], ["M9", 106.080, 100.000], ["M9", 146.080, 100.000], ["M9", 206.080, 100.000], ["M9", 46.080, 150.000], ["M9", 106.080, 150.000], ["M9", 146.080, 150.000], ["M9", 206.080, 150.000], ["M9", 46.080, 200.000], ["M9", 106.080, 200.000], ["M9", 146.080, 200.000], ["M9", 206.080, 200.000], ["M9", 46.080, 250.000], ["M9", 106.080, 250.000], ["M9", 146.080, 250.000], ["M9", 206.080, 250.000], ["M9", 46.080, 300.000], ["M9", 106.080, 300.000], ["M9", 146.080, 300.000], ["M9", 206.080, 300.000], ["M9", 46.080, 350.000], ["M9", 106.080, 350.000], ["M9", 146.080, 350.000], ["M9", 206.080, 350.000]]

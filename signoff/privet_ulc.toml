include = "signoff/privet_ulc.limits.toml"
design = "design.json"

[files]
synth = "build/privet_ulc/1_synth.v"
def = "build/privet_ulc/6_final.def"
gds = "build/privet_ulc/6_final.gds"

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

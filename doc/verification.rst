Privet-ULC verification
=======================

The block is verified at its ports by one self-checking testbench, ``tb/privet_ulc_tb.sv``, which
drives CPRI and configuration streams made by the reference model and compares every U-plane packet
with the model's. The model (``model/``) is written from the plan and the interface note, and its
generator writes the cases into ``tests/cases/``. The testbench is written from the same documents
and reads only those files, never the RTL's internals.

Case files
----------

Each case is a folder ``tests/cases/NAME`` of hex files that ``$readmemh`` reads. Every file has one
value a line.

``params.hex``
  32-bit words: [0] CPRI lines, [1] configuration words, [2] expected words, [3] expected packets,
  [4] starting mode (1 = B), [5] carriers enabled, [6] to [15] free for the case.

``cpri.hex``
  One 40-bit line for each ``cpri_clk`` cycle from the start of the stream: bit 39 selects the
  mode B clock period (4.069010 ns) over the mode A one (8.138021 ns) for this cycle, bits 38:37 are
  0, bit 36 is ``cpri_rx_lock``, bits 35:32 ``cpri_rx_k`` and bits 31:0 ``cpri_rx_data``.

``cfg.hex``
  One 48-bit line a configuration word: bits 47:32 give the earliest CPRI line, in units of 64
  lines, at which the word may be offered, bits 31:0 the word. Words are offered in order.

``expected.hex``
  The expected packets, one 73-bit line a word: bit 72 ``up_tlast``, bits 71:64 ``up_tkeep``,
  bits 63:0 ``up_tdata``.

``packets.hex``
  One 56-bit line an expected packet: bits 55:48 flags (bit 0 required, bit 1 status report), bits
  47:24 the CPRI line that carries the last sample of its window (0 for a report), bits 23:0 its
  first line in ``expected.hex``.

A received U-plane packet is matched to the expected packet with the same eAxC identifier, frame,
subframe, slot and symbol, and must equal it word for word. Every required packet must arrive.
A status report is checked in the fields that the case defines.

Runs
----

============== ================================================================================
run            what it shows
============== ================================================================================
workload       mode B, eight carriers, three symbols, fabric always ready; prints
               ``FIGURE lane_symbol_cycles``, ``FIGURE window_latency_ns``
mode_a         mode A, four carriers, fabric backpressure, configuration and malformed packets
loop           injected frequency and timing error, convergence, window start at both limits
rate_switch    A to B and back under configuration and U-plane traffic with backpressure;
               prints ``FIGURE rate_switch_ns``
cpri_faults    lock loss and K28.5 misalignment in mid-traffic
reset_core     ``rst_n`` alone in mid-traffic at minimum length, with ``cpri_clk`` stopped, an
               access in the first cycle after release
reset_cpri     ``cpri_rst_n`` alone in each cycle of a CDC pointer transfer, both resets together
poly_swap      polynomial sets mid-stream, two back to back, a late set
twiddle        a twiddle load refused during traffic and accepted after it
============== ================================================================================

Every run that carries traffic checks that no lane held a buffer for more than 50,000 core cycles
(``LANE_CYCLES_MAX`` in a status report) and that no packet left more than 72 us after the end of
its window at the CPRI port.

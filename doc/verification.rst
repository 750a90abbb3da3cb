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
  [4] starting mode (1 = B), [5] ``CARRIER_ENABLE`` at start-up, [6] to [15] free for the case.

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
workload       mode B, all 2 x ``LANES`` carriers, three symbols, fabric always ready; prints
               ``FIGURE lane_symbol_cycles``, ``FIGURE window_latency_ns``
mode_a         mode A, ``LANES`` carriers, fabric backpressure, configuration and malformed packets
loop           injected frequency and timing error, convergence, window start at both limits,
               a quiet carrier
rate_switch    A to B and back, each switch requested while a U-plane packet is leaving, with
               backpressure; prints ``FIGURE rate_switch_ns``
cpri_faults    lock loss and K28.5 misalignment in mid-traffic
reset_core     ``rst_n`` alone with ``cpri_clk`` stopped: once as the stopped line loses lock,
               once in mid-traffic at minimum length, an access in the first cycle after release
reset_cpri     ``cpri_rst_n`` alone at each of the six ``pll_clk`` phases of a ``cpri_clk``
               cycle, both resets together
poly_swap      polynomial sets mid-stream, two back to back, two late sets, one left pending
twiddle        a twiddle load refused during traffic and accepted after it
scan_mode      ``test_mode`` with ``scan_en`` low and ``scan_clk`` alone at the clock roots, hyperframe
               lock and a status report on ``scan_clk``
sweep_b        mode B: ``cpri_rst_n`` alone, ``rst_n`` alone and both resets at minimum length in
               each ``pll_clk`` cycle of three ``cpri_clk`` cycles from a line's edge, with a status
               report after each reset and a K28.5 in the first line that the receiver samples;
               ``rst_n`` alone followed by a loss of lock 0 to 80 ns after it rises; ``rst_n`` after
               the write side's reset of a ``cpri_rst_n``, and both low together, each followed by a
               loss of lock 0 to 86 ns after ``rst_n`` rises; then a running polynomial set replaced
               at a slot start
sweep_a        the same in mode A, where each ``rst_n`` is followed by a rate packet back to mode A,
               one more ``rst_n`` alone late in a basic frame, after which the receiver loses lock
               at its own basic frame 0, and after lock is regained one early in a basic frame, with
               the carriers enabled for one symbol
============== ================================================================================

Every run that carries traffic checks that no lane held a buffer for more than 50,000 core cycles
(``LANE_CYCLES_MAX`` in a status report) and that no packet left more than 72 us after the end of
its window at the CPRI port.

Every run also checks the port rules of the interface note at each ``pll_clk`` edge once the first
reset has acted:

- ``cfg_tready`` is high outside its waits. The bench follows the packets in the words it sends, and
  a wait starts when the payload word of a rate packet or an entry of a twiddle load moves and ends
  at the next edge with ``cfg_tready`` high. The bench cannot tell a refused load, so its entries
  are allowed a wait as well.
- ``up_tdata``, ``up_tkeep`` and ``up_tlast`` are 0 from the fourth edge into ``rst_n`` until the
  first word after it.
- In mode A, at least 64 edges after a switch has ended, every rise of ``up_tvalid`` is seen at
  edges of one parity. This parity is the phase of the mode A ``core_clk``.
- Every status report requested after a rate switch holds the ``RATE_SWITCH`` that the interface
  note gives for the edge at which the count started and that phase, and the switch took less than
  100 ns from the edge at which its payload word moved. The bench reads the lane count for the
  header checks from ``ID`` in the expected reports.

Cases
-----

We generate every case with ``tests/gen_cases.py`` from fixed seeds, so a rerun writes the same files
byte for byte. The generator has no default lane count and must be given the design's ``LANES``, as in
``python3 tests/gen_cases.py --lanes 3``. With ``--check`` it rebuilds the cases for that count in a
scratch folder and fails on any difference, so a check run with the wrong count fails as well.
``--cases`` names another folder to write or to check, which is how cases for another lane count are
kept out of ``tests/cases``. ``python3 tests/test_model.py`` checks the model's arithmetic against
floating point, and its prefix loop on a quiet carrier, on noise alone and on symbols up to 12
samples early or late. The committed cases are for ``LANES`` = 3.

====================================== ============ ============
``LANES``                              3            any
====================================== ============ ============
carriers in mode B                     0 to 5       0 to 2 x ``LANES`` - 1
carriers in mode A                     0 to 2       0 to ``LANES`` - 1
buffers (carrier c uses 2c and 2c + 1) 12           4 x ``LANES``
``ID``                                 0x50550301   0x50550001 with ``LANES`` in bits 11:8
====================================== ============ ============

Lane count
~~~~~~~~~~

The CPRI IQ block keeps its 8 AxC containers in mode B and 4 in mode A whatever the lane count. The
generator fills every container with traffic, including those above the last carrier (containers 6
and 7 in mode B and 3 in mode A for ``LANES`` = 3). The receiver must ignore them, and the model
produces no packet for them, so a bench run fails if the block lets them through.

``CARRIER_ENABLE`` bits at or above 2 x ``LANES`` read 0 and enable nothing, so the model masks every
value it predicts for the register, including word [5] of ``params.hex``. A polynomial set that names
a carrier at or above 2 x ``LANES`` is a malformed header. It counts in ``MALFORMED`` and is discarded
like any invalid header, and the parser goes on with the next word.

The buffers are not seen at the ports. Each carrier keeps its own pair whatever the lane count, so
the margins below hold for every count.

Stimulus
~~~~~~~~

Each carrier carries OFDM symbols with QPSK or 16QAM on its 1,272 subcarriers, an RMS of 2,000 to
3,000 per component and the prefix of the interface note. The channel delays the symbols by the
carrier's delay and turns them by a cubic Doppler phase, which the configured polynomial set removes
except where a run adds a frequency or timing error.

A stream starts three basic frames before a K28.5 with ``cpri_rx_lock`` high. Most streams lock in
the last hyperframe of a subframe, so the first symbol delivered is symbol 0 of a slot and the
polynomial sets of the start-up configuration apply to it. The start-up configuration loads the
twiddle table, then the sets, ``EAXC_BASE`` and ``CARRIER_ENABLE``. A run that starts in mode A puts a
rate packet first and holds ``cpri_rx_lock`` low for the first 7,680 lines.

Bench timing
~~~~~~~~~~~~

The bench holds ``rst_n`` low for 96 ``pll_clk`` cycles and ``cpri_rst_n`` low for 24 ``cpri_clk``
cycles, both from time 0, with ``cpri_clk`` at the period of line 0. It then runs 8 more ``cpri_clk``
cycles with ``cpri_rx_lock``, the K flags and the data low before it presents line 0. Each event
starts at the rising ``cpri_clk`` edge that presents its line, and its delay counts from that edge.

After the last line of ``cpri.hex`` the bench keeps ``cpri_clk`` running at the last line's period,
drives ``cpri_rx_lock``, the K flags and the data low, and goes on counting lines for the gates of
``cfg.hex``. The fall of ``cpri_rx_lock`` there is a lock loss and the final report counts it. The
last status request of every run with traffic is gated 74 us after the end of the last window, so
that every packet has left before it.

Test mode
~~~~~~~~~

The scan_mode run starts with the same resets in functional mode but presents no line. 32
``cpri_clk`` cycles after the 8 settling cycles the bench stops ``cpri_clk`` and then ``pll_clk``,
both low, and raises ``test_mode`` while ``scan_clk`` is low, with ``scan_en`` held low. From then
on ``scan_clk`` (10 ns) stands for both clocks:

- a line of ``cpri.hex`` is presented at each falling ``scan_clk`` edge and sampled at the next
  rising one, and bit 39 is ignored,
- the fabric ports are driven and checked at the rising ``scan_clk`` edges, and configuration
  gates count these lines,
- ``scan_out`` is not checked.

The receiver and the core then run at one rate. A mode B basic frame of 64 lines carries
16 x ``LANES`` samples, at least half a sample a cycle, while ``precomp`` takes one every four
cycles at most. Once samples flow the CDC FIFO overflows, so the report of this run does not compare
``CDC_OVERFLOW`` and ``SYMBOLS_DROPPED``. A report with ``LINK`` = 1 shows that both test
muxes pass ``scan_clk``, the one at the ``cpri_clk`` root for the receiver and the one at the
``pll_clk`` root for the core and the fabric ports.

Case parameters
~~~~~~~~~~~~~~~

The words of ``params.hex`` after the first five:

====== ===============================================================================
word   content
====== ===============================================================================
[5]    ``CARRIER_ENABLE`` of the start-up configuration, as it reads back
[6]    ``up_tready`` pattern, bit k for ``pll_clk`` cycle k mod 32, all ones when always ready
[7]    bit 0: byte 6 (sequence number) of U-plane packets is compared
[8]    registers compared in status reports, bit r for register r
[9]-15 events in line order, 0 when unused
====== ===============================================================================

An event word holds its kind in bits 31:28, a delay in ``pll_clk`` cycles in bits 27:24 and a CPRI
line in bits 23:0.

==== ==========================================================================================
kind event
==== ==========================================================================================
1    ``cpri_rst_n`` low for 16 ``cpri_clk`` cycles, falling the given delay after the rising
     ``cpri_clk`` edge that presents the line
2    ``cpri_clk`` stops after the line. 16 ``pll_clk`` cycles later ``rst_n`` falls for 64 cycles,
     and ``cpri_clk`` starts again 2,048 cycles after ``rst_n`` rises
3    ``rst_n`` low for 64 ``pll_clk`` cycles and ``cpri_rst_n`` low for 16 ``cpri_clk`` cycles, both
     falling at the line with the clocks running
==== ==========================================================================================

Configuration words gated at or after the line of a kind 2 or 3 event are held back until ``rst_n``
rises and are offered from the first ``pll_clk`` cycle after it. Such a gate is always exactly the
event's line, so a stopped ``cpri_clk`` never holds it back.

Reset sweep
~~~~~~~~~~~

The sweep runs need more resets than ``params.hex`` has room for, so their resets are listed in
``sweep.hex``. Its first line gives the number of resets, and each following 36-bit line holds the
kind (1 to 3, as for events) in bits 35:32, an offset of 0 to 255 ``pll_clk`` cycles in bits 31:24
and a CPRI line in bits 23:0. A reset falls (offset + 0.5) sixths (mode B) or twelfths (mode A)
of the line period after the rising ``cpri_clk`` edge that presents its line. The fall therefore lies
in a known ``cpri_clk`` cycle, offset / 6 or offset / 12 cycles after that edge, while the
``pll_clk`` edges, which run 6 or 12 times as fast give or take a few parts per million, slide under
it from one reset to the next. Offsets 0 to 17 (mode B) or 0 to 35 (mode A) put the fall in every
``pll_clk`` cycle of three ``cpri_clk`` cycles from the write at the line's edge. These cover the write,
the read side's two synchronizer stages and its read, and the write side's two stages that carry the
read pointer and the busy and acknowledge flags of the handshake back. The receiver delivers samples
from basic frame 128 after lock, so the ``cpri_rst_n`` and joint resets of the sweep, five to eight
basic frames after lock, meet the FIFO empty and no write at the line's edge.

Each reset is exactly at its minimum length: ``rst_n`` rises a quarter ``pll_clk`` period after the
64th edge that it was low for, and ``cpri_rst_n`` 1.02 ns after the 16th ``cpri_clk`` edge. Its
two-flop synchronizer releases the receiver at the 18th edge, so the line presented at the 19th edge
after the fall's cycle is the first that the receiver samples. In the sweep runs every
``cpri_rst_n`` ends its segment of the stream there, and a new hyperframe starts in that line with
K28.5 in byte lane 0. The model searches from that line and no earlier. Configuration words gated at
the line of a reset with ``rst_n`` are held until ``rst_n`` rises, as for events.

These runs also take the model's margins down, because a reset follows the last one within a few
basic frames: a configuration word takes effect within 520 ns of its gate (128 lines in mode B, 63
in mode A) and a rate switch finishes within 0.5 us. The fabric carries nothing but status
reports during the sweep, so every word lands within a few cycles.

Packets and reports
~~~~~~~~~~~~~~~~~~~

A packet is required unless a reset or a rate switch falls between the end of its window and 72 us
later. Such a packet may be cut or lost, but one that arrives complete must still match. Only
required packets are held to the 72 us latency limit. A packet cut by ``rst_n`` (no ``up_tlast``) is
ignored. Byte 6 is compared only in runs where no packet of a carrier can be lost ahead of a later
one of the same carrier since the last ``rst_n``.

Status reports are matched to the expected ones in order of arrival. Every report is compared in
bytes 0 to 7, byte 6 included, its sequence number counting from 0 after ``rst_n``, and in the
registers of word [8]. ``LANE_CYCLES_MAX`` is never compared with the model, but must be at most
50,000 in every report. ``FIGURE rate_switch_ns`` is the largest ``RATE_SWITCH`` over the reports of
the run plus the two cycles from the request, in ns. ``RATE_SWITCH`` depends on the phase of the
free-running divider, which differs between simulation starts, so the model gives only its rule and
the reports leave it out. The model predicts the registers from these rules:

- ``CONFIG_PACKETS`` includes the status request that the report answers.
- ``LINK`` is 0 in a final report, since the stream has ended.
- ``RATE_SWITCH`` is 0 in runs that send no rate packet.
- ``SYMBOLS_DROPPED`` is 0 in runs without resets, and in the sweep runs, where no symbol starts
  near a reset.
- ``CDC_OVERFLOW`` is 0, since the FIFO never fills outside test mode.
- ``cpri_rst_n`` changes neither ``LOCK_LOSSES`` nor ``CDC_OVERFLOW``.

The cases also rely on three timing margins. A configuration word is accepted and has taken effect
within 512 lines of its gate (128 more after a twiddle load), a rate switch finishes within 4 us of
its request, and every lane has released its buffer 72 us after the end of its window. The generator
checks that no symbol start, slot start, twiddle load or report lies inside these margins.

What each run requires
~~~~~~~~~~~~~~~~~~~~~~

The table describes the cases for ``LANES`` = 3.

============== ==================================================================================
run            content and requirement
============== ==================================================================================
workload       Symbols 0 to 2 of one slot on all six carriers, every packet required.
mode_a         Three carriers, symbols 0 to 2, aligned byte 0 in lane 2. During symbol 0 five
               malformed words (a bad marker, a register write past 0x1F, a set for carrier 6,
               type 6, a status request of length 1), writes to ``ID`` and to 0x1E, and
               ``CARRIER_ENABLE`` = 0x03, so carrier 2 sends nothing for symbol 1. A two-word write
               at 0x01 enables it again for symbol 2 with 0x47, and the report reads 0x07, since
               bit 6 names no carrier. ``MALFORMED`` = 5.
loop           Six carriers, symbols 0 to 4. Frequency errors up to 2.5 kHz. The symbols arrive
               D + k samples late for a set's delay D, with k = +12 on carrier 1, -12 on
               carrier 4, 0 on carrier 5 and 10 on carrier 0. Carrier 2 is held at s = 8 and
               carrier 3 at s = 64 while T keeps moving. In symbol 0 of carrier 0 the pairs of
               the A, B and F ranges are chosen so that the early test gives exactly -1 and re of
               every other B pair lies less than 32 above a multiple of 4096, so T steps to 1.
               Carrier 0 then receives zeros for symbols 1 to 3, which must leave T and ``fcorr``
               as they were. The slot is subframe 0 of BFN 2026, so the receiver reads HFN 149
               and BFN 2025 and its tags cross into the next radio frame before symbol 0. Every
               packet is required.
rate_switch    Symbols 0 and 1 of one slot in mode A on three carriers, then in B on six, then in
               A. ``cpri_rx_lock`` falls after each symbol 1. The sets of the next stretch, the rate
               packet and a status request follow 60.2 us (from A) or 29.3 us (from B) after the
               latest window end, inside the first packet of symbol 1 on the fabric, and
               ``CARRIER_ENABLE`` 5 us later. The new stream starts about 16 us after the request. The
               report reads ``EAXC_BASE``, ``CARRIER_ENABLE`` and ``RATE`` back at the new rate,
               and the packets of the new stretch show that the pending sets and the twiddle table
               survived. The packet leaving at each request must complete. Packets of symbol 1 are
               not required. ``RATE_SWITCH``, ``PACKETS_SENT`` and byte 6 are not compared.
cpri_faults    Carriers 1, 3 and 4, constant phase. ``cpri_rx_lock`` falls for 20 basic frames
               after the window of symbol 0, and the receiver locks again at the next hyperframe,
               so symbol 3 is the first whole one after it. One extra byte ahead of a later K28.5
               moves aligned byte 0 from lane 1 to lane 2. Lock is lost at that word and taken
               again at once on the K28.5 in it, so frames 0 to 127 of that hyperframe are lost
               with symbol 5. Symbol 4, which holds the slip, is disabled, and symbol 6 follows.
               Lock falls again 160 samples before the latest window end of symbol 7, and 8 words
               later the line starts again at a later hyperframe that leaves at least 1,200 samples
               of its symbol. The next K28.5 arrives one byte late, inside the window of the
               following symbol, and the stream ends just after the next symbol start. Neither cut
               symbol gives a packet. Every packet is required and ``LOCK_LOSSES`` = 5.
reset_core     The line locks two hyperframes ahead of the traffic, and five basic frames later
               ``rst_n`` (kind 2) falls with ``cpri_clk`` stopped on the last line with
               ``cpri_rx_lock`` high. The receiver sees lock low at the first edge after the
               restart, 4 words ahead of the K28.5 that starts the traffic. The start-up
               configuration is offered in the first cycle after the reset, and a report 5 us
               after the K28.5 reads ``LOCK_LOSSES`` = 1 and ``LINK`` = 1. Then symbols 11 and 12
               on six carriers without sets, symbol 13 disabled, and ``rst_n`` (kind 2) 120
               samples into symbol 13. The full start-up configuration follows with a
               new ``EAXC_BASE`` and sets for carriers 0 to 3 at the next slot, whose symbols 0
               and 1 are required. Symbol 11 is required, symbol 12 is not.
reset_cpri     Carriers 0 to 3, constant phase. ``cpri_rst_n`` (kind 1) falls in the tails of
               symbols 0 to 5 at delays of 0 to 5 cycles and at successive lines, which covers the
               six ``pll_clk`` cycles of a mode B ``cpri_clk`` cycle. Each reset loses lock until
               the next K28.5 and with it the next symbol. Symbol 7 is whole and required, which
               shows that the sets survive. Both resets (kind 3) follow in the tail of symbol 8,
               the configuration comes again without sets, and carriers 2 to 5 send symbols 10 and
               11. ``SYMBOLS_DROPPED`` and byte 6 are not compared.
poly_swap      Six carriers. The stream locks three hyperframes before the second slot, so
               symbols 12 and 13 of the first slot are the first whole ones, sent without a set at a
               true delay of 8. During them carrier 0 gets a set for the second slot, carrier 1 two
               sets back to back of which the second counts, carrier 2 a set naming the first slot
               (late, applied at the second) and carrier 3 a set for the third slot, which stays
               pending. Carriers 4 and 5 get sets for the second slot with the start-up
               configuration, and carrier 4 gets its set again during symbol 13, now naming the
               slot eight slots before the second. Both late sets are applied at the second slot
               and ``POLY_LATE`` = 2. Every set has a nonzero third difference. Symbols 0 and 1 of
               the second slot follow, and every packet is required.
twiddle        Four carriers. A load during symbol 0 is refused. ``CARRIER_ENABLE`` falls during
               symbol 1 and a load 75 us after its window is accepted. This table swaps the cosine
               and sine of every entry, so the symbols after it, 4 and 5, show that it took
               effect. ``TWIDDLE_REFUSED`` = 1 and ``TWIDDLE_LOADS`` = 2.
scan_mode      27 basic frames in mode B on lane 1 with a K28.5 after the third, no start-up
               configuration and one status request gated at line 512, after lock. The
               report reads ``ID``, ``LINK`` = 1, ``RATE`` = 1, ``CONFIG_PACKETS`` = 1 and 0 in
               every other compared register. ``CDC_OVERFLOW`` and ``SYMBOLS_DROPPED`` are not
               compared.
sweep_b        Mode B. The stream locks, and five basic frames later ``cpri_rst_n`` falls at offsets
               0 to 17 in turn. Then ``rst_n`` falls alone 30 times, each with an ``EAXC_BASE``
               write in the first cycle after it, and ``cpri_rx_lock`` falls for 4 words from 0.2
               to 80 ns after ``rst_n`` rises: in steps of one ``pll_clk`` cycle up to 8 ns, then
               of one line. The line starts again at a fresh hyperframe each time, and the report
               after it reads ``LOCK_LOSSES`` = 1. The 30 losses leave the loss toggle as they
               found it. Then 30 times ``cpri_rst_n`` falls, the line starts a fresh hyperframe in
               the first line that the receiver samples, ``rst_n`` falls 0.5 to 3.5 ``pll_clk``
               cycles after ``cpri_rst_n`` rises, while the write side is still in its reset, and
               ``cpri_rx_lock`` falls for 4 words 0.5 to 86 ns after ``rst_n`` rises (steps of one
               ``pll_clk`` cycle where the offset allows, up to 10 ns, then of one line). Seven times
               more a reset event of the case drops ``cpri_rst_n`` 13 lines ahead of the sweep's
               ``rst_n``, so both are low together, and lock falls 0.17 to 4.9 ns after ``rst_n``
               rises. In each of these 37 steps the receiver locks again before ``rst_n`` rises,
               the CDC FIFO's handshake ends after it, each step writes ``EAXC_BASE`` in the first
               cycle after ``rst_n``, and the report after the loss reads ``LOCK_LOSSES`` = 1. A
               fall of lock for 4 words after them returns the loss toggle to 0 (report
               ``LOCK_LOSSES`` = 2). ``cpri_rx_lock`` then falls for 8 words three times, the line starting
               again at a fresh hyperframe each time, with ``cpri_rst_n`` twice after the first fall
               and once after the second, so that ``LOCK_LOSSES`` reads 2, 2, 2, 3, 3 and 4 in the
               reports that follow. Both resets then fall at offsets 0 to 17, the first of them
               with the loss toggle at 1. Each such reset ends the stream's
               hyperframe, and a fresh one with no symbol start starts in the first line that the
               receiver samples. These resets fall before samples flow (basic frame 128 after
               lock). A status report follows each reset with ``LINK`` = 1, the configuration kept
               by ``cpri_rst_n`` and, after both resets, only the ``EAXC_BASE`` written in the
               first cycle after ``rst_n``. The last hyperframe precedes the first slot. In it
               ``rst_n`` alone falls at offsets 0 to 17, 128 lines apart from basic frame 129 on,
               where samples flow, each with a status request offered in the first cycle after it,
               whose report shows the configuration cleared and its sequence number back at 0. The
               start-up configuration follows, with a set for the first slot on every carrier and
               all carriers disabled. Lock falls 16 frames into that slot, where every set is
               running, and is taken again one hyperframe ahead of the next slot. There a second
               set for every carrier and ``CARRIER_ENABLE`` = 0x3F arrive. Symbols 0 and 1 of the
               second slot are required. Symbol 0 shows the new set loaded over the running one,
               symbol 1 the loop's result from the prefix pairs of symbol 0. All four sets have a
               nonzero third difference.
sweep_a        As sweep_b in mode A with offsets 0 to 35 and three carriers. The run starts with a
               rate packet and 256 lines without lock. Each ``rst_n`` returns the block to mode B,
               so the configuration word in the first cycle after it is a rate packet for mode A,
               and the report behind it reads ``RATE`` = 0. Each ``rst_n`` alone falls 11 words into
               a basic frame, from basic frame 104 on, so the first six fall before samples flow.
               The receiver frames in mode B from shortly after the fall until the rate packet has
               passed its synchronizer, and there that ends before the word count reaches 31, where
               the two framings part. After them one more ``rst_n`` alone falls 27 words into a
               basic frame (Privet-ULC interface, Resets): the receiver counts past word 31, falls
               behind the line and loses lock a few words after the next K28.5, at its own basic
               frame 0. A report requested 107 lines after that K28.5, before lock falls 16 frames
               later, reads ``LINK`` = 0. Lock is taken again at the K28.5 of the hyperframe ahead
               of the first slot, and one more ``rst_n`` alone falls 3 words into a basic frame
               after frame 128, where the receiver frames in mode B while it replays the control
               words. The start-up configuration follows it, ``CARRIER_ENABLE`` enables every
               carrier 2 us after the fall and clears them again during symbol 0 of the first slot,
               and the packets of that symbol must carry the samples that the line numbers. Lock
               falls after that symbol. ``RATE_SWITCH`` is not compared.
============== ==================================================================================

Runs with resets, lock loss or rate switches use a constant phase without Doppler, so the model's
packets do not depend on exactly which samples were lost around the event, and the loop stays still.
The sweep runs keep every reset ahead of the first set. Because a set is made active only at the
start of a slot, no carrier in ``poly_swap`` has an active set before the swap. The sweep runs
replace running sets.

With ``LANES`` = 3 the generator writes these cases:

============== ============ =================== ================== =======
run            CPRI lines   stream length (us)  packets (required) reports
============== ============ =================== ================== =======
workload       69,504       282.8               18 (18)            1
mode_a         42,433       345.3               8 (8)              1
loop           104,513      425.3               30 (30)            1
rate_switch    135,910      818.4               24 (15)            3
cpri_faults    185,610      755.2               9 (9)              1
reset_core     101,637      413.6               20 (14)            2
reset_cpri     227,456      925.5               20 (12)            1
poly_swap      84,737       344.8               24 (24)            1
twiddle        122,113      496.9               16 (16)            1
scan_mode      1,729        17.3                0                  1
sweep_b        111,653      454.3               12 (12)            129
sweep_a        67,085       545.9               9 (9)              116
============== ============ =================== ================== =======

The scan_mode stream is given at 10 ns a line. The streams last 5.83 ms together. For ``LANES`` = 2
and 4 the streams have the same length, and the runs that use every carrier carry fewer or more
packets.

Rate switch
~~~~~~~~~~~

The placement of the requests rests on the latency of the RTL, not on the model. The first packet
of symbol 1 leaves about 60 us after its window in mode A and 29 us after it in mode B, and the
request is placed inside it. If the lanes' timing changes, the bench fails with "no packet was
leaving at a request" and the two offsets in the generator must follow.

On the RTL the bench starts every register at 0, so the divider starts at one phase. The figures of
``rate_switch`` at that phase, from the edge at which the payload word moved:

======== ================= ======================== ================================
switch   ``RATE_SWITCH``   from the request         packets leaving at the request
======== ================= ======================== ================================
B to A   10                12 cycles, 8.14 ns       1, completed in mode A
A to B   9                 11 cycles, 7.46 ns       1, completed in mode B
======== ================= ======================== ================================

``FIGURE rate_switch_ns`` is 9, against 100. At the other divider phase the counts are 9 and 8
(7.46 and 6.78 ns), as the interface note gives. The start-up switch from B to A is read in the
final report of ``mode_a``. In ``rate_switch`` the A to B switch overwrites it before the first
report.

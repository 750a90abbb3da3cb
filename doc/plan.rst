Privet-ULC plan
===============

Privet-ULC is one uplink slice of the NTN gateway chip. It takes one CPRI port from the PHY on its
west side, removes the satellite Doppler and delay from up to six 20 MHz NR carriers, transforms
each 2048-sample window in one of three FFT lanes and sends O-RAN 7.2 U-plane packets with 9-bit
block floating point to the fabric on its east side. The block is flat, in ASAP7, with 12 buffer
SRAMs and 3 twiddle SRAMs, and runs at 1474.56 MHz in two rate modes on one layout. What is seen at
the ports is specified in the interface note (Privet-ULC interface). The data path arithmetic is
given here exactly, so that the reference model and the RTL agree bit for bit.

This plan was first sized for four lanes, that is eight carriers, 16 buffer SRAMs, 4 twiddle SRAMs
and a core of 270 by 405 um for about 85,000 cells. The RTL takes ``LANES`` from 2 to 4 and scales
the carriers (2 x ``LANES``) and the buffers (4 x ``LANES``) with it, and the block is built with
the lane count whose synthesized cell count comes nearest the 85,000 planned. Synthesis gave 69,940
cells with two lanes, 87,539 with three and 107,911 with four, so ``LANES`` = 3. The figures below
are for three lanes wherever they do not name ``LANES``, and the runs are in the cell count record
(Lane count, second count).

Numerology
----------

Every carrier is NR at 15 kHz subcarrier spacing, sampled at 30.72 Msps and transformed with a
2048-point FFT, of which 106 PRBs (1,272 subcarriers) are sent. A symbol is 2048 samples plus a
cyclic prefix of 144 samples, or 160 for symbols 0 and 7 of each slot. It lasts
2192 / 30.72 MHz = 71.35 us, or 71.88 us with the long prefix, and a slot of 14 symbols holds
2 x 2208 + 12 x 2192 = 30,720 samples (1 ms).

======================================== ============ ============
figure                                   mode A       mode B
======================================== ============ ============
``core_clk``                             737.28 MHz   1474.56 MHz
carriers, with ``LANES`` = 3             3 (0 to 2)   6 (0 to 5)
core cycles a sample of one carrier      24           48
core cycles a symbol of 2192 samples     52,608       105,216
core cycles between samples, on average  8            8
======================================== ============ ============

The core cycles follow from 737.28 / 30.72 = 24 and 1474.56 / 30.72 = 48, and 24 x 2192 = 52,608.
With three carriers in mode A and six in mode B a sample of some carrier arrives every
24 / 3 = 48 / 6 = 8 core cycles on average, and every 24 / 4 = 48 / 8 = 6 with four lanes, so one
time-shared data path serves every carrier in both modes at any lane count. The CPRI side of each
mode is given in the interface note, under Rate modes.

Clocks, modes and resets
------------------------

================ ============================================= ===================== ==================================
clock            source                                        frequency             domain
================ ============================================= ===================== ==================================
``pll_clk``      port, from the gateway PLL                    1474.56 MHz           fabric ports, configuration,
                                                                                     clock control
``pll_half_clk`` divider flop on ``pll_clk``, defined on a     737.28 MHz            enable flop of the mode A gate
                 buffer after it
``core_clk``     glitch-free mux of ``pll_clk`` (mode B) or    1474.56 or 737.28 MHz CDC FIFO read side to egress FIFO
                 ``pll_half_clk`` (mode A)                                           write side, lanes on gated branches
``cpri_clk``     port, PHY recovered word clock                245.76 or 122.88 MHz  ``cpri_rx``, CDC FIFO write side
``scan_clk``     port                                          100 MHz               every sink in scan shift
================ ============================================= ===================== ==================================

``core_clk`` is a generated clock on the output of the clock mux, divided by 1 in mode B and by 2 in
mode A. It is synchronous with ``pll_clk``, and every path between the two domains is timed as a
single-cycle path at the ``pll_clk`` period in both modes. In mode A only every other ``pll_clk``
edge has a ``core_clk`` edge, so signals that cross between the two are levels or toggles and never
a one-cycle pulse.

``cpri_clk`` is asynchronous to both. It crosses only through the CDC FIFO, whose Gray pointers pass
two-flop synchronizers, and through the synchronizers of a few status levels (``locked``,
``lock_loss_toggle``, ``overflow_toggle``, ``toggle_mask``). The pointer paths are bounded with
``set_max_delay -ignore_clock_latency`` rather than cut, so that the bits of one pointer value
arrive close enough together for the Gray code to hold.

The clock mux is two clock gates, one on each source, joined by an OR behind the
``clock_mux_glitch_free`` wrapper. The mode B gate is enabled from a flop on ``pll_clk`` and the
mode A gate from a flop on ``pll_half_clk``. The divider runs free and is never reset. The mode B
input passes a delay cell matched to the divider's clock-to-output, so ``core_clk`` insertion differs
by less than 10 ps between the modes.

For scan, one test mux at the ``pll_clk`` root, ahead of the divider and the clock mux, selects
``scan_clk`` when ``test_mode`` is high. ``test_mode`` also forces the mode B gate open and the
mode A gate shut, so in scan shift ``scan_clk`` reaches the core sinks through the same cells as
``pll_clk`` does in mode B. The mode A gate is shut by its enable alone, which its latch takes only
while its clock is low. The divider flop stays off the chains and loads its scan input in shift,
so the floorplan stage ties that input to the value that leaves ``pll_half_clk`` low, counting the
inverters that synthesis put between the flop's output and the buffer. The mux gates take ``test_mode`` and not ``scan_en``, because
``scan_en`` on their test enables would open both gates during shift. The ``cpri_clk`` root has its
own test mux, and its ``scan_clk`` input carries a delay matched to the core tree. Clock cells are
LVT.

Timing modes
~~~~~~~~~~~~

============== ============================================================= =======================
mode           clocks                                                        use
============== ============================================================= =======================
``mode_b``     ``pll_clk``, ``core_clk`` = ``pll_clk``, ``pll_half_clk``,    main mode
               ``cpri_clk`` at 245.76 MHz
``mode_a``     ``pll_clk``, ``core_clk`` = ``pll_clk`` / 2,                  second functional mode
               ``pll_half_clk``, ``cpri_clk`` at 122.88 MHz
``scan_shift`` ``scan_clk`` at every sink                                    scan shift
============== ============================================================= =======================

All three are signed off on one layout.

Rate switch
~~~~~~~~~~~

A rate change is a restart of the data path. The rate register in the ``pll_clk`` domain is written
as soon as the payload word of the rate packet is accepted. It is the one configuration change that
is not held to a symbol boundary, since waiting for one could take up to a symbol (about 70 us)
against the 100 ns allowed. The switch then runs as follows:

1. ``restart`` rises. The core stops granting windows and releases every filling and waiting
   window, and ``precomp`` discards one CDC FIFO entry a cycle, so the FIFO never backs up.
2. The clock controller closes the running gate, waits two cycles of the slower source and opens the
   other. This takes 10 to 12 ``pll_clk`` cycles (6.8 to 8.1 ns) from the request, depending on the
   phase of the free-running divider, against the 100 ns, or 147 cycles, that the specification
   allows.
3. Lanes that were running finish at the new clock and their packets complete. ``restart`` falls
   four core cycles after the new clock runs.
4. Carriers start again with the samples of basic frame 128 after ``cpri_rx`` gains hyperframe lock
   at the new line rate. Every carrier keeps its pending and active polynomial sets, ``theta``,
   ``fcorr`` and ``T`` through the switch.

The symbols lost are those whose windows had not reached a lane, and the latency limit does not apply
to symbols that straddle the switch. The fabric ports stay on ``pll_clk`` throughout, and the parser
holds ``cfg_tready`` low until the switch has finished, so no configuration word is dropped.

Resets
~~~~~~

Every register has a synchronous reset, so every clock runs during reset. Each reset input passes a
``reset_sync`` into each of its domains. While ``rst_n`` is asserted the clock mux selects the mode B
path, the divider keeps running and each domain's synchronized reset forces every clock gate of that
domain open, so every core register sees edges in either mode. The rate register resets to mode B.

============== ========================================================= ========================
reset          clears                                                    minimum length
============== ========================================================= ========================
``rst_n``      ``pll_clk`` and ``core_clk`` domains: configuration,      64 ``pll_clk`` cycles
               registers, clock control, data path, egress port, CDC
               FIFO read side
``cpri_rst_n`` ``cpri_clk`` domain: ``cpri_rx``, CDC FIFO write side     16 ``cpri_clk`` cycles
============== ========================================================= ========================

The CDC FIFO is reset by handshake. Each side's reset crosses to the other as a synchronized level,
the side entering reset clears its pointer at least three destination cycles later, both sides mask
their flags while either is in reset, and a side leaves reset only after the other has acknowledged.
Only the FIFO's read side waits in this way. Configuration, clock control and the rest of the core
leave reset on ``rst_n`` alone, so the configuration port comes back even with ``cpri_clk`` stopped.

The 64 ``pll_clk`` cycles of ``rst_n`` last 43.4 ns, which covers the two synchronizer stages and
three mode A ``cpri_clk`` cycles (24.4 ns) of the handshake. The 16 ``cpri_clk`` cycles of
``cpri_rst_n`` last at least 65 ns, many core cycles in either mode. ``test_mode`` holds every
internal reset inactive. What the ports do during each reset is given in the interface note, under
Resets.

Pipeline
--------

========================== ================== ===================================================================
unit                       clock              function
========================== ================== ===================================================================
``cpri_rx``                ``cpri_clk``       K28.5 byte alignment, hyperframe lock, HFN and BFN, carrier
                                              extraction, symbol position of every sample
``cdc_fifo``               ``cpri_clk`` to    56-bit entries with carrier, I, Q and the frame, subframe, slot
                           ``core_clk``       and symbol of every sample, Gray pointers, reset by handshake
``precomp``                ``core_clk``       per carrier: polynomial phase and loop corrections, rotation to
                                              18 bits, window placement, buffer writes and prefix pairs
``prefix_loop``            ``core_clk``       per carrier: prefix correlation in the sums A, B and F and their
                                              magnitude sums, timing and frequency corrections for the
                                              next symbol
``buffer_bank``            ``core_clk``       4 x ``LANES`` buffers, ownership (filling, ready, owned by a lane),
                                              a register in front of every SRAM, a 4 x ``LANES``:1 read select
                                              for each lane
``lane_sched``             ``core_clk``       ready buffers to free lanes, oldest first, lane starts at least
                                              one read-out apart, clock gates of idle lanes
``fft_lane`` x ``LANES``   gated ``core_clk`` in-place 2048-point FFT in 11 passes with block scaling, twiddles
                                              from its own SRAM, PRB compression
``uplane_framer``          ``core_clk``       eCPRI and O-RAN headers, one section of 106 PRBs a packet,
                                              lanes round-robin, status reports
``egress_fifo``            ``core_clk`` to    packet words to the ``pll_clk`` side
                           ``pll_clk``
``egress_port``            ``pll_clk``        64-bit valid/ready stream with keep and last
``cfg_port``               ``pll_clk``        32-bit valid/ready configuration ingress
``cfg_parser``             ``pll_clk``        header checks, register writes, polynomial sets, twiddle loads,
                                              rate requests
``cfg_regs``               ``pll_clk``        register map, pending polynomial sets, twiddle writes, counters
``clock_ctrl``             ``pll_clk``        divider, clock mux, test muxes, rate switch, reset synchronizers
========================== ================== ===================================================================

With the line at the block's rate, a sample of some carrier leaves the CDC FIFO every 8 core cycles
on average (6 with four lanes), and ``precomp`` takes one every four cycles at most, twice that rate
(1.5 times with four lanes). It rotates the sample and writes it at its symbol position modulo 2048
into the carrier's filling buffer, so a prefix sample and its tail partner share an address whatever
the window start. When the partner arrives the parked sample is read for the prefix loop and then
overwritten. Once the window's last sample is written the buffer is ready, and ``lane_sched`` gives
it to a free lane, which adds w to every address, transforms the window in place and streams its PRB
records to the framer. The lane then releases the buffer to the carrier's ping-pong pair.

Data path arithmetic
--------------------

All shifts written ``>>>`` are arithmetic and round toward minus infinity. ``sat(x, n)`` clamps x to
the range of an n-bit two's complement number. Additions on phase registers wrap.

Precompensation
~~~~~~~~~~~~~~~

Each carrier c keeps an active polynomial set (phase ``phi`` of 80 bits, differences ``d1``, ``d2``,
``d3`` of 80 bits, delay ``D`` of 8 bits), a correction phase ``theta`` of 32 bits, a frequency
correction ``fcorr`` (32-bit two's complement, unit 2^-32 cycle a sample) and a timing correction
``T`` (8-bit two's complement, samples). After reset all are 0.

For every sample of carrier c that leaves the CDC FIFO, in this order:

1. At the first sample of symbol 0 of a slot, a pending set is made active as the interface note
   says (``phi``, ``d1``, ``d2``, ``d3`` and ``D`` are loaded).
2. At the first sample of any symbol, ``fcorr`` and ``T`` of the loop are latched for the symbol, and
   s = clamp(D + T, 8, 64) and w = s + 64 are fixed.
3. The rotation angle is ``Phi = (phi[79:64] + theta[31:16]) mod 2^16``, with both terms as they
   stand before this sample's update.
4. The sample is rotated by ``-Phi`` (below).
5. ``phi += d1``, ``d1 += d2``, ``d2 += d3`` (all modulo 2^80, using the old values), and
   ``theta += fcorr_latched`` (modulo 2^32).

The state advances on every sample of the carrier, whether or not the carrier is enabled.

Rotation (CORDIC, 16 iterations, 20-bit signed x and y, 18-bit signed angle z)::

    x = I << 2 ; y = Q << 2                  # I, Q: 15-bit samples
    z = signed16((-Phi) mod 2^16)            # turns x 2^16, -32768..32767
    if z > 16384:   x, y = -y, x ; z -= 16384
    elif z < -16384: x, y = y, -x ; z += 16384
    for i in 0..15:
        if z >= 0: x, y = x - (y >>> i), y + (x >>> i) ; z -= ATAN[i]
        else:      x, y = x + (y >>> i), y - (x >>> i) ; z += ATAN[i]
    I_out = x >>> 2 ; Q_out = y >>> 2        # 18-bit, |value| < 2^16

    ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

(``ATAN[i] = round(2^16 atan(2^-i) / 2 pi)``.) The gain is about 1.6468 and stays in the data.

Buffer writes
~~~~~~~~~~~~~

A symbol of carrier c has positions 0 to cp + 2047. The sample at position p is written to address
p mod 2048 of the carrier's filling buffer when p < w + 2048, and dropped otherwise. For
2048 <= p < 2048 + w the address already holds the prefix sample p - 2048: it is read first (a
prefix pair) and then overwritten. Position w + 2047 is the last sample of the window, after which
the buffer is ready. The buffer word is ``{3'b0, Q_out[17:0], I_out[17:0]}``.

A sample marked first after a lock ends the carrier's filling symbol unless it is itself a symbol
start. The buffer is freed as at the start of a disabled carrier, and no sample is written until
the next position 0, so a window cut by a loss of lock gives no packet.

Prefix loop
~~~~~~~~~~~

For a pair with prefix index q = p - 2048, parked sample a and tail sample b::

    re = a.I*b.I + a.Q*b.Q ; im = a.I*b.Q - a.Q*b.I      # conj(a) * b
    pr = re >>> 12 ; pi = im >>> 12
    size = mag(pr, pi)
    A += (pr, pi), MA += size when s-4 <= q < s
    B += (pr, pi), MB += size when s+2 <= q < s+10
    F += (pr, pi), MF += size when s+8 <= q < w

    mag(v) = max(|v.re|, |v.im|) + (min(|v.re|, |v.im|) >>> 1)

A, B and F are 32-bit two's complement pairs and MA, MB and MF 32-bit unsigned sums, all cleared at
the symbol's first sample. Inside the prefix every pair has the same angle, so there the sum of
the pair magnitudes equals the magnitude of the pair sum, whatever the level of each sample. Before
the prefix the pairs turn at random and the sum of magnitudes grows faster. The loop compares the
two in short ranges on each side of s, and takes the spread of F as the allowance for noise.

When the pair q = w - 1 has been added, and only if every pair of the symbol was written to a
buffer::

    spread = MF - mag(F)
    usable = mag(F) > (MF >>> 1)
    late   = MA - (MA >>> 6) - (spread >>> 4) - (mag(A + F) - mag(F)) < 0
    early  = mag(B) + (spread >>> 3) - (MB - (MB >>> 4)) < 0
    if usable:
        T = clamp(T - 1, -56, 56) if late ; clamp(T + 1, -56, 56) if early ; else T
        fcorr = sat(fcorr + (vector(F) << 4), 21)

The tests are evaluated in that order on 34-bit signed values, and late takes precedence. A
symbol whose F is not usable leaves ``T`` and ``fcorr`` as they were. That covers a carrier that
is quiet (F = MF = 0) and one that carries noise alone, whose F has a random angle. ``fcorr`` stays
within -2^20 to 2^20 - 1, half a turn over 2048 samples, which is the range that one symbol's
angle can measure.

``vector`` gives the angle of F in turns x 2^16 with a CORDIC of 16 iterations on 34-bit signed x
and y::

    x, y = F.re, F.im ; z = 0
    if x < 0: x, y = -x, -y ; z = 32768
    for i in 0..15:
        if y < 0: x, y = x - (y >>> i), y + (x >>> i) ; z -= ATAN[i]
        else:     x, y = x + (y >>> i), y - (x >>> i) ; z += ATAN[i]
    angle = signed16(z mod 2^16)

The new ``T`` and ``fcorr`` take effect at the carrier's next symbol. Late is certain once the
window starts four samples after the arrival, since A then lies in the prefix. Early never occurs
while s is at most two samples before the arrival, since B then lies in the prefix, and becomes
likely from three samples on. The window therefore moves by one sample a symbol at most. It steps
towards the arrival until it starts between two samples before and one sample after it, where a
step is rare, so the window stays still between pilot and data symbols. From two and three samples
after the arrival it still steps towards it in about one symbol in 14 and one in four. Late also
fires in about one symbol in 240 while A lies wholly before the prefix, so the window can step away
from the arrival at any start up to the arrival; from three samples before the arrival on, the
early test brings it back. These figures are the model's on OFDM without noise (run record "Prefix
loop on quiet carriers and on OFDM timing", Steps by window start).

Transform and compression
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane works on virtual indices v = 0 to 2047, with v at buffer address (v + w) mod 2048. Each buffer
word holds x[v] = (I, Q), 18-bit each. The transform is a radix-2 decimation-in-frequency FFT in
11 passes::

    for pass in 0..10:
        h = 1024 >> pass
        scale = 1 if pass == 0 else (M_prev >= 32768)
        for every i with (i & h) == 0:
            j = i & (h - 1) ; m = j << pass
            (c, s) = twiddle(m)
            sum = x[i] + x[i+h] ; dif = x[i] - x[i+h]
            t.re = (dif.re*c + dif.im*s) >>> 15 ; t.im = (dif.im*c - dif.re*s) >>> 15
            x[i]   = sat(sum >>> scale, 18)  per component
            x[i+h] = sat(t >>> scale, 18)    per component
        M_prev = max over every component v written in this pass of (v < 0 ? ~v : v)
    S = number of passes with scale = 1
    X[k] = x[bitreverse11(k)]

The order in which butterflies of one pass run is free. ``twiddle(m)`` for 0 <= m < 1024 uses the
loaded table T[k] = (cos, sin), k = 1 to 256::

    m == 0            : ( 32768, 0 )
    0 < m <= 256      : ( T[m].cos, T[m].sin )
    256 < m < 512     : ( T[512-m].sin, T[512-m].cos )
    m == 512          : ( 0, 32768 )
    512 < m <= 768    : ( -T[m-512].sin, T[m-512].cos )
    768 < m < 1024    : ( -T[1024-m].cos, T[1024-m].sin )

Compression, for each PRB r = 0 to 105 and its 24 values v (I and Q of subcarriers 12r to 12r+11,
subcarrier n from bin (n - 636) mod 2048)::

    e = max(0, bitlength(max(v < 0 ? ~v : v)) - 8)      # 0..9
    exponent = max(0, e + S - 5)                        # 0..15, sent
    mantissa = v >>> max(e, 5 - S)                      # 9-bit

So every packet carries mantissa x 2^(exponent + 5 - S) = x[v] rounded, and x[v] x 2^S is the
transform at one fixed scale for every symbol. A symbol whose values fall below that scale loses
low bits (exponent 0), and the exponent never saturates.

Units
-----

The top instantiates the units below. Every module has ``clk`` and an active-high synchronous
reset ``rst`` from a ``reset_sync``. ``cpri_rx`` and the write side of ``cdc_fifo`` run on
``cpri_clk``. ``precomp``, ``prefix_loop``, ``buffer_bank``, ``lane_sched``, ``fft_lane`` (on its
gated clock), ``uplane_framer`` and the write side of ``egress_fifo`` run on ``core_clk``. The
configuration units, ``clock_ctrl`` and ``egress_port`` run on ``pll_clk``.

Signals between the units
~~~~~~~~~~~~~~~~~~~~~~~~~

CDC FIFO entry, 56 bits:

============ ======== ==================================================
bits         field    meaning
============ ======== ==================================================
55:53        carrier  0 to 2 x ``LANES`` - 1
52:38        i        15-bit I
37:23        q        15-bit Q
22           start    first sample (position 0) of a symbol
21:14        frame    BFN mod 256
13:10        subframe 0 to 9
9            first    sample 0 of the carrier in the first basic frame after a lock
8:4          slot     0
3:0          symbol   0 to 13
============ ======== ==================================================

Buffer write port, ``precomp`` to ``buffer_bank`` (core_clk):

================= ===== =====================================================================
signal            width meaning
================= ===== =====================================================================
``wr_valid``      1     write ``wr_data`` at ``wr_addr`` of the carrier's filling buffer
``wr_carrier``    3     carrier
``wr_addr``       11    position modulo 2048
``wr_data``       36    ``{Q_out, I_out}``
``wr_pair``       1     read the parked word at ``wr_addr`` before writing (a prefix pair)
``wr_start``      1     with ``wr_valid``: first sample of a symbol; take a free buffer of the
                        carrier's pair (the lower one first), releasing a partly filled one
``wr_end``        1     with ``wr_valid``: last window sample; the buffer is ready after it
``wr_meta``       30    with ``wr_start``: frame 8, subframe 4, slot 6, symbol 4, w 8 (msb first)
``wr_abort``      1     without ``wr_valid``: release the carrier's partly filled buffer
``abandon_all``   1     level: release every partly filled buffer and ignore writes
``park_valid``    1     from the bank, exactly three cycles after a ``wr_valid`` with ``wr_pair``
``park_ok``       1     the parked word came from a buffer (0 when the symbol has none)
``park_data``     36    the parked word
================= ===== =====================================================================

Writes to a carrier whose symbol found no free buffer are ignored and count once in
``SYMBOLS_DROPPED``. ``precomp`` takes at most one entry from the CDC FIFO every four core cycles,
at least 1.5 times the highest arrival rate in either mode at any lane count (one sample every six
core cycles on average with four lanes, every eight with three), so the FIFO never backs up while
the line runs at the block's rate, and every per-carrier recurrence has four cycles to complete.
While ``restart`` is high or the FIFO reports a reset of its write side it discards one entry a
cycle. So writes of one carrier are at least four core cycles apart.

Lane output, ``fft_lane`` k to ``uplane_framer`` (core_clk), as flat buses of ``LANES`` entries:

================= ===== =====================================================================
signal            width meaning
================= ===== =====================================================================
``prb_valid``     1     a PRB record is offered
``prb_ready``     1     the framer takes it
``prb_data``      224   28 bytes, byte j in bits 8j+7:8j, byte 0 the exponent byte
``lane_meta``     25    carrier 3, frame 8, subframe 4, slot 6, symbol 4 (msb first), held while
                        the lane owns its buffer
================= ===== =====================================================================

A lane offers its 106 records in PRB order. The framer picks lanes round-robin among those that
offer a record, and takes all 106 records of one lane before it looks at another.

Configuration to core (``pll_clk`` registers read by ``core_clk`` registers, timed as synchronous
paths): ``carrier_enable`` [7:0], ``eaxc_base`` [15:0], the pending sets (``pend_valid`` [7:0],
``pend_gen`` [7:0], ``pend_slot`` 8 x 12, ``pend_delay`` 8 x 8, ``pend_coef`` 8 x 320 with P in bits
79:0, D1 in 159:80, D2 in 239:160 and D3 in 319:240), and the twiddle write (``tw_req`` toggle,
``tw_addr`` [7:0] for entry ``tw_addr`` + 1, ``tw_data`` [31:0], answered by the ``tw_ack`` toggle
from the core). The buses keep one entry for each of eight carriers, and the entries of carriers at
or above 2 x ``LANES`` are tied to 0. The core takes a pending set by flipping ``take_toggle`` [c]
and returning the ``pend_gen`` [c] it read as ``take_gen`` [c]. The configuration side clears
``pend_valid`` [c] on a flip only when ``take_gen`` [c] equals its current ``pend_gen`` [c], and a
new set written in the same cycle wins. ``restart`` (level, from ``clock_ctrl``) is high from a rate
request until four core cycles after the new clock runs. ``buffers_idle`` (core to configuration)
is high when no buffer is filling, ready or owned by a lane.

Toggles from the ``cpri_clk`` side (``lock_loss_toggle``, ``overflow_toggle``) and the ``locked``
level pass two-flop synchronizers into the ``pll_clk`` domain, where they are counted. The toggles
are cleared only inside ``cpri_rst_n``, from the third ``cpri_clk`` cycle of the write side's reset
on, and no event flips them while that reset is seen. The CDC FIFO's write side sends
``toggle_mask``, high from the first ``cpri_clk`` cycle of its reset to the first cycle after it,
through a synchronizer of the same kind beside the toggles, and no change is counted while the
mask, registered once more in the ``pll_clk`` domain, is high. The clear comes two ``cpri_clk``
cycles (at least 12 ``pll_clk`` cycles) after the mask rises, and the receiver flips its toggle no
sooner than three ``cpri_clk`` cycles after the mask falls. So the mask covers the clear and
nothing else: ``cpri_rst_n`` adds no count, and every loss or overflow that the ``cpri_clk`` side
sees outside its reset counts, whatever ``rst_n`` and the FIFO's reset handshake do.

Memories
--------

=========================================== ================ ===== ============= ===================================
instances                                   macro            count size (um)     word
=========================================== ================ ===== ============= ===================================
``u_buffer_bank.u_buf[0..11].u_sram.u_ram`` fakeram7_2048x39 12    20.33 x 166.6 ``{3'b0, Q[17:0], I[17:0]}``
``u_lane[0..2].u_fft.u_twiddle.u_ram``      fakeram7_256x32  3     8.36 x 42.0   entry k + 1 at address k, sin in
                                                                                 bits 31:16, cos in bits 15:0
=========================================== ================ ===== ============= ===================================

The bank holds 4 x ``LANES`` buffers and each lane its own twiddle SRAM, so the counts are for
``LANES`` = 3. Buffers 2c and 2c + 1 form the ping-pong pair of carrier c. One holds the window of
the symbol that is filling while the other waits for a lane or is in one. A buffer holds exactly one
window, and the prefix shares it, since every sample is written at its position modulo 2048. Every
SRAM is single ported, so a buffer serves one access a cycle.

Every SRAM sits behind a wrapper with a simulation model of our own, because the kit's model ORs the
write data into the stored word. The only view of these macros is one Liberty file with no corners,
so sign-off derates them by 10%, and every figure that rests on them is an estimate.

Timing budgets
--------------

The main mode's period is 678.17 ps. Setup is checked at SS, 0.63 V and 100 C, and hold at SS and
FF, with 5% OCV and with the scan flops and clock gates in place.

========================================================== ========================== ===========
clocks                                                     setup uncertainty          hold
========================================================== ========================== ===========
``pll_clk``, ``pll_half_clk``, ``core_clk``, ``scan_clk``  20 ps                      8 ps
``cpri_clk``                                               2.5% of the period         8 ps
                                                           (102 ps in mode B, 203 ps
                                                           in mode A)
========================================================== ========================== ===========

The one fixed single-cycle path is the buffer read, from a buffer's clock pin through the SRAM, back
down its pin channel and through the lane's 12:1 select into the lane register.

======================================================================================= ======
buffer read, mode B, SS                                                                 ps
======================================================================================= ======
SRAM clock ahead of the lane register                                                   -24
access, 218 ps with the 10% derate                                                      240
wire from the SRAM pin, up to 170 um in the channel and 160 um along the band, buffered 155
12:1 select                                                                             100
setup and uncertainty                                                                   45
5% OCV on the data path                                                                 25
total, against 678                                                                      541
======================================================================================= ======

The access is 218 x 1.1 = 240 ps. The wire is rated at the 0.46 ps/um of the four-lane estimate,
which gave 130 ps for 280 um. Twelve buffers make the rows 158 um wide instead of about 210, but
the twiddle SRAMs now stand at the ends of the band (see Floorplan). A lane drawn toward its twiddle
SRAM at one end may read a buffer at the other, so we take the whole row width along the band
instead of half of it, and the wire grows from 280 to 330 um. The 12:1 select has four levels of
2:1, as the 16:1 select had, and keeps its 100 ps. The OCV line is 5% of the 495 ps of access, wire
and select, rounded up. The setup line is the 20 ps of uncertainty and about 25 ps of setup at the
lane register. The path keeps 137 ps of slack, 31 ps less than with four lanes.

Run R12 met setup in mode B on its routed and extracted layout with a worst slack of +1.7 ps over
every path, so the buffer reads met there too, although they were not reported on their own.

Every other path is pipelined to about 14 LVT gate levels a stage. Once clock-to-output, setup,
uncertainty, OCV and local wire are taken off, we estimate about 375 ps of a cycle for gates at SS.
That is about 11 RVT levels of 34 ps, so the 14 levels fit only with LVT gates of about 27 ps, and
the base flavour is LVT. SLVT goes only on paths that need it (at most 28% of cells, the
specification's limit) and RVT on paths with slack. Multipliers take three stages, and no adder
wider than 24 bits closes in one stage.

The port budgets are given in the integration notes (Privet-ULC integration notes), under Port
budgets.

Lane cycle and latency
----------------------

A lane runs a butterfly every four cycles, because the single-ported buffer must read two words and
write two. Its time on one window is:

================================ ====================== ==============
step                             arithmetic             core cycles
================================ ====================== ==============
11 passes of 1024 butterflies    11 x 1024 x 4          45,056
pipeline drain between passes    11 x about 25          about 275
compression read-out             106 PRBs of 12 words   about 1,300
total                                                   about 46,600
================================ ====================== ==============

That is below the specification's 50,000 cycles by about 3,400 (7%). In mode A a lane takes one
window a symbol, 46,600 of 52,608 cycles. In mode B it takes two, 93,200 of 105,216 cycles, so both
modes keep each lane 89% busy, and three lanes carry three carriers in mode A and six in mode B. In
general a slice carries ``LANES`` carriers in mode A and 2 x ``LANES`` in mode B.

The framer takes a lane's 106 records before it looks at another lane, and a section streams at the
read-out rate. So ``lane_sched`` starts lanes at least one read-out (1,300 cycles) apart, and lanes
that finish together never queue at the framer. With three lanes the last one starts at most
2 x 1,300 = 2,600 cycles after the first.

The latency is measured from the end of a window at the CPRI port to the last word of its packet.
The worst case in mode A is three windows that end together:

=============================================================== ================== =========
step                                                            core cycles        us
=============================================================== ================== =========
last sample into the buffer (receiver, CDC FIFO, ``precomp``)                      0.1
staggered start                                                 up to 2,600        3.5
lane                                                            46,600             63.2
tail of the last packet at the egress port                                         0.3
total, against 72 us                                                               67.1
=============================================================== ================== =========

At 737.28 MHz, 2,600 + 46,600 = 49,200 core cycles take 66.7 us. The packet tail covers the 374
words of the last packet (0.25 us at 1474.56 MHz) and the egress FIFO.

In mode B the worst case is six windows that end together on three lanes. The last lane starts its
first window 2,600 cycles after the first lane and finishes its second at
2,600 + 2 x 46,600 = 95,800 cycles (65.0 us). The latency is then 0.1 + 65.0 + 0.3 = 65.4 us,
against 66.3 us with four lanes, and mode A sets the worst case as it did with four lanes (68.9 us
then). Each buffer must also return before its carrier's symbol after next begins. That symbol
starts at least (144 - 128) + 2192 + 1 = 2209 samples (71.9 us) after the window's last sample,
with w at its largest. A buffer returns at most 0.1 + 65.0 = 65.1 us after that sample in mode B
and 0.1 + 66.7 = 66.8 us after it in mode A, so 6.8 us and 5.1 us before it is needed.

The testbench measures the lane time and the latency on the RTL (Privet-ULC verification). The
runs on the RTL of commit 55c5531 gave:

=========================================== ============== =======================
figure                                      derived        measured
=========================================== ============== =======================
core cycles a symbol in a lane              about 46,600   46,424 (``workload``)
latency, six windows ending together (B)    65.4 us        63.1 us (``workload``)
latency, worst of every run                 67.1 us (A)    66.1 us
=========================================== ============== =======================

The ``workload`` run is mode B on all six carriers with every window ending together.

The prefix loop has one symbol's turnaround. Its last pair, q = w - 1, arrives at position
2047 + w, and the next symbol begins after position 2191. With w at most 128 that leaves 16 samples
of the carrier, 384 core cycles in mode A and 768 in mode B, for the tests, the vectoring and the
update of T and ``fcorr``. The loop takes 71 core cycles a carrier, so three carriers whose last
pairs arrive together are served in 213 cycles in mode A, and six in 426 cycles in mode B.

Floorplan
---------

The outline is a rectangle 1.5 times as tall as it is wide, sized so that the placed cells and all
macros of the frozen RTL fill 63% of the core, with every flop counted as the scan flop that
replaces it. The floorplan holds that outline. The repairs of release 1.2 added 557 um2 of cells
(14,798 um2 with the scan flops), so the start is now 63.6%.

======================= ========================================================== ==================
quantity                derivation                                                 value
======================= ========================================================== ==================
macro area              12 x 20.33 x 166.6 + 3 x 8.36 x 42.0                       41,697 um2
cell area               12,353 um2 after synthesis, 14,256 um2 with the scan flops 14,256 um2
core area               (41,697 + 14,256) / 0.63                                   88,814 um2
core width              sqrt(88,814 / 1.5)                                         243.3 um
core height             1.5 x 243.3                                                365.0 um
buffer row width        6 x 20.33 + 3 channels of 11.34 + 2 gaps of 1.08 um        158.2 um
band between the rows   365.0 - 2 x 166.6                                          31.8 um
side strips             (243.3 - 158.2) / 2 on each side of the rows               42.6 um
======================= ========================================================== ==================

The synthesized area is the 54,050 um2 of the cell count record less the SRAMs, and the scan flop
area is that of run R08, whose floorplan made the core 243.32 by 365.04 um. The floorplan check of
that run measured rows 158.1 um wide, pin channels of 11.31 um and a band of 31.8 um. Run R12 had
a little more cell area and got a core of 243.49 by 365.31 um. The four-lane plan came to 270 by
405 um with a band of 71.8 um.

Data flow from west to east along the middle band. The CPRI pins are on the west edge, and the
fabric, clock, reset and test pins on the east edge.

- The 12 buffers stand upright in two rows of six flush with the north and south core edges,
  carriers 0 to 2 (buffers 0 to 5) in the north row and carriers 3 to 5 (buffers 6 to 11) in the
  south row. Their clock, address and control pins face the band and their read-data pins lie at
  the far end, with the north row in MX and R180 and the south row in R0 and MY.
- Each ping-pong pair faces across a pin channel of 10 to 12 um, and pairs stand back to back
  1.08 um apart. A row is about 158 um wide and centred.
- The twiddle SRAMs stand in the strips beside the rows, because at 42 um they are taller than the
  31.8 um band. The floorplan keeps them in the band only when it is at least 42 + 2 x 21.6 = 85 um
  high. Lanes 0 and 2 have theirs in the west strip and lane 1 in the east strip. Those of lanes 0
  and 1 stand level with the band, and that of lane 2 stands one SRAM height and 21.6 um lower.
- The band holds, from west to east, ``cpri_rx`` and ``cdc_fifo``, ``precomp`` and
  ``prefix_loop``, the lanes, then ``uplane_framer``, the egress FIFO, the configuration logic and
  ``clock_ctrl`` by the east pins. These are the intended places, and no region holds a unit to
  them.
- The register in front of each buffer and its hold buffers sit at the band end of the pin channel,
  beside the address and clock pins, where 24.3 um of each channel are left open to the placer.
  Read data run back down the channel to the band, where the first 2:1 stage of each lane's select
  can sit.

The band has about 243 x 31.8 = 7,700 um2, so it holds only about half of the 14,300 um2 of cells,
where with four lanes it held all of them. The strips beside the rows add about
2 x 42.6 x 333.2 - 1,050 = 27,300 um2 after the twiddle SRAMs and take the rest. The lanes and the
clock tree therefore reach farther than the four-lane plan assumed, as the buffer read budget and
the clock tree plan show.

Clock tree plan
---------------

The targets hold at SS in both functional modes.

=================================== ===================================== ==================================
sinks                               insertion                             reason
=================================== ===================================== ==================================
fabric-port registers (``pll_clk``) 380 ps at most, delayed to within     the gateway balances its fabric to
                                    60 ps of the core registers           380 ps
core registers (``core_clk``)       450 ps at most, and 440 ps at most    60 ps window that includes the
                                    beside fabric-port registers at       fabric-port registers
                                    380 ps
``cpri_clk`` registers              450 ps at most                        own domain, 60 ps skew within it
SRAM clock pins                     early edge of the window, about       time for the read, part of the
                                    24 ps ahead of the register mean      SRAM's 50 ps input hold
=================================== ===================================== ==================================

Skew is at most 60 ps within each domain over every sink, SRAM clock pins included, and between the
``pll_clk`` and ``core_clk`` sinks. With the fabric-port registers at 380 ps no core sink may be
later than 440 ps, so the 450 ps cap does not bind.

We estimate the ``core_clk`` root (test mux, divider or matched delay, gate and OR) at 255 to 320 ps
at SS, and the buffered tree at about 0.34 ps/um. The trunk leaves ``clock_ctrl`` by the east pins
and runs west along the band, with branches up and down the strips. In the four-lane floorplan the
farthest core sink lay at the west end of the band, about 260 um west of the root and 34 um off the
trunk, and arrived at 320 + 0.34 x 294 = 420 ps at most. With three lanes the band is 31.8 um high
and about half of the logic sits in the strips, which run the whole height of the core. A register
in a corner of the west strip lies about 240 um west of the root and 180 um off the trunk, and
arrives at 320 + 0.34 x 420 = 463 ps, 23 ps past the window. The window therefore holds only if
the root takes at most 440 - 0.34 x 420 = 297 ps, or if the registers in the strips stay within
about 110 um of the band. The leaves reach the buffer clock pins at the band ends of the channels,
so no branch climbs the rows. A clock pin at the far end of a buffer would add 166 um, or about
56 ps, and break the window. The twiddle SRAMs' clock pins are among the strip sinks.

The SRAM clock pins arrive 24 ps ahead of the register mean. That is the -24 ps of the read
budget, and on the write side it covers 24 ps of the SRAM's 50 ps input hold. Delay cells in the
channels cover the remaining 26 ps and the 8 ps of hold uncertainty. The lead is smaller than the
30 ps first planned because the latest registers of the routed tree trail the mean by about 25 ps,
and the SRAM pins and the ``pll_clk`` registers, which lead the mean by 22 ps, must stay within
60 ps of them.

In scan shift every sink belongs to ``scan_clk``, and the same 60 ps holds. ``scan_clk`` reaches the
``pll_clk`` and ``core_clk`` sinks through the shared ``pll_clk`` root, and the ``cpri_clk`` sinks
through the delayed input of their own test mux. Clock wires route on M5 to M7 with double width and
spacing. The routed insertion and skew of each mode come from the clock report of the routed layout.
The routed tree of run R33 meets these targets in every mode on sign-off's extraction, with the
fabric-port registers 2.5 ps and the skew between the ``pll_clk`` and ``core_clk`` sinks 1 ps under
their limits (run record "Clock tree margin").

Power grid
----------

============ ===============================================================
layer        use
============ ===============================================================
M1, M2       standard cell rails
M4           supply pins inside the SRAMs
M5           straps across the SRAMs, crossing their M4 supply pins
M8, M9       main mesh
M1 to M7     signals (no signal routes on M8 or M9)
============ ===============================================================

The supply is fed on M9 through pads that model the gateway's bumps. Each rail has a bump every
50 um in x and y, and the VSS bumps are offset by 25 um in both directions so that they fall between
the VDD bumps. A bump is a 16 um square pad over two or three M9 straps of its rail. The mesh has
1.6 um straps of each rail every 6.4 um on M8 and M9, which carry no signals. On the three-lane die
(245.6 by 367.5 um in run R12) that gives 35 VDD bumps and 28 VSS bumps, since the offset grid fits
one column fewer. ``scripts/power_sources.py`` writes the feed points from the final DEF into the
power section of the sign-off configuration. The gateway's bump plan has not been given to us, so
this is an assumption, and the integration notes say so.

The mesh pitch follows from the drop. With the M9 sheet resistance of 0.4 ohm a square, a 20 um
pitch gives the mesh about 2.5 ohm a square, and a bump's 6 mA spreading from one 1.6 um point over
a 25 um radius then drops about 8 mV before the current reaches the lower layers. At a 6.4 um pitch
and with the pad's width the same spreading costs about 1 mV, which leaves the 21 mV budget to the
M5 straps and the rails under the band.

Static IR drop is held to 3% per rail at the workload's power, with the SRAMs' power added as fixed
figures. The current rests on this estimate:

========================================== ===========
part                                       power
========================================== ===========
12 buffers x 3.5 mW                        42 mW
3 twiddle SRAMs x 1 mW                     3 mW
logic, 87,539 cells at about 1 uW a cell   88 mW
total                                      133 mW
========================================== ===========

We take the nominal supply of 0.7 V for the check. Each rail then carries 133 mW / 0.7 V = 190 mA,
about 5.4 mA a feed point on VDD and 6.8 mA on VSS, and may drop 3% x 0.7 V = 21 mV, so the grid
from the feed points to the farthest cell must stay below 21 mV / 190 mA = 0.11 ohm in effect. The
choice of supply hardly matters, because dynamic current scales with the supply as the limit does.
At 0.63 V the current would be about 171 mA against 18.9 mV. The estimate for the logic will be
replaced by the power of the placed design with the workload run's activity. With four lanes the
estimate was 140 mW, or 200 mA a rail.

The drops of the block and of the gateway add. The block takes 3% per rail, 6% of the supply across
VDD and VSS, and the gateway's own drop from its bumps to our feed points comes on top. If the SS
corner at 0.63 V (10% below nominal) stands for the whole supply budget, 4% is left for the package,
the regulator and the gateway's grid.

Scan and test
-------------

- Full scan with SDFH flops, whose output inverts, in 8 chains that each stay in one clock domain
  (six on ``core_clk`` and one each on ``cpri_clk`` and ``pll_clk``). With three lanes the chains
  hold about 20,000 flops, 20,267 of 20,269 in run R08, between 2,328 and 3,505 flops a chain.
- The divider flop and the mode A enable flop stay off the chains. The tree treats the divider as a
  clock source at the root, and the enable flop runs on the divided clock, which is held low in
  shift. Every other flop is chained.
- A lockup latch sits wherever a chain must change tree.
- No chain ends on the first stage of a synchronizer.
- The functional outputs (``up_*`` and ``cfg_tready``) are held low while ``scan_en`` is high, so
  the fabric never takes shift data and those outputs need no budget in ``scan_shift``.
- The lanes' clock gates are ICG cells with ``scan_en`` on the test enable, so they are open during
  shift.
- ``test_mode`` holds every internal reset inactive, selects ``scan_clk`` at the ``pll_clk`` and
  ``cpri_clk`` roots, and forces the mode B gate of the clock mux open and the mode A gate shut.
- The scan ports are timed at 0 to 40% of the ``scan_clk`` period in ``scan_shift``.
- The scan shift simulation flushes every chain.

Verification
------------

The block is verified at its ports by the testbench and the runs of the verification note
(Privet-ULC verification), against a bit-accurate reference model written from this plan and the
interface note. The flow adds its own checks:

- sign-off in ``mode_b``, ``mode_a`` and ``scan_shift`` on one layout, setup at SS and hold at SS
  and FF,
- the routed clock report of each mode, for insertion and skew against the clock tree plan,
- placed timing at SS, including the buffer read paths,
- the Vt count against the 28% SLVT limit,
- the cell count record, which sets ``LANES``.

The block is done when sign-off passes in all three modes on one layout, the routed insertion delay
and skew meet the clock tree plan in each mode, and the rate switch run passes. The rate switch run
passes (8.1 ns from the request against 100 ns). The clock report of the routed three-lane layout of run R33 passes
all 30 of its rows. The whole sign-off of R33 failed only on the coverage build of the testbench,
which has since been fixed (run record "Sign-off of R33").

Risks
-----

- The twelve 167 um buffers, with the twiddle SRAMs at the ends of the band, stretch the lanes'
  reach, yet a buffer read must reach a lane register in one cycle.
- The low band pushes about half of the logic into the strips, and the insertion cap fights the
  longer tree that follows.
- Mode A's 2:1 paths between ``pll_clk`` and ``core_clk`` fight hold.
- The loop's turnaround of one symbol is fixed, and its update must finish within 16 samples of the
  carrier.

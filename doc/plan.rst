Privet-ULC plan
===============

Privet-ULC is one uplink slice of the NTN gateway chip. It takes one CPRI port from the PHY on its
west side, removes the satellite Doppler and delay from up to eight 20 MHz NR carriers, transforms
each 2048-sample window and sends O-RAN 7.2 U-plane packets with 9-bit block floating point to the
fabric on its east side. The block is flat, in ASAP7, with 16 buffer SRAMs and ``LANES`` twiddle
SRAMs. What is seen at the ports is specified in the interface note. This note gives the data path
arithmetic exactly, so that the reference model and the RTL agree bit for bit, and the units with
the signals between them.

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

Prefix loop
~~~~~~~~~~~

For a pair with prefix index q = p - 2048, parked sample a and tail sample b::

    re = a.I*b.I + a.Q*b.Q ; im = a.I*b.Q - a.Q*b.I      # conj(a) * b
    pr = re >>> 12 ; pi = im >>> 12
    A += (pr, pi) when s-8 <= q < s+8
    B += (pr, pi) when s+8 <= q < s+24
    F += (pr, pi) when s+8 <= q < w

A, B and F are 32-bit two's complement pairs, cleared at the symbol's first sample. When the pair
q = w - 1 has been added, and only if every pair of the symbol was written to a buffer::

    mag(v) = max(|v.re|, |v.im|) + (min(|v.re|, |v.im|) >>> 1)
    e = mag(B) - 2 mag(A) ; t = mag(B) >>> 2
    T = clamp(T + 1, -56, 56) if e > t ; clamp(T - 1, -56, 56) if e < -t ; else T
    angle = vector(F)                         # turns x 2^16, signed 16-bit
    fcorr = sat(fcorr + (angle << 4), 32)

``vector`` is a CORDIC of 16 iterations on 34-bit signed x and y::

    x, y = F.re, F.im ; z = 0
    if x < 0: x, y = -x, -y ; z = 32768
    for i in 0..15:
        if y < 0: x, y = x - (y >>> i), y + (x >>> i) ; z -= ATAN[i]
        else:     x, y = x + (y >>> i), y - (x >>> i) ; z += ATAN[i]
    angle = signed16(z mod 2^16)

The new ``T`` and ``fcorr`` take effect at the carrier's next symbol. A timing error moves the
window by one sample a symbol at most, and only when it exceeds about two samples, so the window
does not wander between pilot and data symbols.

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
55:53        carrier  0 to 7
52:38        i        15-bit I
37:23        q        15-bit Q
22           start    first sample (position 0) of a symbol
21:14        frame    BFN mod 256
13:10        subframe 0 to 9
9:4          slot     0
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
1.5 times the highest arrival rate in either mode (one sample every six core cycles on average), so
the FIFO never backs up, and every per-carrier recurrence has four cycles to complete. While
``restart`` is high or the FIFO reports a reset of its write side it discards one entry a cycle.
So writes of one carrier are at least four core cycles apart.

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
from the core). The core takes a pending set by flipping ``take_toggle`` [c] and returning the
``pend_gen`` [c] it read as ``take_gen`` [c]. The configuration side clears ``pend_valid`` [c] on a
flip only when ``take_gen`` [c] equals its current ``pend_gen`` [c], and a new set written in the
same cycle wins. ``restart`` (level, from ``clock_ctrl``) is high from a rate request until four
core cycles after the new clock runs. ``buffers_idle`` (core to configuration) is high when no
buffer is filling, ready or owned by a lane.

Toggles from the ``cpri_clk`` side (``lock_loss_toggle``, ``overflow_toggle``) and the ``locked``
level pass two-flop synchronizers into the ``pll_clk`` domain, where they are counted.

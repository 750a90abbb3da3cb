Privet-ULC interface
====================

Privet-ULC is one uplink slice of the gateway chip. It takes one CPRI port on its west side and sends
O-RAN 7.2 U-plane packets to the fabric on its east side. It is configured by packets on a 32-bit
ingress port. This note gives everything that is seen at the ports, with the register map and the
packet formats, and the outcome wherever two requests meet on one address or resource.

Ports
-----

The top module is ``privet_ulc`` with the parameter ``LANES`` (3, accepted 2 to 4). A slice carries
``LANES`` carriers in mode A and 2 x ``LANES`` in mode B, and holds two buffers for each of them.

================== ===== ===== ============ =========================================================
port               dir   width clock        function
================== ===== ===== ============ =========================================================
``pll_clk``        in    1                  1474.56 MHz from the gateway PLL
``rst_n``          in    1     async        reset of the ``pll_clk`` and ``core_clk`` domains
``cpri_clk``       in    1                  PHY recovered word clock, 245.76 (B) or 122.88 (A) MHz
``cpri_rst_n``     in    1     async        reset of the ``cpri_clk`` domain
``scan_clk``       in    1                  100 MHz scan shift clock
``test_mode``      in    1     static       selects ``scan_clk`` at the clock roots, holds resets off
``scan_en``        in    1     scan_clk     scan shift enable
``scan_in``        in    8     scan_clk     scan chain inputs
``scan_out``       out   8     scan_clk     scan chain outputs
``cpri_rx_data``   in    32    cpri_clk     received word, byte 0 in bits 7:0 and first in time
``cpri_rx_k``      in    4     cpri_clk     K flag for each byte of ``cpri_rx_data``
``cpri_rx_lock``   in    1     cpri_clk     PHY word lock
``up_tdata``       out   64    pll_clk      U-plane egress data, byte i of the word in bits 8i+7:8i
``up_tkeep``       out   8     pll_clk      byte valid, contiguous from byte 0
``up_tlast``       out   1     pll_clk      last word of a packet
``up_tvalid``      out   1     pll_clk      word valid
``up_tready``      in    1     pll_clk      fabric ready
``cfg_tdata``      in    32    pll_clk      configuration word
``cfg_tvalid``     in    1     pll_clk      configuration word valid
``cfg_tready``     out   1     pll_clk      configuration word accepted when high with ``cfg_tvalid``
================== ===== ===== ============ =========================================================

Both streams follow the usual valid/ready rule: a word moves on a rising ``pll_clk`` edge at which
valid and ready are both high, and a valid word is held unchanged until it moves.

The configuration port takes one word a cycle. ``cfg_tready`` is high at every edge except in three
waits: through ``rst_n`` (see Resets), after an entry of an accepted twiddle load until the core has
taken the entry, and after the payload word of a rate packet until four ``core_clk`` cycles after
``core_clk`` first rises at the new rate. A refused load does not close the port. The table gives
the number of edges at which ``cfg_tready`` is low after the edge at which the word moves.

=============================== ===================================
word                            edges
=============================== ===================================
twiddle entry, mode B           4
twiddle entry, mode A           6 at most
rate payload, switch to mode B  ``RATE_SWITCH`` + 7, 16 at most
rate payload, switch to mode A  ``RATE_SWITCH`` + 11, 21 at most
rate payload, current mode      2
=============================== ===================================

From the third rising edge after ``rst_n`` falls until the first word after its release,
``up_tdata``, ``up_tkeep`` and ``up_tlast`` read 0. At other times they carry no meaning while
``up_tvalid`` is low, and they can show words of earlier packets.
``scan_out`` is driven low in functional mode. The fabric outputs (``up_*`` and ``cfg_tready``) are
held low while ``scan_en`` is high, so the fabric never takes shift data as a word or a ready.

Rate modes
----------

========================= ============ ============
figure                    mode A       mode B
========================= ============ ============
CPRI line rate option     5            7
``cpri_clk``              122.88 MHz   245.76 MHz
``core_clk``              737.28 MHz   1474.56 MHz
CPRI words a basic frame  32           64
control words a frame     2            4
carriers                  ``LANES``    2 x ``LANES``
========================= ============ ============

The block leaves reset in mode B. A rate packet changes the mode.

CPRI receive
------------

Each carrier is a 20 MHz NR carrier at 30.72 Msps with 15-bit I and Q. A basic frame lasts 1/3.84 MHz
and carries 8 samples of every carrier. 256 basic frames form a hyperframe (2048 samples) and 150
hyperframes a 10 ms radio frame.

Byte alignment
  The PHY may deliver words rotated by whole bytes. The receiver finds K28.5 (0xBC with its K flag) in
  byte lane b and from then on forms each aligned word from bytes b to 3 of one received word and bytes
  0 to b-1 of the next. Aligned byte 0 is received byte lane b.

Control words
  Word 0 of basic frame X holds control word Z.X.0 in its aligned byte 0, with X = Ns + 64 Xs for
  subchannel Ns (0 to 63) and Xs from 0 to 3. Subchannel 0 carries K28.5 at Z.0.0, the hyperframe
  number HFN (0 to 149) at Z.64.0, the low 8 bits of BFN at Z.128.0 and its high 4 bits in bits 3:0
  of Z.192.0. The receiver reads Z.64.0 and Z.128.0. It does not read Z.192.0, because packets carry
  BFN mod 256, and it ignores the other control words and bytes, the slow C&M channel at Z.1.0 among
  them.

IQ block
  The words after the control words form the IQ block, bit b in aligned word b/32, bit b mod 32.
  Carrier c occupies bits 240c to 240c+239, and its sample s (0 to 7) bits 240c+30s to 240c+30s+29,
  with I in the low 15 bits and Q in the high 15, both two's complement, least significant bit first.
  Mode B carries 8 containers (1,920 bits in 60 words), mode A 4 (960 bits in 30 words). The
  receiver delivers the carriers below 2 x ``LANES`` in mode B and below ``LANES`` in mode A, and
  skips the other containers.

Lock
  Hyperframe lock is gained at the first K28.5 while ``cpri_rx_lock`` is high: the receiver takes
  that word as word 0 of basic frame 0, reads HFN in basic frame 64 and BFN in basic frame 128, and
  delivers samples from basic frame 128 on, 33.3 us after the K28.5. Lock is lost when
  ``cpri_rx_lock`` falls, or when aligned byte 0 of word 0 of basic frame 0 is not K28.5. Each loss
  counts in ``LOCK_LOSSES``, and the search starts again at once, so a K28.5 in the word that broke
  lock is taken as a new alignment. After lock the receiver counts HFN and BFN itself. A basic frame
  is delivered only once all its words have arrived in lock, so a loss of lock or ``cpri_rst_n``
  drops the frame in progress. ``cpri_rst_n`` ends lock without a count in ``LOCK_LOSSES``. A
  symbol whose window was not delivered whole before lock was lost gives no packet and no count in
  ``SYMBOLS_DROPPED``, as at ``cpri_rst_n``. After a new lock the samples of a carrier start a
  symbol only at its position 0.

Sample timing
  Sample s of basic frame X has the index n = (HFN x 256 + X) x 8 + s in the radio frame. Its subframe
  is n / 30720 and its slot 0 (15 kHz spacing). With m = n mod 15360 and h = (n mod 30720) / 15360,
  the sample belongs to symbol 7h with position m when m < 2208, and otherwise to symbol
  7h + 1 + (m - 2208) / 2192 with position (m - 2208) mod 2192. The prefix is 160 samples for symbols
  0 and 7 and 144 for the others. The frame identifier in packets is BFN mod 256.

  A symbol's first sample takes ``CARRIER_ENABLE`` and a pending polynomial set between 39 and
  209 ns (274 ns with four lanes) after the ``cpri_clk`` edge at which the last byte of the basic
  frame that carries it is received.

Window placement
  For each symbol of carrier c the start s = clamp(D + T, 8, 64) is fixed at the symbol's first sample,
  where D is the delay of the carrier's active polynomial set and T the timing correction. The window
  is the 2048 samples from position w = s + 64 on, so w lies between 72 and 128. The end of a window
  at the CPRI port is the basic frame that carries its last sample.

Configuration packets
---------------------

Every packet starts with a header word, followed by its payload words.

=========== ================================================================
bits        field
=========== ================================================================
31:24       marker, 0xA5
23:20       type
19:12       parameter
11:0        payload length in words
=========== ================================================================

========= ============== ========= ====================== ====================================
type      name           parameter payload length         payload
========= ============== ========= ====================== ====================================
1         register write address   1 to 16                data for address, address + 1, ...
2         polynomial set carrier   13                     see below
3         twiddle load   0         256                    word k-1 holds entry k (1 to 256)
4         rate change    0         1                      bit 0: 1 selects mode B, 0 mode A,
                                                          bits 31:1 ignored
5         status request 0         0                      none
========= ============== ========= ====================== ====================================

A header is valid when its marker, type and length match a row of this table, a register write's
addresses lie within 0x00 to 0x1F, a polynomial set names a carrier below 2 x ``LANES``, and, for
types 3 to 5, its parameter is 0. The parser checks every word that is not inside a packet. A word
that is not a valid header is discarded and counted in ``MALFORMED``, and the parser goes on with
the next word. After a reset the parser starts outside any
packet. A packet cut short is not detected, since the port has no last flag: its remaining words are
taken from the next words that arrive.

Polynomial set
  Word 0 holds the slot in bits 11:0, given as (frame x 10 + subframe) with frame = BFN mod 256, so
  0 to 2559, and the delay D in bits 23:16 (integer samples, 8 to 64). Words 1 to 12 hold the phase
  P, then its differences D1, D2 and D3, three words each, least significant word first. Each is an
  80-bit value in the low 80 bits of its 96, in units of 2^-80 cycle. P is taken modulo one cycle, and
  D1, D2 and D3 are two's complement (cycles a sample, a sample squared and a sample cubed).

  The set is staged while it arrives and copied whole to the carrier's pending set when its last
  word is accepted. A later set for the same carrier replaces a pending one. At the first sample of
  symbol 0 of each slot (timed under Sample timing), a pending set is made active when
  (current slot - named slot) mod 2560 is 0, or is below 1280, in which case it also counts in
  ``POLY_LATE``. A set for a later slot stays pending.

Twiddle load
  Entry k holds cos(2 pi k / 2048) in bits 15:0 and sin(2 pi k / 2048) in bits 31:16, both Q1.15.
  A load is accepted only when ``CARRIER_ENABLE`` is 0 and no buffer holds a symbol (none filling,
  waiting or in a lane). A lane releases its buffer when the framer has taken the symbol's last
  PRB, before the last five words of its packet leave the port. A refused load is consumed and
  counted in ``TWIDDLE_REFUSED``. An accepted load is written to every lane's table, and the parser
  takes the next header only after the last entry is written, so no carrier can be enabled while a
  load is writing.

Rate change
  A change to the current mode does nothing. Otherwise the switch starts when the payload word is
  accepted, and ``cfg_tready`` stays low as given under Ports.

  ``RATE_SWITCH`` counts the ``pll_clk`` cycles from the second rising edge after the edge at which
  the payload word moves to the edge at which ``core_clk`` first rises at the new rate. A switch
  therefore takes ``RATE_SWITCH`` + 2 cycles from the request, and this must stay below 100 ns
  (147 cycles). The divider that makes the mode A ``core_clk`` runs free, so in both directions the
  new clock starts at an edge where the mode A ``core_clk`` rises or would rise. The count is 9 when
  it starts between two such edges. When it starts on one, it is 10 for a switch to mode A and 8 for
  a switch to mode B.

  ``core_clk`` is not a port, but its phase in mode A shows at the egress port. There ``up_tvalid``
  rises only at the ``pll_clk`` edge that follows a rising ``core_clk`` edge, so a fabric sampling
  at ``pll_clk`` sees every rise at edges of one parity.

  The receiver keeps its lock through the switch and counts words at the new rate from then on,
  so the samples that it delivers are misframed until it takes lock again on a line at that rate.
  While the line still runs at the other mode's rate, they can overflow the CDC FIFO
  (``CDC_OVERFLOW``), as an option 7 line does in mode A with four lanes.

Status request
  A status report packet is sent on the egress port after the packet that is leaving, if any. The
  block begins the report once the last word of that packet has entered the egress queue, when up to
  nine of its words, the last one included, may still wait to leave the port. Requests that arrive
  before the block begins the report are served by that one report, and a later one gets a report of
  its own. When no packet is ahead of it, the report's first word is offered (``up_tvalid`` high) at
  the fourth ``pll_clk`` edge after the one at which the request's header moves in mode B, and by
  the sixth in mode A.

Registers
---------

Registers are 32 bits wide. Unused bits and addresses read 0, and writes to read-only registers
are ignored. Counters are 16 bits, saturate, and clear only on ``rst_n``. ``CONFIG_PACKETS``,
``TWIDDLE_LOADS`` and ``TWIDDLE_REFUSED`` count a packet when its header is accepted.

======= ==================== ==== ============================================================
address name                 kind function
======= ==================== ==== ============================================================
0x00    ``ID``               RO   0x50550001 with ``LANES`` in bits 11:8
0x01    ``CARRIER_ENABLE``   RW   bit c enables carrier c, sampled at each symbol's first sample
                                  (see Sample timing), bits at or above 2 x ``LANES`` read 0
0x02    ``EAXC_BASE``        RW   bits 15:0, eAxC identifier of carrier 0; carrier c uses base + c
                                  modulo 2^16
0x03    ``RATE``             RO   bit 1 switch in progress, bit 0 the mode at which ``core_clk``
                                  runs (1 = B), which changes during the switch while bit 1 is 1
0x04    ``LINK``             RO   bit 0 hyperframe lock
0x08    ``MALFORMED``        RO   words discarded by the parser
0x09    ``TWIDDLE_REFUSED``  RO   twiddle loads refused
0x0A    ``POLY_LATE``        RO   polynomial sets made active after their slot started
0x0B    ``SYMBOLS_DROPPED``  RO   symbols lost for lack of a free buffer
0x0C    ``LOCK_LOSSES``      RO   losses of hyperframe lock
0x0D    ``PACKETS_SENT``     RO   U-plane packets sent
0x0E    ``LANE_CYCLES_MAX``  RO   longest time a lane held a buffer, the one that it holds now
                                  included, in core cycles
0x0F    ``RATE_SWITCH``      RO   ``pll_clk`` cycles of the last rate switch, counted as given
                                  under Rate change
0x10    ``CDC_OVERFLOW``     RO   samples lost at a full CDC FIFO
0x11    ``TWIDDLE_LOADS``    RO   twiddle loads accepted
0x12    ``CONFIG_PACKETS``   RO   valid configuration packets
======= ==================== ==== ============================================================

Egress packets
--------------

Packet byte i is carried in word i / 8, byte lane i mod 8. Only the last word may be partial.

U-plane packet
  One packet carries one symbol of one carrier, as one section of 106 PRBs with 9-bit block floating
  point. It is 2,986 bytes long (374 words, ``up_tkeep`` 0x03 on the last).

  ====== =====================================================================
  byte   content
  ====== =====================================================================
  0      0x10, eCPRI revision 1
  1      0x00, IQ data
  2-3    payload size, 2982, big-endian
  4-5    eAxC identifier, ``EAXC_BASE`` + carrier, big-endian, with ``EAXC_BASE`` as it stands
         when the block starts the packet
  6      sequence number, counted for each carrier from 0 after ``rst_n``
  7      0x80
  8      0x10, uplink, payload version 1, filter index 0
  9      frame identifier
  10     subframe in bits 7:4, slot bits 5:2 in bits 3:0
  11     slot bits 1:0 in bits 7:6, symbol in bits 5:0
  12-13  section identifier 1 in bits 15:4, then zeros
  14     start PRB 0
  15     106 PRBs
  16     0x91, 9-bit mantissas, block floating point
  17     0x00
  18-    106 PRBs of 28 bytes: exponent in the low four bits of the first byte, then 24 mantissas
         (I0, Q0, I1, Q1 up to Q11) of 9 bits packed most significant bit first
  ====== =====================================================================

  PRB r carries subcarriers 12r to 12r+11. Subcarrier n is FFT bin (n - 636) mod 2048. The
  scaling of the numbers is given in the plan, under Transform and compression.

Status report packet
  136 bytes (17 words). Bytes 0 to 3 are 0x10, 0x80, then 132 big-endian. Bytes 4 and 5 are 0xFF,
  byte 6 a report sequence number, counted from 0 after ``rst_n``, and byte 7 0x80. Bytes 8 to 135
  hold registers 0x00 to 0x1F, four bytes each, big-endian.

Resets
------

Both resets are asynchronous inputs, synchronized into each clock domain by two flip-flops. Every
register has a synchronous reset, so the clocks run during reset.

``rst_n``
  Clears the ``pll_clk`` and ``core_clk`` domains: configuration, registers, clock control, the
  datapath, the egress port and the read side of the CDC FIFO. The rate returns to mode B.
  ``cfg_tready`` and ``up_tvalid`` fall at the third rising ``pll_clk`` edge after ``rst_n`` falls
  and stay low until the third edge after it rises. A packet leaving at that moment is cut without
  ``up_tlast``. The configuration port and the rest of the core leave reset on ``rst_n`` alone, even
  with ``cpri_clk`` stopped. Only the CDC FIFO's read side waits until the ``cpri_clk`` side has seen
  the reset. Every loss of lock that the receiver sees after the counters have cleared counts in
  ``LOCK_LOSSES``, also one that it sees at the first ``cpri_clk`` edge after a stop through
  ``rst_n``, or while the CDC FIFO's read side still waits. The minimum length is 64 ``pll_clk``
  cycles.

  In mode A the receiver, which ``rst_n`` does not reset, keeps its lock while the rate returns to
  mode B, and counts 64-word basic frames until the rate packet back to mode A has passed its
  synchronizer. Counted in the words on the line, with the rate packet offered as the reset ends,
  that covers the six words after the one in which ``rst_n`` falls, and the receiver counts in mode
  A again from the seventh; the model allows either end one word earlier or later. If the receiver
  counts word 31 of a basic frame in that time, it counts on past it and falls behind the line by
  the words counted past word 31, or by a whole basic frame once it reaches word 63. At its own next
  basic frame 0 it then finds no K28.5 and loses lock, which ``LOCK_LOSSES`` counts and ``LINK``
  shows, and it regains lock at the next K28.5, one hyperframe (66.7 us) later, with samples from
  basic frame 128 on. The samples that it delivers from the basic frame in which its framing changed
  until the loss are misframed, and so, where lock is kept, may be those of that one frame; the
  reset leaves ``CARRIER_ENABLE`` at 0, so they reach no packet unless the carriers are enabled
  before the loss. With the rate packet offered at once, lock is kept when ``rst_n`` falls in the
  first 24 words of a basic frame (words 0 to 23) and lost when it falls in words 26 to 29; in words
  24, 25, 30 and 31 it depends on the phase of ``pll_clk`` against ``cpri_clk``.

  A host that resets the core alone in mode A therefore sends the rate packet first and the
  configuration with ``CARRIER_ENABLE`` at 0, requests a status report at least 67 us after the rate
  packet, and enables the carriers once that report or a later one shows ``LINK`` at 1.

``cpri_rst_n``
  Clears the receiver and the write side of the CDC FIFO. The core discards the partial symbol of
  every carrier and keeps its configuration, the pending and active polynomial sets and the loop
  state of every carrier (``theta``, ``fcorr`` and ``T`` in the plan, under Precompensation).
  ``LOCK_LOSSES`` and ``CDC_OVERFLOW`` keep their counts, and every loss of lock and overflow after
  the release counts. The minimum length is 16 ``cpri_clk`` cycles.

Both together
  Each domain behaves as for its own reset. The block is usable once both have been released and
  the receiver has regained lock. A loss of lock that the receiver sees after ``rst_n`` has cleared
  the counters counts also when ``rst_n`` outlasts ``cpri_rst_n`` and the receiver has locked again
  before ``rst_n`` rises, however long the CDC FIFO's reset handshake then runs.

Privet-ULC integration notes
============================

Privet-ULC is one uplink slice of the NTN gateway chip, and the gateway places one copy for each
CPRI port. Each copy is a flat hard block in ASAP7 that takes one CPRI port on its west edge,
removes the satellite Doppler and delay from its carriers and sends O-RAN 7.2 U-plane packets to
the fabric on its east edge. The clock, reset and test pins are on the east edge too. The block is
built with ``LANES`` = 3, so it carries six carriers in mode B and three in mode A, and it holds
12 buffer SRAMs (fakeram7_2048x39) and 3 twiddle SRAMs (fakeram7_256x32). Its ports, registers and
packets are specified in the interface note (Privet-ULC interface) and its design in the plan
(Privet-ULC plan).

The layout of record is R58, the layout of release 1.4. Its event counters count every loss of
lock and CDC FIFO overflow that the ``cpri_clk`` side sees outside ``cpri_rst_n``, whatever
``rst_n`` does (Privet-ULC interface, Resets). Its sign-off is recorded in run record "Sign-off of
R58": a development sign-off of R58, the project's checks, and the release run of release 1.4 (tag
``v1.4.0``) on a fresh clone with an empty build folder. The views and figures in these notes are
those of R58, and they must not be mixed with those of R56 or of any other run.

Layout of record
----------------

================================ ==================================================================
item                             value
================================ ==================================================================
layout                           run R58, final DEF sha256 ``fcef937c...`` (first line of the
                                 manifest)
sign-off                         run record "Sign-off of R58"
views                            ``make views`` on the final layout of R58
die                              245.484 by 367.2 um (DEF DIEAREA), 90,141.7 um2, the outline of
                                 R42
power on the workload at TT      148.4 mW
rate switch in the testbench     9 ns against 100 ns, on the RTL (figure ``bench_rate_switch_ns``)
================================ ==================================================================

Source: R58 and its development sign-off (run record "Sign-off of R58"), and the committed views
of R58 (``views/manifest.sha256``).

R58 replaced R56 as the layout of record in release 1.4, which changed the RTL (the counter mend
above) and the tree stage's tap of ``scan_clk`` to the ``cpri_clk`` tree, and kept the
floorplan's outline and the supply grid. Every
figure that follows from the layout stands once, in a table of these notes, and the line under the
table names its run. The text refers to the tables and repeats none of their figures.

Hand-off views
--------------

================================ ==================================================================
file                             content
================================ ==================================================================
``privet_ulc.gds``               routed block with the kit's drawn cells merged. The SRAMs stay as
                                 their abstracts, since the kit has no drawn SRAM layout.
``privet_ulc.lef``               abstract with the outline, the signal pins on M4, VDD and VSS on
                                 the M9 straps, and every layer from M1 to M9 blocked over the die
``privet_ulc_MODE_CORNER.lib``   timing model of ``mode_b``, ``mode_a`` or ``scan_shift`` at SS
                                 (0.63 V, 100 C) or FF (0.77 V, 0 C), six in all
``privet_ulc.v``, ``.pg.v``      final netlist with the scan chains, without and with supply pins
``privet_ulc_CORNER.spef``       parasitics of the final layout as sign-off extracts them, for SS
                                 and FF
``privet_ulc_MODE.sdc``          the constraints of one mode in a single file, with the reference
                                 arrivals of the port budgets written in as numbers
``clocks.rpt``                   insertion and skew per sink group, mode and corner on the view
                                 SPEF
``manifest.sha256``              checksums of the final DEF and of the large views, which are not
                                 committed (GDS, both netlists, SPEF)
================================ ==================================================================

The abstract, the models, the SDC, the clock report and the manifest are committed with the block.
The others are built by ``make views`` from the final layout and must match the manifest. A second
build gives the same bytes, and sign-off compares the committed views with a fresh build, so none
of them may be edited by hand.

How to read them
~~~~~~~~~~~~~~~~

- The block enters the top as a hardened block. Its RTL stays in the top's design, instantiated
  with no parameter override, and its macro entry gives the abstract, the GDS and the models. Both
  SRAMs need their macro entries at the top as well. The top simulates the block as its RTL.
- Sign-off's levels check at the top needs the block's sign-off run to pass on the same GDS and RTL.
  For R58 that is the release run of release 1.4 (``v1.4.0``; run record "Sign-off of R58").
- A model stands for the whole block, so the top times only the paths to and from its ports. The
  models hold the clock insertion from each clock port in their arcs, including a minimum and a
  maximum clock tree path for each clock port of the mode. They were written
  without ``set_driving_cell``, because the writer counts a driving cell on a clock port into every
  arc. The top drives the clock ports from its own tree and must not add a driving cell in the
  model's place.
- Each SDC stops unless ``timing_corner`` is set to ``SS`` or ``FF`` before it is read. It
  sources no other file.
- Both SPEF files are the same extraction, since the kit has one set of extraction rules, and they
  equal sign-off's extraction but for the date line.
- For a flat run the top reads the netlist, links it in the top, and reads the SPEF with
  ``-path`` set to the block's instance. The block's exceptions in the SDC (crossings and resets)
  must then be applied under the same instance path.
- The clock report gives each time in ps from the clock's source port, midway between early and
  late arrival. Each row gives the sink count, the earliest and latest arrival and their spread,
  the limit of the clock tree plan, and the sinks at both ends.

Pins
----

All signal pins are on M4 at the die edge, each 0.084 um deep and 0.024 um wide, and the two edges
hold their pins near mid-height.

================ ===== ===== ============ ===== ================================
pin              dir   width clock        edge  y on M4 (um)
================ ===== ===== ============ ===== ================================
``pll_clk``      in    1                  east  194.88
``rst_n``        in    1     async        east  185.09
``cpri_clk``     in    1                  west  196.13
``cpri_rst_n``   in    1     async        west  199.49
``scan_clk``     in    1                  east  194.78
``test_mode``    in    1     static       east  177.79
``scan_en``      in    1     scan_clk     east  178.27
``scan_in``      in    8     scan_clk     east  167.71 to 177.60
``scan_out``     out   8     scan_clk     east  177.02 to 178.18
``cpri_rx_data`` in    32    cpri_clk     west  196.42 to 199.39
``cpri_rx_k``    in    4     cpri_clk     west  195.94 to 196.32
``cpri_rx_lock`` in    1     cpri_clk     west  195.84
``up_tdata``     out   64    pll_clk      east  193.25 to 199.49
``up_tkeep``     out   8     pll_clk      east  192.48 to 193.15
``up_tlast``     out   1     pll_clk      east  192.38
``up_tvalid``    out   1     pll_clk      east  192.19
``up_tready``    in    1     pll_clk      east  192.29
``cfg_tdata``    in    32    pll_clk      east  178.37 to 181.63
``cfg_tvalid``   in    1     pll_clk      east  182.30
``cfg_tready``   out   1     pll_clk      east  186.14
``VDD``          inout 1                        M9, 37 straps 1.6 um wide, full height
``VSS``          inout 1                        M9, 38 straps 1.6 um wide, full height
================ ===== ===== ============ ===== ================================

Source: the abstract of R58 (``privet_ulc.lef``, lower edge of each pin shape), with 169 signal
pins and 2 supply pins, in the outline of R42 and R33. The pins are placed by the flow from the
netlist, so their heights moved from R56. The abstract check against the DEF and the GDS passes
on R58, with 244 shapes (``make check-views`` on the development build; run record "Sign-off of
R58").

The gateway routes no signal over the block, because M8 and M9 carry its supply mesh and the
abstract blocks every routing layer. What each pin carries is given in the interface note, under
Ports.

Clocks
------

============ ============================ ====================== ==============================
clock        source                       frequency              sinks
============ ============================ ====================== ==============================
``pll_clk``  east pin, gateway PLL        1474.56 MHz            fabric ports, configuration,
                                                                 clock control
``core_clk`` clock mux inside the block   1474.56 MHz (mode B),  core, lanes on gated branches
                                          737.28 MHz (mode A)
``cpri_clk`` west pin, PHY word clock     245.76 MHz (mode B),   receiver, CDC FIFO write side
                                          122.88 MHz (mode A)
``scan_clk`` east pin, beside ``pll_clk`` 100 MHz                every sink in ``scan_shift``
============ ============================ ====================== ==============================

``core_clk`` is made from ``pll_clk`` and has no pin. ``cpri_clk`` is asynchronous to ``pll_clk``
and needs no balancing against it.

What the top balances to
~~~~~~~~~~~~~~~~~~~~~~~~

The fabric and scan budgets count from the clock arrival at the block's register nearest the mean
of its tree. The gateway must therefore clock its registers at the far end of the fabric ports at
that arrival, and the test logic behind the scan ports likewise. The CPRI budget counts from the
block's ``cpri_clk`` pin, so the PHY side needs no balancing to the block's tree.

============== ============ ================== ===================== =====================
port group     clock        reference          SS early, late (mid)  FF early, late (mid)
============== ============ ================== ===================== =====================
fabric ports   ``pll_clk``  nearest the mean   346.5, 404.4 (375.4)  207.3, 239.3 (223.3)
CPRI ports     ``cpri_clk`` the block's pin    0                     0
scan ports     ``scan_clk`` nearest the mean   414.5, 491.0 (452.7)  246.0, 287.7 (266.8)
============== ============ ================== ===================== =====================

Times in ps. ``mode_a`` has the figures of ``mode_b``. A ``-max`` budget adds the late arrival and a
``-min`` budget the early one. Source: the standalone SDC of R58 on sign-off's extraction
(``privet_ulc_mode_b.sdc``, ``privet_ulc_mode_a.sdc`` and ``privet_ulc_scan_shift.sdc``, Fabric
ports and scan ports). The plan's limit of 380 ps at the fabric-port registers still
holds, and the block meets it (table below), but the figure the top balances to is the reference
above.

Insertion in the block
~~~~~~~~~~~~~~~~~~~~~~

==================================== ============ ================ ======= ================ =======
sinks                                mode         SS min to max    SS skew FF min to max    FF skew
==================================== ============ ================ ======= ================ =======
fabric-port registers                both         369.0 to 377.1   8.1     219.8 to 225.4   5.6
``cpri_clk`` registers               both         364.8 to 383.5   18.7    242.1 to 253.8   11.8
core registers                       ``mode_b``   398.1 to 425.8   27.6    237.9 to 257.1   19.3
core registers                       ``mode_a``   397.8 to 425.4   27.6    239.3 to 258.6   19.3
``core_clk`` sinks                   ``mode_b``   388.4 to 425.8 * 37.4 *  234.0 to 257.1 * 23.2 *
``core_clk`` sinks                   ``mode_a``   388.1 to 425.4 * 37.4 *  235.4 to 258.6 * 23.2 *
``pll_clk`` sinks                    both         369.0 to 379.2   10.2    219.8 to 226.8   7.0
``pll_clk`` and ``core_clk`` sinks   ``mode_b``   369.0 to 425.8   56.8    219.8 to 257.1   37.4
``pll_clk`` and ``core_clk`` sinks   ``mode_a``   369.0 to 425.4   56.4    219.8 to 258.6   38.8
``scan_clk`` sinks                   scan_shift   413.9 to 470.7   56.8    240.2 to 284.2   44.0
==================================== ============ ================ ======= ================ =======

Times in ps from the clock's source port. The limits are 380 ps at most for the fabric-port
registers, 450 ps at most for the core and ``cpri_clk`` registers and 60 ps of skew in each group
below them, and every row passes at both corners. Figures marked * have an SRAM clock pin as the
earliest or the latest sink and are estimates. The ``core_clk`` sinks include the 15 SRAM clock
pins and the core registers do not. Source: R58, clock report on the views' extraction
(``clocks.rpt`` of the views of R58), which reads the same on sign-off's extraction in the
development sign-off of R58 (run record "Sign-off of R58").

The core has no pin and the top does not balance to it. Its rows show the window that the block
keeps between ``pll_clk`` and ``core_clk``. The tightest row is the fabric-port registers, 2.9 ps
inside their 380 ps, so the 3 ps of clock tree margin asked for is not met there; the ``pll_clk``
and ``core_clk`` window in ``mode_b`` and the ``scan_clk`` sinks have 3.2 ps (run record "Clock tree
margin", R57 and R58).

Port timing and hold margin
---------------------------

=============== ========================================== ====================== ==================
interface       ports                                      reference              budget, min to max
=============== ========================================== ====================== ==================
CPRI receive    ``cpri_rx_data``, ``cpri_rx_k``,           ``cpri_clk`` at the    input 0 to 50% of
                ``cpri_rx_lock``                           pin                    the period
fabric inputs   ``up_tready``, ``cfg_tdata``,              ``pll_clk`` reference  input 0 to 270 ps
                ``cfg_tvalid``
fabric outputs  ``up_tdata``, ``up_tkeep``, ``up_tlast``,  ``pll_clk`` reference  output 0 to 300 ps
                ``up_tvalid``, ``cfg_tready``
scan            ``scan_in``, ``scan_out``                  ``scan_clk`` reference 0 to 4000 ps in
                                                                                  ``scan_shift``
resets          ``rst_n``, ``cpri_rst_n``                  none                   at most 678.168 ps
                                                                                  from the pin, no
                                                                                  hold check
=============== ========================================== ====================== ==================

The budgets are the delays outside the block. They assume that every input is driven by a
BUFx4_ASAP7_75t_R and every output sees 10 fF, with at most 150 ps of transition, a setup
uncertainty of 20 ps on ``pll_clk`` and 2.5% of the period on ``cpri_clk``, and a hold uncertainty
of 8 ps. Every fabric port stays on ``pll_clk`` in both modes, so a rate switch does not change the
port timing. The CPRI budget counts from the pin, so it contains the block's ``cpri_clk`` insertion,
and the CPRI input paths are padded for hold by about that insertion. The fabric outputs are held
low while ``scan_en`` is high, so they have no budget in ``scan_shift``.

================================================== ========================================= ===========================
slack figure                                       SS (ps)                                   FF (ps)
================================================== ========================================= ===========================
worst setup slack of the block, ``mode_b``         +14.2 (``up_tready``)                     +191.2
worst setup slack of the block, ``mode_a``         +14.2 (``up_tready``)                     +195.1 (``up_tready``)
worst hold slack of the block, every path and mode +22.6                                     +8.0
model minus flat, ``mode_b`` and ``mode_a``, setup +0.34 to +2.21                            +0.02 to +0.83
model minus flat, ``mode_b`` and ``mode_a``, hold  -0.10 to +3.01                            -0.13 to +0.47
model minus flat, ``scan_shift``, setup            +0.28 to +1.16                            -0.04 to +0.35
model minus flat, ``scan_shift``, hold             -0.46 to +1.11                            -0.13 to +0.65
worst port hold slack, ``mode_b`` and ``mode_a``   +46.7 (``cfg_tdata[23]``)                 +10.9 (``cfg_tdata[23]``)
worst port hold slack, ``scan_shift``              +47.9 (``scan_in[3]``)                    +25.2 (``scan_in[3]``)
worst port setup slack, ``mode_b`` and ``mode_a``  +14.2 (``up_tready``)                     +195.1 (``up_tready``)
================================================== ========================================= ===========================

Source: R58. The block's worst slacks are from sign-off's slack check in the development sign-off
of R58 (run record "Sign-off of R58"). The model and port figures are from the view checks of the
models of R58 against that run's timing (``make check-views``, same run record): the port slacks
are each port's worst path in flat timing, read in the timer that sign-off runs, with the hand-off
SPEF and the project's constraints. A negative difference means that the model reads the port worse
than flat timing; the check allows -12 to +4 ps, and every port of every mode and corner is inside
it.

On R58 the worst hold path of the block at FF is inside a lane, from one register of
``u_lane[2].u_fft.magnitude_or`` into the scan input of the next. The smallest port figure of the
block is the hold of ``cfg_tdata[23]`` at FF (table above). Flat timing at the top may read a few
ps worse than the block alone. 4 to 6 ps has been seen on ASAP7 at this size, and we have not
measured it on this block. We therefore ask the top to keep at least 6 ps of hold slack at every
pin of the block in flat timing. A top that is timed with the models must keep 10 ps, because the
view check lets a model read a port up to 4 ps better than flat timing; on R58 the models read
every port within +3.01 ps of flat timing.

Supply and IR drop
------------------

The block's grid has the cell rails on M1 and M2, straps on M5 (a VSS and VDD pair every 10.8 um,
and twelve more pairs where a row segment ends beside an SRAM or the core edge, or across a twiddle
SRAM), and a mesh on M8 and M9 of 1.6 um straps of each rail every 6.4 um. Signals use M1 to M7
only. The supply enters on the M9 straps, which are the supply pins of the abstract.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

We model the gateway's bumps as 16 um square pads on M9, with the bumps of each rail on a 50 um
pitch in x and y and the VSS bumps 25 um off the VDD bumps in both directions. A pad feeds every
M9 strap of its rail that runs under it, at points 2 um apart along the pad, which gives two or
three straps a pad. The feed points are written from the final DEF into the power section of the
sign-off configuration.

====== ================= ======= =============
rail   first bump (um)   bumps   feed points
====== ================= ======= =============
VDD    (25, 25)          35      672
VSS    (50, 50)          28      504
====== ================= ======= =============

Source: the feed points of the sign-off configuration, as read by the development sign-off of R58.
They have not changed since R24, and each lies on an M9 strap of R58's abstract.

This is our assumption and not a given, because the gateway's bump plan has not been given to us.
If the gateway's bumps, pads or feed points differ, the block's IR-drop analysis must be run again
with them.

Static drop
~~~~~~~~~~~

The specification holds the static drop to 3% per rail at the workload's power, which is 21 mV at
the nominal 0.7 V. The block holds itself to 2% (14 mV), so that the gateway has at least 1% for
its own grid. The drops of the gateway and of the block add, so the gateway's drop from its bumps
to our feed points must stay within what the block leaves of the 3%.

====== ============== ============== ============== ==================
rail   limit          block target   block (R58)    left to the top
====== ============== ============== ============== ==================
VDD    3% (21 mV)     2% (14 mV)     1.16% (8.1)    1.84% (12.9 mV)
VSS    3% (21 mV)     2% (14 mV)     1.36% (9.5)    1.64% (11.5 mV)
====== ============== ============== ============== ==================

Source: R58, sign-off's ir check in the development sign-off of R58 (run record "Sign-off of
R58"), at the power given under Layout of record. The millivolts are at 0.7 V. The SRAMs' share of the power comes from
their typical views. R33, the layout of record before release 1.1, dropped 2.67% and 2.61% and
left the top 2.3 and 2.7 mV; its grid and the change are in the run record "Supply grid".

Resets
------

============== ============================================= ======================== ==============
reset          clears                                        minimum length           clock to run
============== ============================================= ======================== ==============
``rst_n``      the ``pll_clk`` and ``core_clk`` domains      64 ``pll_clk`` cycles    ``pll_clk``
               (configuration, registers and counters, clock (43.4 ns)
               control, data path, egress port, CDC FIFO
               read side), and the rate returns to mode B
``cpri_rst_n`` the ``cpri_clk`` domain (receiver, CDC FIFO   16 ``cpri_clk`` cycles   ``cpri_clk``
               write side), and the core discards every      (65.1 ns in mode B,
               partial symbol and keeps its configuration    130.2 ns in mode A)
               and counters
============== ============================================= ======================== ==============

Both resets are asynchronous and active low, and each passes a two-flop synchronizer into each of
its domains. Every register has a synchronous reset, so the named clock must run for the whole
length of the reset. ``test_mode`` must be low in operation, since it holds every internal reset
inactive.

At power-up:

1. Hold ``test_mode``, ``scan_en`` and ``scan_in`` low, start ``pll_clk`` and ``cpri_clk``, and
   assert both resets.
2. Release each reset after at least its minimum length, in either order. The block leaves reset
   in mode B. ``cfg_tready`` and ``up_tvalid`` stay low until the third rising ``pll_clk`` edge
   after ``rst_n`` rises.
3. Configure the block. The testbench loads the twiddle table, then the polynomial sets,
   ``EAXC_BASE`` and ``CARRIER_ENABLE``, and with the PHY on CPRI option 5 it sends a rate packet
   for mode A first.
4. ``LINK`` bit 0 reads 1 from hyperframe lock on, and the block carries traffic from basic frame
   128 after the K28.5 of the lock, 33.3 us later.

``rst_n`` alone works with ``cpri_clk`` stopped. ``cfg_tready`` and ``up_tvalid`` fall at the third
rising ``pll_clk`` edge after ``rst_n`` falls, so a packet leaving at that moment is cut without
``up_tlast`` and the fabric must discard it. After each ``rst_n`` in mode A the fabric must send the
rate packet for mode A again, best in the first ``pll_clk`` cycle after ``rst_n`` rises. The
receiver is not reset by ``rst_n`` and counts mode B basic frames until that packet reaches it. When
``rst_n`` falls late in a mode A basic frame (words 26 to 29 for certain, with the packet sent at
once) it counts past the frame's end, and it loses lock at its own next basic frame 0 and regains it
one hyperframe later; Privet-ULC interface, Resets, gives the rule and the procedure: send the rate
packet and the configuration with ``CARRIER_ENABLE`` at 0, request a status report at least 67 us
later, and enable the carriers once a report shows ``LINK`` at 1. The ``sweep_a`` run covers both
cases, 36 falls 11 to 13 words into a frame and one at 3 words, which keep lock, and one at 27
words that loses it (Privet-ULC verification, Runs).

``cpri_rst_n`` alone keeps the configuration and the polynomial sets. It ends the receiver's lock
without a count in ``LOCK_LOSSES``. Lock is taken again at the next K28.5, and samples are delivered
again from basic frame 128 after it, so the symbol in progress and every symbol that starts before
then are lost.

The minimum lengths were simulated on the RTL in every ``pll_clk`` cycle of a FIFO pointer
transfer, in both modes (Privet-ULC verification, Reset sweep), on release 1.1's RTL. Since release
1.2 the ``cpri_rst_n`` resets of that sweep fall before samples flow, so they meet an idle CDC FIFO.
The gate-level runs of R58 are in the run record "Sign-off of R58" (release run of release 1.4).

Rate switch
-----------

The fabric switches the rate with a configuration packet while the fabric ports keep running on
``pll_clk``.

1. The fabric sends a rate change packet, header ``0xA5400001`` and one payload word with bit 0 at
   1 for mode B or 0 for mode A. A packet for the current mode does nothing.
2. From the payload word on, ``cfg_tready`` stays low until the switch has finished. Words offered
   meanwhile wait and none is dropped. ``RATE`` bit 1 reads 1 during the switch, and
   ``RATE_SWITCH`` gives the ``pll_clk`` cycles the last switch took.
3. ``core_clk`` runs at the new rate within 100 ns of the request. The testbench figure is given
   under Layout of record.
4. The PHY moves to the new line rate (option 7 for mode B, option 5 for mode A). Carriers start
   again once the receiver has hyperframe lock at that rate. In mode A the block takes carriers
   0 to 2 and skips the link's fourth container.

The ``rate_switch`` run drops ``cpri_rx_lock`` before the rate packet, starts the new stream 72 us
after the old one ends and sends fresh polynomial sets for its first slot. That is the order we
have simulated. Packets of symbols that had reached a lane complete on the egress port, and symbols
whose windows had not reached a lane are lost without a packet. The 72 us latency limit does not
apply to symbols that straddle the switch. The run passes on the RTL; its gate-level runs on R58
are in the run record "Sign-off of R58" (release run of release 1.4).

Clock-domain crossings
----------------------

Each port belongs to one clock, as the pin table gives. Towards the top:

- ``cpri_clk`` and ``pll_clk`` are asynchronous. The top must time no path between them, and every
  crossing between the two lies inside the block.
- The resets are asynchronous. The top need only deliver a clean level of at least the minimum
  length, since their bound inside the block is set by the block's SDC.
- ``test_mode`` is static. It is set before a test, held for all of it, and low in operation.
- The scan ports are timed only in ``scan_shift``. In the functional modes ``test_mode``,
  ``scan_en`` and ``scan_in`` are held at 0.

Inside the block:

================================ ================= =============================================
crossing                         scheme            constraint
================================ ================= =============================================
CDC FIFO pointers                Gray code, two    at most 678.168 ps, clock latency ignored, no
                                 flops             hold check
CDC FIFO reset handshake         two flops         as the pointers
CDC FIFO storage                 qualified by the  at most 678.168 ps to ``core_clk``, clock
                                 write pointer     latency ignored, no hold check
lock, lock loss, overflow and    two flops         as the pointers
the toggle mask
rate mode into the receiver      two flops         as the pointers
``rst_n``, ``cpri_rst_n``        two flops         at most 678.168 ps from the pin, no hold check
``test_mode``                    static            case analysis in every mode
================================ ================= =============================================

Sign-off's crossings check passes on R58 (run record "Sign-off of R58"). The design of the FIFO and its reset
handshake is given in the plan, under Clocks, modes and resets.

Scan and test
-------------

The block has full scan with SDFH flops in 8 chains, each within one clock domain (six on
``core_clk`` and one each on ``cpri_clk`` and ``pll_clk``). A lockup latch sits wherever a chain
changes tree, and no chain ends on the first stage of a synchronizer. The divider flop and the
mode A enable flop of the clock mux stay off the chains. The divider loads its scan input in shift,
and that input is tied so that ``pll_half_clk`` is low there, so the mode A gate takes the enable
that ``test_mode`` holds low. The order, length and polarity of each chain are read from the
netlist, since the SDFH output inverts.

============================================= ================================
figure                                        R58
============================================= ================================
flops on the chains                           20,966
scan flush on the netlist                     pass, 8 chains, 8,730 bits
                                              compared
worst setup in ``scan_shift`` at SS           +5.442 ns (to ``scan_out[5]``),
                                              +5.524 ns into a register
============================================= ================================

Source: R58, sign-off's slack check in the development sign-off of R58 and the project's scan
flush on R58's development build (run record "Sign-off of R58"); the flop count is that of the scan
flush.

The test protocol for shift:

1. With ``pll_clk``, ``cpri_clk`` and ``scan_clk`` stopped low, raise ``test_mode``. It selects
   ``scan_clk`` at the ``pll_clk`` and ``cpri_clk`` roots, holds every internal reset inactive,
   and forces the mode B gate of the clock mux open and the mode A gate shut.
2. Hold ``rst_n`` and ``cpri_rst_n`` high and the functional inputs (``cpri_rx_*``,
   ``up_tready``, ``cfg_tdata``, ``cfg_tvalid``) still.
3. Raise ``scan_en`` and shift with ``scan_clk`` at up to 100 MHz. ``scan_in`` and ``scan_out``
   are timed at 0 to 40% of the period from the reference arrival (Clocks). While ``scan_en`` is
   high the fabric outputs are held low, and in functional mode ``scan_out`` is driven low.
4. Begin with a flush. The divider has no reset, so in a four-state simulation the first four bits
   of each chain are unknown.

The block has no capture mode in its constraints. Capture with ``scan_en`` low, the change of
``scan_en`` at the lane clock gates between shift and capture, and any change of ``test_mode`` or
``scan_en`` while a clock runs are not timed. The ``scan_mode`` run shows the block working on
``scan_clk`` alone with ``scan_en`` low, on the RTL only. The equivalence proof holds ``scan_en``
at 0 and leaves out ``scan_out``, so the chains are checked by the scan flush alone.

Estimates and open figures
--------------------------

The SRAMs have only a typical view, which is used at SS and FF with a derate of 10% in place of 5%.
Every figure that rests on it is an estimate:

- the SRAM delays at every corner, and with them the slack of the SRAM read and write paths,
- the minimum period and pulse width arcs of the models, which include the SRAM paths,
- the clock tree path arcs of the models, where an SRAM clock pin is the earliest or latest sink,
- the figures of the insertion table marked \*,
- any model arc whose path passes through an SRAM. No port path of R24 did in sign-off's worst
  paths, and this is not yet measured for R58. The model writer does not say so for each arc, and
  such an arc carries 5% and not 10%,
- the SRAMs' share of the power, and with it of the IR drop.

Not yet measured:

- the models read at a top, and a top timed flat against the block,
- the IR drop with the gateway's bump plan, and any dynamic drop,
- LVS of the views (the netlists and the GDS are checked by their checksums and the abstract check)
  and DRC beyond the 185 of 925 windows that sign-off draws,
- capture timing in test,
- a router that refuses pins under an obstruction of their own layer, which the abstract has on M4
  and M9.

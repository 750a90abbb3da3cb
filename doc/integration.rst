Privet-ULC integration notes
============================

Privet-ULC is one uplink slice of the NTN gateway chip, and the gateway places one copy for each of
its six CPRI ports. Each copy is a flat hard block in ASAP7 with the CPRI port on its west edge and
the fabric, clock, reset and test ports on its east edge. It is built with three FFT lanes, so it
carries six carriers in mode B and three in mode A, and it holds 12 buffer SRAMs
(fakeram7_2048x39) and 3 twiddle SRAMs (fakeram7_256x32). The gateway sees it through the views
below and balances its clocks to the insertion targets given here. The design is described in the
plan (Privet-ULC plan) and its ports in the interface note (Privet-ULC interface).

The outline follows the synthesized area at 63% starting utilization and an aspect ratio of 1.5, so
it moves by a fraction of a micron from one build to the next. Run R12 gave a die of 245.6 by
367.5 um around a core of 243.5 by 365.3 um. The four-lane plan had foreseen about 270 by 405 um.

Hand-off views
--------------

============== ============================================================ ===================================
view           content                                                      status
============== ============================================================ ===================================
GDS            the routed block with the kit's cell layouts merged, the     written by run R12, no DRC or LVS
               SRAMs as their abstracts                                     run on it
LEF            abstract with outline, pins, obstructions and supply pins    not yet written by the flow
Liberty        one timing model for each mode (``mode_b``, ``mode_a``,      not yet written by the flow
               ``scan_shift``) at the sign-off corners
SDC            the constraints of each mode, as signed off                  written, not yet signed off
SPEF           parasitics of the routed block                               written by run R12 from the
                                                                            router's own extraction
netlist        the routed netlist with scan chains                          written by run R12, equivalence
                                                                            not checked on it
clock report   routed insertion delay and skew of each mode, for each sink  run on R20, all 30 rows pass
               group
============== ============================================================ ===================================

Run R12 took the three-lane RTL from synthesis to GDS. None of its views has passed sign-off, and
the kit gives the SRAMs no drawn layout, so the GDS cannot be checked for DRC or LVS inside them.
Every timing figure that rests on the SRAMs carries the 10% derate of their single Liberty view and
remains an estimate.

Clocks
------

The gateway balances its six slices and the fabric to these figures at SS, in both functional modes.

============== ===================== ====================== =================================================
clock          port                  frequency              insertion delay and skew
============== ===================== ====================== =================================================
``pll_clk``    east                  1474.56 MHz            380 ps to the fabric-port registers
``core_clk``   made inside from      1474.56 MHz (mode B),  450 ps at most to core registers, and within 60 ps
               ``pll_clk``           737.28 MHz (mode A)    of the fabric-port registers
``cpri_clk``   west                  245.76 or 122.88 MHz   450 ps at most, skew 60 ps within the domain
``scan_clk``   east, beside          100 MHz                skew 60 ps over every sink in scan shift
               ``pll_clk``
============== ===================== ====================== =================================================

Skew is at most 60 ps within each domain and between the ``pll_clk`` and ``core_clk`` sinks, so with
the fabric-port registers at 380 ps no core sink is later than 440 ps. ``core_clk`` insertion
differs by less than 10 ps between the modes. ``cpri_clk`` is asynchronous to ``pll_clk`` and needs
no balancing against it. In scan shift ``scan_clk`` reaches every sink through the ``pll_clk`` and
``cpri_clk`` roots. The derivation is in the plan, under Clock tree plan, and the routed figures
come from the clock report.

The routed block does not meet these figures yet. The clock report of run R12 at SS in ``mode_b``
gives:

=================================== ============== ===========
sinks                               insertion (ps) target (ps)
=================================== ============== ===========
fabric-port registers               477 to 484     380
core registers                      491 to 550     450
``cpri_clk`` registers              346 to 361     450
=================================== ============== ===========

The targets in the first table stand, and the block's tree is to change until it meets them.

Port budgets
------------

================= ================================================ ======== ============ ===================================
interface         ports                                            side     clock        budget
================= ================================================ ======== ============ ===================================
CPRI receive      ``cpri_rx_data[31:0]``, ``cpri_rx_k[3:0]``,      west     ``cpri_clk`` input 0 to 50% of the period,
                  ``cpri_rx_lock``                                                       against the clock pin
U-plane egress    ``up_tdata[63:0]``, ``up_tkeep[7:0]``,           east     ``pll_clk``  output 300 ps, ``up_tready`` input
                  ``up_tlast``, ``up_tvalid``, ``up_tready``                             270 ps
configuration     ``cfg_tdata[31:0]``, ``cfg_tvalid``,             east     ``pll_clk``  input 270 ps, output 300 ps
                  ``cfg_tready``
clocks, resets    ``pll_clk``, ``rst_n``, ``scan_clk``             east                  resets asynchronous
clock, reset      ``cpri_clk``, ``cpri_rst_n``                     west                  reset asynchronous
test              ``test_mode``, ``scan_en``, ``scan_in[7:0]``,    east     ``scan_clk`` 0 to 40% of the period in
                  ``scan_out[7:0]``                                                      ``scan_shift``
================= ================================================ ======== ============ ===================================

``scan_clk`` sits beside ``pll_clk``, and the test ports sit below the fabric ports. Every input is
driven by a BUFx4_ASAP7_75t_R and every output sees 10 fF. The fabric budgets are the delays outside
the block, referred to ``pll_clk`` at the gateway's registers, which are balanced to the block's
380 ps. Every fabric port is on ``pll_clk`` in both modes, so a rate switch does not change the
port timing. The CPRI budget is referred to the block's ``cpri_clk`` pin, so the block's own
``cpri_clk`` insertion lies inside it, and the CPRI input paths are padded for hold by about that
insertion.

The fabric outputs (``up_tdata``, ``up_tkeep``, ``up_tlast``, ``up_tvalid`` and ``cfg_tready``) are
held low while ``scan_en`` is high, so the fabric never takes shift data as a word or a ready. They
have no budget in ``scan_shift``.

Supply and IR drop
------------------

The block's grid has the cell rails on M1 and M2, straps on M5 across the SRAMs and its main mesh
on M8 and M9. Signals use M1 to M7 only. The gateway routes no signal across the block, since M8 and
M9 carry its mesh.

We feed the grid on M9 as a model of the gateway's bumps. Each rail has a bump every 50 um in x
and y, and the VSS bumps sit 25 um off the VDD bumps in both directions. A bump is taken as a 16 um
square pad, and it feeds every M9 strap of its rail that runs under the pad, at points 2 um apart
along the pad's length. The mesh on M8 and M9 has 1.6 um straps of each rail every 6.4 um, so a pad
covers two or three straps of its rail. The points are written from the final layout into the
sign-off configuration by ``scripts/power_sources.py``.

====== ================== ============================= ============= ==================
rail   first bump (um)    pitch                         bumps (R16)   feed points (R16)
====== ================== ============================= ============= ==================
VDD    (25, 25)           50 um in x and y              35            672
VSS    (50, 50)           50 um in x and y              28            504
====== ================== ============================= ============= ==================

This is an assumption, because the gateway's bump plan has not been given to us. If its bumps,
pads or feed points differ, the IR-drop analysis must be run again with them.

The block's static IR drop is held to 3% per rail, 21 mV at the nominal 0.7 V, at the workload's
power. The drops of the block and the gateway add, so the block takes 3% per rail and the gateway's
own drop from its bumps to the block's feed points comes on top of it. Sign-off put the power of the
routed R13 layout at 146 mW on the workload. With one feed point a bump and a mesh pitch of 20 um,
R13 dropped 5.6% on VDD and 8.5% on VSS. The figures of the layout of record are in the README.

Resets
------

============== ========================= ================== =======================================
reset          minimum length            clock that runs    clears
============== ========================= ================== =======================================
``rst_n``      64 ``pll_clk`` cycles     ``pll_clk``        ``pll_clk`` and ``core_clk`` domains
``cpri_rst_n`` 16 ``cpri_clk`` cycles    ``cpri_clk``       ``cpri_clk`` domain
============== ========================= ================== =======================================

Both resets are asynchronous and active low, and each is synchronized inside the block. The gateway
must keep the named clock running for the whole length of each reset.

- ``rst_n`` works with ``cpri_clk`` stopped. The configuration port and the core leave reset on
  ``rst_n`` alone, and only the CDC FIFO's read side waits until the ``cpri_clk`` side has seen the
  reset.
- ``rst_n`` can cut an egress packet without ``up_tlast``, so the gateway resets its fabric ports
  with ``rst_n``. The edges at which ``cfg_tready`` and ``up_tvalid`` fall and return are given in
  the interface note, under Resets.
- The block is usable once both resets have been released and the receiver has hyperframe lock.
- ``rst_n`` returns the block to mode B. With the PHY on CPRI option 5, the fabric must send a rate
  packet for mode A after each ``rst_n``.
- ``test_mode`` must be low in operation, since it holds every internal reset inactive.

Rate switch
-----------

The fabric switches the rate with a configuration packet, and the fabric ports keep running.

1. The fabric sends a rate change packet whose payload selects mode B (bit 0 = 1) or mode A
   (bit 0 = 0). A packet for the current mode does nothing.
2. Once the payload word is accepted, ``cfg_tready`` stays low until the switch has finished. Words
   offered in that time wait, and none is dropped.
3. ``core_clk`` runs at the new rate within 100 ns of the request. ``RATE_SWITCH`` gives the
   ``pll_clk`` cycles the last switch took.
4. The PHY moves to the new line rate (option 7 for mode B, option 5 for mode A). Carriers start
   again once the receiver has hyperframe lock at that rate. In mode A the block takes carriers
   0 to 2 only and skips the link's fourth container.

Packets of symbols that had reached a lane before the switch complete on the egress port. Symbols
whose windows had not reached a lane are lost, with no packet, and the 72 us latency limit does not
apply to symbols that straddle the switch.

Scan
----

======================= ============================================================
port                    use
======================= ============================================================
``test_mode``           static, high for scan, selects ``scan_clk`` at the clock roots
``scan_clk``            100 MHz shift clock
``scan_en``             shift enable
``scan_in[7:0]``        chain inputs
``scan_out[7:0]``       chain outputs, driven low in functional mode
======================= ============================================================

The block has 8 chains, each in one clock domain, with lockup latches where a chain changes tree.
The scan flops are of the SDFH family, whose output inverts, so the polarity of each chain follows
from the netlist. With ``test_mode`` high, ``scan_clk`` drives every sink and ``pll_clk`` and
``cpri_clk`` are not used. The divider flop and the mode A enable flop of the clock mux stay off
the chains, and every other flop is chained. While ``scan_en`` is high the fabric outputs are held
low (see Port budgets). The routed netlist of run R12 has these chains:

========== ============ =======================
chains     domain       flops a chain
========== ============ =======================
0 to 4     ``core_clk`` 2,331
5          ``core_clk`` 2,328
6          ``cpri_clk`` 3,505
7          ``pll_clk``  2,780
========== ============ =======================

The lengths follow the synthesized netlist and will move with it.

Not yet available
-----------------

- The LEF and Liberty views, which the flow does not write yet.
- Signed-off versions of the GDS, SDC, SPEF and netlist. Run R12 wrote them, but no sign-off, DRC,
  LVS or equivalence check has run on that layout.
- A clock tree that meets the insertion and skew targets. The clock report of run R12 fails 12 of
  its 34 rows.
- The power of the placed design and the IR-drop result. The 133 mW above is an estimate.
- Any figure that rests on the SRAMs stays an estimate, since their only view is one Liberty file.

Privet-ULC integration notes
============================

Privet-ULC is one uplink slice of the NTN gateway chip, and the gateway places one copy for each of
its six CPRI ports. Each copy is a flat hard block in ASAP7, about 270 by 405 um, with the CPRI port
on its west edge and the fabric, clock, reset and test ports on its east edge. The gateway sees it
through the views below and balances its clocks to the insertion targets given here. The design is
described in the plan (Privet-ULC plan) and its ports in the interface note (Privet-ULC interface).

Hand-off views
--------------

============== =================================================================== =================
view           content                                                             status
============== =================================================================== =================
GDS            the routed block with the SRAM layouts merged                       not yet built
LEF            abstract with outline, pins, obstructions and supply pins            not yet built
Liberty        one timing model for each mode (``mode_b``, ``mode_a``,              not yet built
               ``scan_shift``) at the sign-off corners
SDC            the constraints of each mode, as signed off                         not yet built
SPEF           parasitics of the routed block                                      not yet built
netlist        the routed netlist with scan chains                                 not yet built
clock report   routed insertion delay and skew of each mode, for each sink group   not yet built
============== =================================================================== =================

Nothing has been routed yet, so none of these views exists. When they do, every timing figure that
rests on the SRAMs will carry the 10% derate of their single Liberty view and remain an estimate.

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
will be in the clock report.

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

Supply and IR drop
------------------

The block's grid has the cell rails on M1 and M2, straps on M5 across the SRAMs and its main mesh
on M8 and M9. Signals use M1 to M7 only. The gateway routes no signal across the block, since M8 and
M9 carry its mesh.

We feed the grid at points on M9 on a 50 um pitch for each rail, as a model of the gateway's bumps.
This is an assumption, because the gateway's bump plan has not been given to us. If its bumps or
feed points differ in pitch or position, the IR-drop analysis must be run again with them.

The block's static IR drop is held to 3% per rail, 21 mV at the nominal 0.7 V, at the workload's
power. The drops of the block and the gateway add, so the block takes 3% per rail and the gateway's
own drop from its bumps to the block's feed points comes on top of it. We estimate the block's power
at about 140 mW, of which 60 mW are the SRAMs, or 200 mA per rail. The power of the placed design
will replace that estimate.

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
   again once the receiver has hyperframe lock at that rate. In mode A the link carries carriers
   0 to 3 only.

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
from its length. With ``test_mode`` high, ``scan_clk`` drives every sink and ``pll_clk`` and
``cpri_clk`` are not used. Scan has not been inserted yet, so the chain lengths and the domain of
each chain will come with the netlist.

Not yet available
-----------------

- Every view of the hand-off table, since the block has not been routed.
- The routed insertion delay and skew, which the clock report will give for each mode.
- The scan chain lengths and their order.
- The power of the placed design and the IR-drop result. The 140 mW above is an estimate.
- Any figure that rests on the SRAMs stays an estimate, since their only view is one Liberty file.

Hand-off views of R24
=====================

We built the views for the gateway top from the routed layout of record, run R24 (``6_final.def``
sha256 ``259a1d71...``), and checked the timing models and the abstract against it. The commands
were::

    make views BUILD=<R24 build> KIT=<kit folder> THREADS=1 -j2
    make check-views check-views-fails BUILD=<R24 build> KIT=<kit folder> THREADS=1 \
      SIGNOFF_RUN=<sign-off run on R24>

``make views`` took 2 min 10 s of wall time from an empty views folder (2 min 13 s the second
time), with at most two single-thread jobs at once.

What is built
-------------

=========================== ===================================================== ============
view                        source                                                committed
=========================== ===================================================== ============
``privet_ulc.gds``          ``6_final.gds`` with its stream dates set to zero     manifest
``privet_ulc.lef``          abstract written from ``6_final.odb``                 yes
``privet_ulc.v``, ``.pg.v`` final netlist, without and with supply pins           manifest
``privet_ulc_SS.spef``,     ``6_final.def`` extracted as sign-off extracts it,    manifest
``privet_ulc_FF.spef``      with the date line fixed
``privet_ulc_MODE.sdc``     ``constraints/MODE.sdc`` and its sourced files, with  yes
                            the reference arrivals of R24 as numbers
``privet_ulc_MODE_C.lib``   model per mode and corner, one session each           yes
``clocks.rpt``              ``scripts/clock_report`` on the SS view SPEF          yes
=========================== ===================================================== ============

The rule needs ``6_final.odb``, ``6_final.def``, ``6_final.gds`` and ``6_final.v`` in ``$(BUILD)``
and the kit Liberty in ``$(KIT)``. A missing input stops make with "No rule to make target". The
views do not need a sign-off run, but ``check-models`` reads sign-off's timing facts
(``timing/MODE/CORNER/sta.tsv`` under ``SIGNOFF_RUN``) and fails when they are missing.

The SPEF is the one sign-off extracts. It uses the platform's ``rcx_patterns.rules`` with model 0
and the via resistances that sign-off sets per cut layer, run in OpenROAD on the DEF. Apart from
the date line, it equals sign-off's ``parasitics/SS.spef`` byte for byte. Sign-off's FF and TT
files are the same extraction. The router's own extraction was tried first and gave 108,023
nets against sign-off's 109,001, so it was not used.

The reference arrivals of the port budgets are measured as sign-off measures them. The timing sessions
load the kit Liberty with the ICG condition that sign-off also drops (10 arcs per file, our copies
equal sign-off's byte for byte). The reference registers nearest the mean are nearly tied, so in
four of the six cases our timer picked another register than sign-off did. The midway arrivals
still agree within 0.2 ps:

========== ====== ================= ================
mode       corner ours (ps)         sign-off (ps)
========== ====== ================= ================
mode_b     SS     365.172           365.356
mode_b     FF     216.446           216.477
scan_shift SS     424.892           424.900
scan_shift FF     249.924           250.006
========== ====== ================= ================

mode_a has the figures of mode_b.

The same bytes on a rebuild
---------------------------

Three writers stamp their output: the stream writer puts the time into the library and into each
of its 308 structures, the SPEF writer has a ``*DATE`` line, and the router puts its name and
build into the first line of the LEF and Liberty. The dates are cleared or fixed and the stamps
replaced by a line that names the make rule and the layout. We then built the views twice, into
``build/views`` and ``build/views_again``, and all 17 files compared equal with ``cmp``.

Timing models against flat timing
---------------------------------

``check-models`` instantiates the model in a wrapper with the block's ports, applies each mode
SDC at the wrapper's ports (clocks, budgets, driving cells, loads, uncertainty), and compares the
worst slack of every port with sign-off's flat slack of the same port. For an input, that is the
worst of sign-off's rows that start at the port. A model may read a port at most 4 ps better and
at most 12 ps worse than flat timing. ``rst_n`` and ``cpri_rst_n`` are bound by ``set_max_delay``
with no clock and are not compared.

========== ====== ====== =================================== ===================================
mode       corner ports  worst setup difference              worst hold difference
========== ====== ====== =================================== ===================================
mode_b     SS     146    -3.09 (``up_tready``)               -10.88 (``cfg_tdata[29]``)
                         +2.18 (``up_tdata[34]``)            +3.28 (``up_tdata[22]``)
mode_b     FF     146    -1.69 (``up_tready``)               -4.41 (``up_tready``)
                         +0.71 (``up_tdata[18]``)            +0.69 (``up_tdata[28]``)
mode_a     SS     146    as mode_b SS                        as mode_b SS
mode_a     FF     146    as mode_b FF                        as mode_b FF
scan_shift SS     16     -0.93 (``scan_out[1]``)             -0.45 (``scan_out[6]``)
                         +0.94 (``scan_in[2]``)              +3.66 (``scan_in[6]``)
scan_shift FF     16     -1.09 (``scan_in[6]``)              -0.62 (``scan_out[2]``)
                         +0.50 (``scan_in[2]``)              +3.13 (``scan_in[6]``)
========== ====== ====== =================================== ===================================

Differences are model minus flat in ps, so a negative one is pessimistic.

The pessimistic tail is not the model's. The router's timer reads the hold path from
``cfg_tdata[29]`` to ``u_cfg_port.word[29]`` at 51.50 ps flat, where sign-off reads 65.58 ps. Most
of the gap is one AO32x1 (``_127123_``), which the router times at 19.9 ps and sign-off at
33.6 ps. The model follows the router's flat figure within 0.2 ps. ``up_tready`` behaves the
same way through an OA332x1 (43.61 ps at sign-off, 37.85 ps flat in the router, 38.34 ps in the
model).

Two faults of the model writer were found on the way. It scales setup and hold checks by
``set_timing_derate`` but leaves clock-to-output arcs and clock tree paths underated, and
``scripts/views/derate_arcs.py`` now scales them. It also ignores ``set_driving_cell``: a model
written with the driving cells equals the one written without them, byte for byte, so that bad
input cannot fail here. ``check-models-fails`` instead times the writer's own output before the
derate step:

::

    FAIL model_slack mode_b SS: 150 of 294 port slacks off: cfg_tready (max) differs by +27.78 ps;
    up_tdata[0] (max) differs by +30.40 ps; ...

All 75 outputs fail on setup (up to +32.15 ps at ``up_tdata[1]``) and on hold (+25.50 ps at
``up_tdata[41]``).

The abstract against the layout
-------------------------------

``check-abstract`` compares the LEF with ``6_final.def`` and with the GDS view. It checks the size,
the name, direction and use of each pin, and every pin shape with its layer, to the nanometre. In
the GDS it checks the pin shapes on datatype 251 and a label on datatype 2 inside each pin::

    PASS abstract: 169 signal and 2 supply pins, 244 shapes on M4, M9, equal in the LEF, the DEF
    and the GDS; size 245.538 x 367.2 um

``check-abstract-fails`` moves ``pll_clk`` by 0.048 um in a copy of the LEF::

    pin pll_clk: LEF shapes [('M4', (245454, 195312, 245538, 195336))] against DEF [('M4', (245454,
    195264, 245538, 195288))]
    FAIL abstract: 3 differences between build/views/work/checks/moved_pin.lef, the DEF and the GDS

What was not checked
--------------------

- The models were not read at the top, and no top was timed flat against them.
- Ports whose worst path in flat timing ends at a register whose own worst path starts elsewhere
  are missing from sign-off's rows. The flat figure of such an input is then an upper bound, and a
  model that reads worse there is not an error.
- The reset ports, bound by ``set_max_delay`` alone, were not compared. The models hold a setup
  arc for them with no budget to apply it to.
- The abstract blocks every used layer over the whole die, M4 and M9 included, where the pins lie.
  A router that refuses pins under an obstruction of their own layer was not tried.
- The M8 straps carry no pins, because the final DEF gives the supplies pins on M9 only.
- The netlists and GDS are checked only through their checksums and by the abstract check. No LVS
  was run on the views.
- The clock report reads the kit's Liberty without the ICG change that sign-off makes, as the
  project's clock check does. Its rows were not compared with sign-off's own skew figures.
- Figures that rest on the SRAMs' typical view are estimates, as the views' README says.

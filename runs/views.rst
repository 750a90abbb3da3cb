Hand-off views of R33
=====================

The views for the gateway top are built from the routed layout of record, run R33 (``6_final.def``
sha256 ``0a5e8ea7...``), and the timing models and the abstract are checked against it. The views
were first built and checked on R24; this file gives the R33 figures and keeps the R24 findings
that still stand. The commands of the R33 run were::

    make views check-views check-views-fails BUILD=<R33 build> KIT=<kit folder> THREADS=1 -j 10 -k \
      VIEWS=<scratch folder> SIGNOFF_RUN=<sign-off run on R33>

with the build and sign-off run of the record run of ``05201c3`` (runs/signoff.rst). ``make
signoff`` runs the same checks after sign-off.

The timing model figures below are from commit ``07745c6``, which writes and times the models with
the inputs of a gate that share a net timed one at a time. They were made on a build of ``make
final THREADS=8`` (R33 again, ``6_final.def`` sha256 ``0a5e8ea7...``) with::

    signoff run signoff/privet_ulc.toml --only lock,slack -j 8 --out build/signoff/privet_ulc
    make views THREADS=1 -j 6
    make check-models check-abstract check-views-fails THREADS=1 -j 6 -k

The six models changed; the LEF, the SDC, the clock report and the large views were equal to the
committed ones byte for byte.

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
                            the reference arrivals of R33 as numbers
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

The reference arrivals of the port budgets are measured as sign-off measures them: in OpenROAD,
the timer that sign-off runs, with the constraints' own ``at_mean_arrival``, on the hand-off SPEF
and with the kit Liberty with the ICG condition that sign-off also drops (10 arcs per file, our
copies equal sign-off's byte for byte). Until R33 they were read in the router's timer, which reads
register arrivals a few tenths of a ps apart from OpenROAD. The registers nearest the mean are
nearly tied, so in four of six cases it picked another register than sign-off did, and the early
arrivals, which set the hold budgets, differed by up to 2.6 ps (scan_clk at SS: 434.750 ps at
``u_cdc_fifo.rd_data[43]`` against 432.139 ps at sign-off's ``u_lane[2].u_fft.upper_out[1]``).
On R33 the SDC now names sign-off's register in every mode and corner:

========== ====== ============================================== ============ ============
mode       corner register                                       early (ps)   late (ps)
========== ====== ============================================== ============ ============
mode_b     SS     ``u_cfg_regs.g_set[1].present.coef[115]``      343.411      400.584
mode_b     FF     ``u_cfg_regs.g_set[1].present.coef[10]``       219.251      253.389
scan_shift SS     ``u_lane[2].u_fft.upper_out[1]``               432.139      514.775
scan_shift FF     ``u_buffer_bank.meta[9][13]``                  259.182      304.539
========== ====== ============================================== ============ ============

mode_a has the figures of mode_b. The midway arrivals (mean of early and late) equal the
reference arrivals in sign-off's timing facts (0.371998 ns for mode_b at SS, 0.473457 ns for
scan_shift at SS). The models do not depend on these numbers, and were unchanged by the move.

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
worst slack of every port with its flat slack. A model may read a port at most 4 ps better and at
most 12 ps worse than flat timing. ``rst_n`` and ``cpri_rst_n`` are bound by ``set_max_delay``
with no clock and are not compared.

The flat slack of a port is the worst path from it (an input) or to it (an output) in a flat
session of the final layout, one mode and corner a session, in OpenROAD with the hand-off SPEF
and the project's constraints (``scripts/views/flat_ports.tcl``). Until R33 the check took the
flat figure from sign-off's timing facts, which list the worst path to each end only. Where a
port's worst path ends at a register whose own worst path starts elsewhere, sign-off has no row
for it, and the figure taken was that of a better path. On R33 that made five cfg_tdata slacks
read 13 to 24 ps worse in the model than "flat": for ``cfg_tdata[1]`` sign-off's row is the path
to ``u_cfg_port.word[1]`` at 155.55 ps, while the port's worst path, to ``u_cfg_port.skid_word[1]``,
is at 134.95 ps, and the model reads 136.36 ps. The check now also holds the flat session to
sign-off: every sign-off row that is a port's worst path in the flat session must agree with it
within 0.1 ps, and no sign-off row may read a port worse than the session's worst; otherwise the
check fails. On R33, 286 to 289 of the 292 compared slacks of mode_b and mode_a and all 32 of
scan_shift are sign-off rows, and all agree.

Figures of R33 with the models of ``07745c6`` (model minus flat, ps; a negative one is
pessimistic):

========== ====== ====== ================================== =================================== =======
mode       corner ports  setup, lowest and highest          hold, lowest and highest            verdict
========== ====== ====== ================================== =================================== =======
mode_b     SS     146    -0.09 (``cfg_tready``)             +0.15 (``up_tdata[28]``)            pass
                         +2.28 (``up_tdata[22]``)           +1.77 (``up_tdata[55]``)
mode_b     FF     146    -0.29 (``up_tdata[42]``)           +0.04 (``cfg_tdata[0]``)            pass
                         +0.76 (``up_tdata[62]``)           +0.71 (``up_tdata[62]``)
mode_a     SS     146    as mode_b SS                       as mode_b SS                        pass
mode_a     FF     146    as mode_b FF                       as mode_b FF                        pass
scan_shift SS     16     -1.52 (``scan_in[1]``)             +0.24 (``scan_out[6]``)             pass
                         +0.92 (``scan_in[3]``)             +3.44 (``scan_in[6]``)
scan_shift FF     16     -1.82 (``scan_in[1]``)             -0.11 (``scan_out[6]``)             pass
                         +0.08 (``scan_out[4]``)            +2.73 (``scan_in[0]``)
========== ====== ====== ================================== =================================== =======

Each line of the check::

    PASS model_slack mode_b SS: 292 port slacks within -12.0 to +4.0 ps, max worst +2.28 ps at
    up_tdata[22], min worst +1.77 ps at up_tdata[55]; 288 flat paths equal to sign-off's rows

and likewise for the other five, with 291 (FF) and 32 (scan_shift) flat paths equal to sign-off's
rows.

The models of ``f9c9034`` failed in mode_b and mode_a at SS on one port: they read the hold slack
of ``cfg_tdata[18]`` at 66.58 ps, flat timing at 80.72 ps (-14.14 ps; at FF -6.94 ps, inside the
tolerance). The model equalled the router's own flat figure (67.20 ps, path to
``u_cfg_port.word[18]``) within 0.1 ps. On that path the router timed the A2-to-Y fall of AO32x1
``_122418_`` at 26.1 ps and OpenROAD at 41.2 ps. ``report_dcalc`` in both timers on the same
layout showed the cause: the router's table value equals OpenROAD's, and the router then takes
12.4 to 14.0 ps off it as "inputs that switch together", because A2 and A3 of that gate are on
one net (``net17963``). Sign-off's timer takes a gate's inputs one at a time. The router's timer
has a setting for this, and the model and wrapper sessions now set it (tools/README.rst); with it,
``report_dcalc`` in the router gives OpenROAD's 41.54 ps for that arc on the placed layout. In the
models of ``07745c6`` the hold slack of ``cfg_tdata[18]`` reads 81.05 ps at SS (+0.33 ps) and
26.79 ps at FF (+0.08 ps). The tolerance was not changed.

Two other ways had been tried before the cause was found. OpenROAD's own model writer, from the
same SDC and layout, wrote scalar arcs with no slew or load tables; checked against sign-off's rows
as the check then stood, 291 of 294 port slacks of mode_b and all 32 of scan_shift at SS read 20
to 42 ps better than flat timing, so the router stays the model writer. Widening the tolerance to
pass the port was not done.

On R33 the scan_in hold slacks read up to 3.44 ps better in the model, inside the +4 ps tolerance.
Before the SDC named sign-off's reference register they read up to 6.05 ps better; 2.61 ps of that
was the early arrival of the other register. The rest was then put down to the router's timer,
which read those paths about 3 ps better than OpenROAD did; the measurements on R52 below find
most of it in the way the model cuts the port's net.

R52: scan_in hold beyond the tolerance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On R52 (views of ``3edad9f``) the check fails in scan_shift on four hold slacks: the model reads
``scan_in[0]``, ``[2]``, ``[5]`` and ``[7]`` 4.75 to 5.99 ps better than flat timing at SS, and
``scan_in[5]`` 4.17 ps better at FF. Every other port of every mode and corner is inside -12 to
+4 ps. The hold slacks of these ports are 75 to 180 ps, so no hold is missed; the model is
optimistic by more than the check allows. Pending row ``model_scan_hold``.

Cause. The chain heads sit in the west half and the scan_in pins on the east edge. Each scan_in
net runs from its pin to its first buffer over 38 to 92 um; the longest net from any functional
input is 10 um. The model cuts such a net at the pin: the top's driving cell sees a lumped pin
capacitance (12.1 fF for ``scan_in[5]``), and the model's arcs start from a ramp at the pin, so the
driver and the wire's resistance are never timed together, as flat timing times them. The miss
follows the wire (SS, model minus flat; wire from pin to first buffer):

=========== ======== ============ =============
port        wire um  hold, ps     setup, ps
=========== ======== ============ =============
scan_in[0]  92.5     +4.75        -1.73
scan_in[5]  90.8     +5.99        -2.03
scan_in[2]  81.3     +5.15        -1.17
scan_in[4]  76.0     +3.64        -0.73
scan_in[7]  72.0     +5.10        -2.91
scan_in[1]  56.8     +3.29        -0.37
scan_in[3]  56.1     +3.09        -0.14
scan_in[6]  38.3     +2.26        +0.01
=========== ======== ============ =============

The model reads the data later at these ports, so hold comes out better and setup worse, on all
eight. To tell the cut from the timer, ``scripts/views/scan_in_paths.tcl`` times the hold paths
from the scan inputs on R52 at SS, once in OpenROAD and once in the router, and the wrapper session
of ``check-models`` reports the model's side of the same ports. For ``scan_in[5]``:

- OpenROAD, flat: the driving cell 25.49 ps into the wire, arrival 430.31 ps at the first buffer's
  input with a 55.5 ps slew; slack 162.08 ps.
- Router, flat: the driving cell 16.18 ps and the wire 9.32 ps, arrival 430.78 ps with a 55.4 ps
  slew; slack 163.40 ps (the 1.3 ps lie in the capture clock path).
- Router, model in the wrapper: the driving cell 20.76 ps into 12.08 fF, 42.98 ps slew at the pin,
  then the model's hold table; slack 168.07 ps.

The two timers agree at the first buffer, and the model reads 4.67 ps better than the router's own
flat timing, so the difference is the cut, not the timer. A buffer beside each scan_in pin would
leave the model a short wire to carry; that is a layout change, not made on R52.

Trial R53 made it (``flow/trials/R53_scan_in_at_pin.patch``, applied to ``e239651``; ``make final``
and ``make views`` at the Makefile's defaults, final DEF sha256 ``334a92c4...``). The tree stage
now moves each scan input's first buffer beside its pin before the scan nets are repaired; on R53
those buffers stand 2.2 to 2.7 um from their pins. The models of R53 against flat timing, each port's
worst slack from ``scripts/views/flat_ports.tcl`` and the wrapper session of ``check-models`` (run
by hand, without the comparison with sign-off's rows, since no sign-off run was made on R53):

========== ====== ===================================== ====================================
mode       corner model minus flat, all ports (ps)      ``scan_in`` (ps)
========== ====== ===================================== ====================================
mode_b     SS     -0.10 to +3.21                        none
mode_b     FF     -0.13 to +1.48                        none
mode_a     SS     -0.10 to +3.21                        none
mode_a     FF     -0.13 to +1.48                        none
scan_shift SS     -0.43 to +1.06                        +0.54 to +1.06 (R52: up to +5.99)
scan_shift FF     -0.15 to +0.54                        +0.10 to +0.54 (R52: up to +4.17)
========== ====== ===================================== ====================================

Every port is inside -12 to +4 ps. The layout moved with the change: the clock report of R53's
views passes every row with 6.6 ps or more to spare (fabric-port registers 373.1 ps, pll_clk with
core_clk sinks 53.3 ps, scan_clk sinks 53.4 ps; R52: 2.8 ps at least), the final stage reads setup
+11.0 ps (mode_b) and +40.8 ps (mode_a) and hold +7.2 ps at FF, and routing ended with no
violation. R53 was not signed off, and its project checks other than these were not run; it is not
the layout of record (``runs/runs.csv``).

R56, the layout of record of release 1.3, carries the same tree stage with the mended RTL. Its
models against flat timing, from ``make check-views`` on the development build with the timing of
R56's development sign-off (every flat path equal to sign-off's rows, 294 in mode_b and mode_a and
32 in scan_shift):

========== ====== ===================================== ====================================
mode       corner model minus flat, all ports (ps)      ``scan_in`` hold (ps)
========== ====== ===================================== ====================================
mode_b     SS     -0.02 to +3.83                        none
mode_b     FF     -0.06 to +1.41                        none
mode_a     SS     -0.02 to +3.83                        none
mode_a     FF     -0.06 to +1.41                        none
scan_shift SS     -0.74 to +1.44                        at most +1.28
scan_shift FF     -0.38 to +0.49                        at most +0.45
========== ====== ===================================== ====================================

Every port is inside -12 to +4 ps, so ``model_scan_hold`` is closed on R56. The nearest figure to
the bound is +3.83 ps, on the setup of ``up_tdata[49]`` in mode_b and mode_a at SS. With the
buffer beside the pin the scan inputs reach their first register sooner: the worst ``scan_in``
hold slack at FF is +9.3 ps (``scan_in[4]``), against +31.3 ps on R52.

R58, the layout of record of release 1.4, carries the same tree stage with the RTL of the second
lock counter mend and the shift tap of ``2469fb7``. Its models against flat timing, from ``make
check-views`` on the development build with the timing of R58's development sign-off (every flat
path equal to sign-off's rows, 292 or 294 in mode_b and mode_a and 32 in scan_shift):

========== ====== ===================================== ====================================
mode       corner model minus flat, all ports (ps)      ``scan_in`` hold (ps)
========== ====== ===================================== ====================================
mode_b     SS     -0.10 to +3.01                        none
mode_b     FF     -0.13 to +0.83                        none
mode_a     SS     -0.10 to +3.01                        none
mode_a     FF     -0.13 to +0.83                        none
scan_shift SS     -0.46 to +1.16                        at most +1.11
scan_shift FF     -0.13 to +0.65                        at most +0.65
========== ====== ===================================== ====================================

Every port is inside -12 to +4 ps; the nearest figure to the bound is +3.01 ps, on the hold of
``up_tdata[17]`` in mode_b and mode_a at SS. The worst ``scan_in`` hold slack at FF is +25.2 ps
(``scan_in[3]``; R56: +9.3 ps), and the abstract check passes (169 signal and 2 supply pins, 244
shapes).

Two faults of the model writer were found on the way. It scales setup and hold checks by
``set_timing_derate`` but leaves clock-to-output arcs and clock tree paths underated, and
``scripts/views/derate_arcs.py`` now scales them. It also ignores ``set_driving_cell``: a model
written with the driving cells equals the one written without them, byte for byte, so that bad
input cannot fail here. ``check-models-fails`` instead times the writer's own output before the
derate step:

::

    FAIL model_slack mode_b SS: 150 of 294 port slacks off: cfg_tready (max) differs by +29.55 ps;
    up_tdata[0] (max) differs by +30.23 ps; ...

All 75 outputs fail on setup (up to +33.09 ps at ``up_tdata[36]``) and on hold (up to +30.71 ps at
``up_tkeep[3]``), with the models of ``07745c6``. The models of ``f9c9034``, written with the
router's default timing of shared inputs, are a second bad input that the check was seen to fail
on (the ``cfg_tdata[18]`` miss above, in the record run of ``f9c9034``); it is not a make target.

The abstract against the layout
-------------------------------

``check-abstract`` passes on R33 (it was not reached in the record run of ``05201c3``, where the
model check stopped ``make checks`` first; ``make signoff`` now runs every check with ``-k``). It
compares the LEF with ``6_final.def`` and with the GDS view. It checks the size,
the name, direction and use of each pin, and every pin shape with its layer, to the nanometre. In
the GDS it checks the pin shapes on datatype 251 and a label on datatype 2 inside each pin::

    PASS abstract: 169 signal and 2 supply pins, 244 shapes on M4, M9, equal in the LEF, the DEF
    and the GDS; size 245.484 x 367.2 um

``check-abstract-fails`` moves ``pll_clk`` by 0.048 um in a copy of the LEF (R33)::

    pin pll_clk: LEF shapes [('M4', (245400, 184560, 245484, 184584))] against DEF [('M4', (245400,
    184512, 245484, 184536))]
    pin pll_clk: GDS pin shapes on M4 [(245400, 184512, 245484, 184536)] against the LEF's [(245400,
    184560, 245484, 184584)]
    pin pll_clk: no GDS label on M4 inside its LEF shapes
    FAIL abstract: 3 differences between <scratch folder>/work/checks/moved_pin.lef, the DEF and the GDS

What was not checked
--------------------

- The models were not read at the top, and no top was timed flat against them.
- The flat session is held to sign-off's rows only where sign-off lists the same path (286 to 289
  of 292 in mode_b and mode_a, 32 of 32 in scan_shift, on R33). The other ports' flat figures are OpenROAD's alone.
- The router's timer and OpenROAD were compared in flat timing on mode_b and scan_shift at SS
  only, with the router's default timing of shared inputs; on the inputs of mode_b they agreed
  within about 1 ps apart from the AO32x1 paths above. That flat comparison was not repeated with
  the inputs timed one at a time; only ``report_dcalc`` of ``_122418_`` was.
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

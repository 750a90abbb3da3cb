Privet-ULC design review
========================

The design review of the plan worked concrete cases through it against the requirements and
recomputed its budgets. Each row gives the failing case, the fix now in the plan or the interface
note, and the run or flow report that must show the fix holds. DR-1 to DR-15 come from the first
review. C1 to C5 come from a second reading of the revised plan.

The runs are those of the verification note (Privet-ULC verification). The status gives the
result of the covering run on the RTL of the RTL freeze (testbench and four-state check), or says
what is still open. Rows that rest on the clock report give the routed layout of run R33 on sign-off's extraction.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - status
   * - DR-1
     - A test mux behind the glitch-free mux lost the divider-matched delay, gate and OR (170 to
       220 ps at SS) in scan shift, so skew was at least 170 ps against 60. ``scan_en`` on the test
       enables also opened both mux gates during shift.
     - serious
     - One test mux at the ``pll_clk`` root ahead of the divider and mux. ``test_mode`` forces the
       mode B gate open and the mode A gate shut.
     - Routed skew in ``scan_shift`` from the clock report, and the pulse width and clock gating
       checks of sign-off in ``scan_shift``.
     - passes: routed skew in ``scan_shift`` is 59.0 ps at SS and 33.8 ps at FF (clock report,
       R33), and sign-off's pulse width items pass in ``scan_shift``. Sign-off has no item of its
       own for clock gating checks, and the project's gating check passes at every gate in every
       mode and corner (runs/clock_gating.rst).
   * - DR-2
     - SRAM clock pins at the far end of the rows (y = 164.7 of 166.6 um) sat about 405 um of tree
       from the root, so with a root of 255 to 320 ps and 0.34 ps/um they arrived at 420 to 480 ps
       against a window of 380 to 440 ps.
     - serious
     - The buffers are turned so clock, address and control pins face the band (north row MX and
       R180, south row R0 and MY) and no clock branch climbs the rows. The read path is budgeted at
       510 ps with up to 170 um in the channel, and clock cells are LVT.
     - Routed insertion and skew of each mode from the clock report, and placed setup slack of the
       buffer read paths at SS.
     - passes: insertion at SS is 369.6 to 377.5 ps at the fabric-port registers and at most
       427.5 ps (mode_b) and 427.1 ps (mode_a) at the core registers, with 43.2 ps of core_clk
       skew, the SRAM clock pins included (clock report, R33). Setup holds at SS in sign-off
       (+9.5 ps). The 3 ps margin asked for each row is not reached on three rows
       (runs/clock_margin.rst).
   * - DR-3
     - With the window start equal to the whole prefix, the last pair completed on the symbol's last
       sample. The next symbol's first prefix sample, 6 core cycles later, needed an address that
       rested on a correction not yet computed (at least 15 cycles).
     - serious
     - Every sample is written at its position modulo 2048, and the window starts at w = s + 64 with
       s from 8 to 64, so w lies between 72 and 128. The lane adds w to its addresses, and
       corrections apply from the next symbol's first sample.
     - ``loop`` run, with the window start at both limits and injected frequency and timing error,
       compared with the model.
     - passes (``loop``, LANES = 3)
   * - DR-4
     - Holding the rate change to a symbol boundary waited up to 70 us. Switching at once with
       windows waiting left carriers 4 to 7 queued after a B to A switch, finishing 125 us after
       their windows ended.
     - serious
     - The rate register applies at once, a switch restarts the data path, and carriers restart
       after lock. ``precomp`` takes one sample every four core cycles (1.5 times the highest
       arrival rate with four lanes, twice that with three) and discards one a cycle during a
       restart, so the CDC FIFO never backs up.
     - ``rate_switch`` run, ``FIGURE rate_switch_ns``.
     - passes (``rate_switch``, 8.1 ns from the request)
   * - DR-5
     - The reset of clock control held the divider, so in mode A ``core_clk`` had no edge during
       ``rst_n``. Idle lanes' gates stayed shut, and the mode A gate's enable flop had no defined
       clock.
     - serious
     - The mux selects mode B during ``rst_n``, the divider runs free, each domain's reset forces its
       gates open, and ``pll_half_clk`` is a generated clock on a buffer after the divider.
     - ``reset_core`` and ``reset_cpri`` runs from a random start in mode A, and a four-state
       simulation with no unknown control output after reset.
     - passes (reset runs, own four-state check)
   * - DR-6
     - A reset of one side of the CDC FIFO alone corrupted the pointers. ``rst_n`` alone dropped the
       read pointer to 0 with the writer at 10 (Gray 01111 to 00000), ``cpri_rst_n`` alone made the
       core read 22 entries, and a 32-cycle ``rst_n`` was shorter than three mode A ``cpri_clk``
       cycles.
     - serious
     - The FIFO is reset by handshake, and ``rst_n`` lasts at least 64 ``pll_clk`` cycles.
     - ``sweep_b`` and ``sweep_a`` runs with each reset alone and both together in each
       ``pll_clk`` cycle of a pointer transfer, ``reset_core`` and ``reset_cpri``, and the
       crossings check of sign-off.
     - passes (``sweep_b``, ``sweep_a``: 18 and 36 offsets for each of the three kinds)
   * - DR-7
     - The framer serialized the read-outs of lanes that finished together, so the fourth lane held
       its buffer about 50,400 cycles against 50,000.
     - serious
     - Lanes start at least one read-out (1,300 cycles) apart. A lane holds its buffer about
       46,600 cycles and the worst latency is 68.9 us with four lanes (67.1 us derived for three).
     - ``workload`` run with every window ending together, ``FIGURE lane_symbol_cycles`` and
       ``FIGURE window_latency_ns``.
     - passes (46,424 cycles, 63.1 us)
   * - DR-8
     - A polynomial set taking effect at a window start rotated the parked prefix samples with the
       old set and their partners with the new one. A phase step of 0.42 cycle read as 6.3 kHz and
       lost the next window.
     - serious
     - A set names its slot and is staged whole, so both members of every pair use one set.
     - ``poly_swap`` run, and ``sweep_b`` and ``sweep_a``, which replace a running set at a slot
       start and compare the next symbol with the loop's result from the new set's pairs.
     - passes (``poly_swap``, ``sweep_b``, ``sweep_a``)
   * - DR-9
     - Fewer lanes could not carry the planned carriers.
     - minor
     - A slice carries ``LANES`` carriers in mode A and 2 x ``LANES`` in mode B.
     - The carrier table of the interface note, and the cell count record that sets ``LANES``.
     - done (LANES = 3 by cell count)
   * - DR-10
     - Fourteen gate levels a stage fit only with LVT, since at SS RVT allows about 11 levels of
       34 ps.
     - minor
     - LVT is the base flavour, with SLVT only where needed (at most 28% of cells).
     - Placed timing at SS and the Vt count.
     - placed timing met at SS, SLVT 12.7% on the two-lane layout
   * - DR-11
     - The twiddle octant was one entry short. It needs k = 0 to 256, and cos 0 = 1.0 does not fit
       Q1.15.
     - minor
     - The SRAM holds k = 1 to 256, and k = 0 is the trivial twiddle.
     - Model comparison in the ``workload`` run.
     - passes (``workload``)
   * - DR-12
     - A window start that fell between the words of two sets could take a torn set.
     - minor
     - Sets are staged whole, and the last complete set wins.
     - ``poly_swap`` run with two sets back to back.
     - passes (``poly_swap``)
   * - DR-13
     - The twiddle load rules contradicted each other and did not stop a load while lanes still
       worked on earlier windows.
     - minor
     - A load is refused while any buffer is owned by a lane or waiting for one, and an accepted load
       forces the lanes' gates open.
     - ``twiddle`` run, with a load during traffic and one after it.
     - passes (``twiddle``)
   * - DR-14
     - ``cfg_tready`` and ``up_tvalid`` keep their values for about three edges after ``rst_n``
       falls, an egress packet is cut without ``up_tlast``, and the rest of a cut configuration
       packet was parsed as headers.
     - minor
     - The interface note gives the exact edges. Packets carry a marked header and a length, and the
       parser discards words until a valid header.
     - ``reset_core`` and ``reset_cpri`` runs with an access in the first cycle after each reset,
       and the malformed packets of the ``mode_a`` run.
     - passes (reset runs, ``mode_a``)
   * - DR-15
     - Frame numbers could not cross into the core. Only a carrier tag and a symbol-start flag
       crossed, and a 12-bit BFN through level synchronizers can tear.
     - minor
     - Frame, subframe, slot and symbol travel in the CDC FIFO entry of every sample.
     - Packet header comparison in the ``workload`` run.
     - passes (``workload``)
   * - C1
     - The timing error came from pairs tied to the symbol grid and not from the window start, so
       the loop could not settle. At w = 72 or 100 a symbol 10 samples late always read as 10 late
       and w ran to its limit, and an early symbol was not seen.
     - serious
     - The loop tests short ranges around its own window start s for coherence against the sums
       of the pair magnitudes: late when A (s - 4 to s - 1) adds fully to F, early when B (s + 2 to
       s + 9) falls short, each with an allowance taken from the spread of F, so neither depends on
       the level of each sample. T moves s by one sample a symbol at most, the window follows at
       w = s + 64, and s settles from two samples early to one late, and a step away from the
       arrival is rare. A symbol whose F is not
       usable leaves T and ``fcorr`` alone.
     - ``loop`` run with symbols 12 samples late and early, at the arrival and quiet, and the model
       test on four seeds (Privet-ULC verification).
     - passes (``loop``, model test)
   * - C2
     - The FFT's block scaling was not carried into the packet exponents. The gain changed by 6 dB
       between symbols whose shift counts differed, and 9 + 11 shifts do not fit a 4-bit exponent.
     - serious
     - exponent = max(0, e + S - 5) and mantissa = v >>> max(e, 5 - S) give one output scale for
       every symbol. The exponent never saturates, and values below the scale lose low bits.
     - Model comparison in every run with traffic, since the model applies the same rule, and
       symbols of different levels in the ``loop`` and ``mode_a`` runs.
     - passes (every traffic run)
   * - C3
     - A lane could start while an accepted twiddle load was still writing, since lanes idle between
       symbols and a load could be accepted 100 cycles before windows ended.
     - minor
     - A load is accepted only when ``CARRIER_ENABLE`` is 0 and no buffer is filling, ready or
       owned, and the parser takes no new header until the last entry is written. No carrier can be
       enabled and no window can become ready while the load writes.
     - ``twiddle`` run.
     - passes (``twiddle``)
   * - C4
     - A reset with ``cpri_clk`` stopped could leave the configuration port dead, because the core
       waited for the acknowledgement of the ``cpri_clk`` side.
     - serious
     - Only the CDC FIFO's read side waits. Configuration, clock control and the rest of the core
       leave reset on ``rst_n`` alone.
     - ``reset_core`` run with ``cpri_clk`` stopped.
     - passes (``reset_core``)
   * - C5
     - Forward differences of 48 bits could not represent the cubic Doppler term. The LSB of the
       third difference was 2^-48 x (30.72e6)^3 = 1.0e8 Hz/s^2.
     - serious
     - Phase and differences are 80 bits in units of 2^-80 cycle, so the LSB of the third difference
       is 2^-80 x (30.72e6)^3 = 0.024 Hz/s^2. The packet gives the binary point of every
       coefficient.
     - Model comparison with a set that has a nonzero third difference, in the ``poly_swap`` and
       ``loop`` runs.
     - passes (``loop``). Over the two symbols after a set is taken the third difference moves
       the angle by less than one step, so ``poly_swap`` and the sweep runs would not see it lost.

Weaknesses still open
---------------------

- In the sweep runs no symbol starts and no window is open near a reset, as the interface note
  lets the core discard the partial symbol. A FIFO fault that only repeats or drops a few entries
  right after a reset therefore does not show at the ports. A fault shows when it holds the FIFO
  or the handshake, reaches a counter or lasts until the replaced sets' symbols.
- The sweep runs take the model's margins down to 520 ns for a configuration word and 0.5 us for a
  rate switch. They hold at the ports only while the fabric is idle, which it is during the sweep.
- ``sweep_b`` and ``sweep_a`` simulate 413 us and 611 us, three to four times what gate-level
  simulation can afford per run, because a replaced set needs two slot starts and each costs a
  hyperframe after lock. Sign-off's whole runs make them on both netlists; in the release run of
  ``08e51b8`` (release 1.0.2) each passed on the synthesized and the final netlist, with three
  random starts and all ones (``runs/signoff.rst``).
- Only ``loop`` would see a polynomial set's third difference lost, since over two symbols it moves
  the angle by less than one step (C5).
- In mode A ``rst_n`` returns the rate to mode B, and the receiver, which is not reset, frames in
  mode B until the rate packet after the reset has reached it. Privet-ULC interface, Resets, now
  gives the rule (lock kept when ``rst_n`` falls in words 0 to 23 of a basic frame, lost at the
  receiver's own basic frame 0 when it falls in words 26 to 29) and the host's procedure, and the
  model follows it. ``sweep_a`` places 36 such resets 11 to 13 words into a frame and one 27 words
  in, whose loss a report between it and the planned fall of lock shows as ``LINK`` = 0; the same
  run with the model's rule taken out failed on that report. Still open: words 24, 25, 30 and 31,
  where the outcome depends on the clocks' phase, are not run, and the regain of lock after such a
  loss is not seen on its own, since the planned fall of lock follows 16 frames later.
- Two mutants survive, and neither has an effect that the interface note lets a test see: the
  twiddle-load flag that only holds the lane clock gates open, and one term of the CDC FIFO's
  write-side reset handshake, which differs only for a reset below the minimum length. A third
  survivor of ``make test`` on the repaired RTL, bit 5 of a low partial sum of the prefix loop's
  multiplier stuck at 0, now has an aimed case in ``loop``, whose F pairs for carrier 0 in
  symbol 0 are small and sit on a carry of their im: sign-off's mutated bench fails it at
  packet 25 (``runs/mutants.rst``). The count of the whole draw on that case is the release
  run's.
- Samples are delivered from basic frame 128 after lock, so the ``cpri_rst_n`` and joint resets of
  ``sweep_b`` and ``sweep_a``, which fall five to eight frames after lock, meet an idle CDC FIFO.
  Keeping traffic at each of them would take the sweeps past the bench's time.
- No run makes the CDC FIFO overflow together with a ``cpri_rst_n``. The overflow toggle takes the
  same clear and masking as the loss toggle, which ``sweep_b`` and ``sweep_a`` check.
- In ``loop`` the carrier whose window starts 12 samples late passes on the loop arithmetic of
  release 1.1.0 too, since both detectors step towards the arrival while the window is far late.
  The carriers at k = +12 and 0 and the quiet carrier fail there.
- A symbol cut by a loss of lock holds its buffer until the next lock or a reset.
- A loss of lock that the receiver sees after ``rst_n`` is counted while the CDC FIFO's read side
  is still flushed, after ``rst_n`` alone and after an ``rst_n`` that outlasts the write side's
  reset of a ``cpri_rst_n`` (``reset_core``, ``sweep_b``). The runs cover mode B only: in mode A
  ``rst_n`` alone returns the rate to mode B and the receiver frames in mode B for a few words, and
  no case drops lock in that time. No run makes the CDC FIFO overflow right after ``rst_n`` either,
  so ``CDC_OVERFLOW`` under the new mask is seen only through the shared logic with the loss
  counter and the unchanged ``cpri_rst_n`` cases. The locked testbench holds ``rst_n`` for 43 ns,
  so ``rst_n`` outlasts a ``cpri_rst_n`` there only by the write side's reset synchronizer and
  handshake, never by microseconds. The committed cases are written for ``LANES`` = 3; the runs
  were also written for 4 and run once by hand (``runs/lock_loss.rst``).

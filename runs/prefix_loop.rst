Prefix loop on quiet carriers and on OFDM timing
================================================

Two faults of the prefix loop showed on OFDM with QAM subcarriers and were hidden in the cases,
whose symbols ended in 16 zero samples and began with 32 samples of constant magnitude.

A quiet carrier was left one subcarrier off. A symbol of zeros gives F = (0, 0), which the
vectoring CORDIC turns into an angle of 18,182, so ``fcorr`` grew by 290,912 a quiet symbol. After
four such symbols it was past 2^20, half a turn over 2048 samples, and the loop then pulled it to
about 2^21, a whole 15 kHz subcarrier. Noise alone walked ``fcorr`` in the same way, by up to 2^19
a symbol.

The timing detector e = mag(B) - 2 mag(A) weighted every pair by the power of its sample. On OFDM
that power varies from sample to sample, so at the true start e spread about twice as wide as the
deadband t = mag(B) >>> 2, and the window stepped in about two symbols of three whatever the error.

Fix
---

The loop now also sums the magnitude of every pair. Inside the prefix the pairs share one angle, so
there the sum of magnitudes equals the magnitude of the sum whatever the power of each sample. The
late test asks whether A (s - 4 to s - 1) adds fully to F, the early test whether B (s + 2 to s + 9)
falls short of its magnitude sum, and both allow for the spread of F, which grows with noise. A
symbol updates T and ``fcorr`` only when mag(F) exceeds half its magnitude sum, and ``fcorr``
saturates at 21 bits. The plan's Prefix loop gives the arithmetic, and the zero tail and flat head
are gone from the model's symbols, so every case was regenerated.

We chose the ranges and shifts in the model, on 60 seeds of OFDM without noise, D from 20 to 44,
frequency errors up to 2.5 kHz and 21 symbols each. A window counts as settled from two samples
early to three late.

=================== ============================== ============================== ===================
channel delay       moves in 1,240 symbols,        worst symbols to settle         moves away from
                    window at the arrival          (1.1.0, repaired)               the arrival
                    (1.1.0, repaired)                                              (1.1.0, repaired)
=================== ============================== ============================== ===================
D                   815, 6                          0, 0                           457, 6
D + 12 (early)      -                               not within 20, 17              220, 6
D - 12 (late)       -                               20, 9                          138, 0
=================== ============================== ============================== ===================

With noise the loop is slower but does not run away. On 30 seeds at 20 dB SNR a window at the
arrival moved 9 times in 600 symbols, and one window starting 12 samples early had not settled
after 20 symbols. At 10 dB it moved 49 times in 600 symbols, and two windows starting 12 samples
late were still 8 samples late after 20 symbols, because the late test needs A to add almost fully
to F.

Cases
-----

The ``loop`` run keeps its length (symbols 0 to 4, 104,513 lines, 500 us simulated). Carrier 0
has k = 10, an early test exactly one past its threshold in symbol 0 and zeros for symbols 1 to 3.
Carriers 1, 4 and 5 have k = +12, -12 and 0, and carriers 2 and 3 stay at the window limits. The
model test adds a carrier quiet for symbols 2 to 6, one of noise alone, and four seeds of k = 0,
+12, -12 and random.

On the RTL of 1.1.0 the run fails 8 of 30 packets::

    BENCH FAIL loop: packet 10 differs in 372 of 374 words, first word 2: 0ff03f80a1838060091 against 0ff1ce84a91be060091 (at 272193.609 ns)
    BENCH FAIL loop: packet 14 differs in 372 of 374 words, first word 2: 0ff23c56f0abb060091 against 0ff9185cf9b2c060091 (at 312952.935 ns)
    BENCH FAIL loop: packet 25 differs in 372 of 374 words, first word 2: 0ff3f80c0ffe5070091 against 0ff0ea5c584d9060091 (at 454779.687 ns)
    BENCH FAIL loop: 8 failed checks

Packet 10 is carrier 5 in symbol 1, where the old loop had moved the window from 36 to 37 with no
error. Packet 14 is carrier 1 in symbol 2, whose window stepped back from 31 to 30 while 12 samples
early. Packet 25 is carrier 0 in symbol 4, the first after the zeros, when the old loop held
``fcorr`` at 871,776 against -960. The others are carriers 1 and 5 in symbols 2 to 4. Carrier 4
passes there, because both detectors step down every symbol while the window is far late. With the
repair the run passes, as do the other eleven.

Carrier 0's F pairs in symbol 0 were later made small and set on a carry of their im, to catch a
survivor of the multiplier (``runs/mutants.rst``, Aimed case for mutant 24); its early test is
still exactly one past its threshold. The run was made again on that case with the RTL of
``542692e`` and the prefix loop RTL of 1.1.0 put back (a scratch worktree, sign-off's bench at 3
jobs). It fails the same 8 packets, 10, 14, 16, 20, 22, 25, 26 and 28::

    BENCH FAIL loop: packet 25 differs in 372 of 374 words, first word 2: 0ffc39f408cf7070091 against 0ffd45e8b93fd060091 (at 454779.687 ns)
    BENCH FAIL loop: 8 failed checks

and with the repaired loop it passes. The RTL of 1.1.0 as a whole fails the case earlier, on the
framing of item 4: 41 checks, the first an unexpected packet in radio frame 0xE3.

=================================== ================ ================
figure                              1.1.0            repaired
=================================== ================ ================
lane time (cycles)                  46,424           46,424
latency, ``workload`` (ns)          63,112           63,112
rate switch (ns)                    9                9
loop update a carrier (cycles)      55               71
cells after synthesis               87,923           92,186
registers after synthesis           20,270           20,956
cell area after synthesis (um2)     54,041.8         54,545.8
worst slack of the loop (ps)        -111             -144
total negative slack (ps)           -123,578         -233,267
=================================== ================ ================

The slacks are the estimate of synthesis before any repair, which moves by tens of picoseconds
between builds. The worst path of the loop is the unchanged multiplier in both, and the new paths
lie between -110 and -122 ps. The magnitude sums are cleared one cycle after a start, since with
wr_start clearing them directly the A sums' clear path read -177 ps.

Steps by window start
---------------------

``scripts/loop_steps.py`` (run on the model of commit ``2ab6e63``, 60 seeds, 86 s) counts the steps of the window
start s in the model against the arrival d, on OFDM without noise: for each seed and each k from
-12 to +12 the symbols of carrier 0 arrive D + k samples late while its set names D, D from 20 to
44, with a frequency error up to 2.5 kHz, for 21 symbols. Each symbol but the last gives one step,
30,000 in all. The model's loop follows the plan's arithmetic, and the ``loop`` run compares the
RTL's packets with the model's.

========= ========= =================== ===================
s - d     symbols   late (T - 1)        early (T + 1)
========= ========= =================== ===================
-13       4         0 (0.0%)            3 (75.0%)
-12       67        3 (4.5%)            61 (91.0%)
-11       127       1 (0.8%)            122 (96.1%)
-10       184       2 (1.1%)            181 (98.4%)
-9        244       1 (0.4%)            241 (98.8%)
-8        302       1 (0.3%)            300 (99.3%)
-7        366       0 (0.0%)            361 (98.6%)
-6        437       1 (0.2%)            422 (96.6%)
-5        540       2 (0.4%)            485 (89.8%)
-4        743       5 (0.7%)            546 (73.5%)
-3        1,599     6 (0.4%)            621 (38.8%)
-2        8,634     35 (0.4%)           0 (0.0%)
-1        1,178     6 (0.5%)            0 (0.0%)
0         1,336     2 (0.1%)            0 (0.0%)
1         3,530     31 (0.9%)           0 (0.0%)
2         5,446     388 (7.1%)          0 (0.0%)
3         2,563     594 (23.2%)         0 (0.0%)
4         540       540 (100.0%)        0 (0.0%)
5         480       480 (100.0%)        0 (0.0%)
6         420       420 (100.0%)        0 (0.0%)
7         360       360 (100.0%)        0 (0.0%)
8         300       300 (100.0%)        0 (0.0%)
9         240       240 (100.0%)        0 (0.0%)
10        180       180 (100.0%)        0 (0.0%)
11        120       120 (100.0%)        0 (0.0%)
12        60        60 (100.0%)         0 (0.0%)
========= ========= =================== ===================

- Early never fires from two samples before the arrival to twelve after it, and fires in 39% of
  symbols at three samples before, 74% at four and 90 to 99% from five to twelve before.
- Late fires in every symbol from four samples after the arrival on, in 23% at three after, 7.1%
  at two after and 0.9% at one after.
- Late also fires in 65 of the 15,761 symbols with s at most d, about one in 240, while A lies
  wholly before the prefix. The arithmetic allows it: where the four pairs of A lie in one octant
  on F's side, mag is linear, so mag(A + F) - mag(F) equals MA and the late test passes. That was
  reasoned from the arithmetic and not checked symbol by symbol. Each such step moves the window
  away from the arrival, also below twelve samples before it (the row at -13).
- So the window settles from two samples before the arrival to one after, where a step is rare;
  from two and three after it still steps towards the arrival in about one symbol in 14 and one in
  four.

Not checked
-----------

- No run saturates ``fcorr`` at 21 bits, since quiet and noise-only symbols no longer move it.
- The noise figures come from the model alone. No bench run carries noise.
- The loop's new paths were timed only by the estimate of synthesis, before any repair, and the
  total negative slack of that estimate almost doubled. No layout was run.
- ``make test`` on the cases commit (before the registered clear) passed coverage and mutants,
  with a survivor in the loop's multiplier (``sum_lower[5]`` stuck at 0) beside the two known
  ones. The aimed case above catches it in sign-off's mutated bench run by hand; the count of the
  whole draw on it is the release run's (``runs/signoff.rst``).

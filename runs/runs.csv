id,run,stage reached,WNS mode_b (ps),WNS mode_a (ps),TNS mode_b (ps),hold (ps),overflow,DRC count,area (um2),cells
R01,synthesis LANES=4,1_synth,-54 (estimate),,,,,,70373,105856
R02,synthesis LANES=3,1_synth,+3 (estimate),,,,,,68809,97601
R03,synthesis LANES=2,1_synth,-59 (estimate),,,,,,67175,88905
R04,layout LANES=2,3_place,+15.6,+71.6,0,,,,70994,102194
R05,layout LANES=2 first clock tree,4_cts,-12.9,-12.9,-16.5,-408.6 (SS) -254.1 (FF),,,71703,
R06,floorplan check on a turned SRAM,3_place,,,,,,,,
R07,layout LANES=2 clock tree without the divider on a chain,4_cts,+0.8,+3.3,0,-54.9 (SS) -71.5 (FF),,,71629,
R08,layout LANES=3 (12 buffers),3_place,+21.0,+88.4,0,,,,57513,100347
R09,layout LANES=2 (16 buffers) routed and extracted,6_final,+20.6,+20.6,0,-68.5 (SS) -45.9 (FF),none left after global route,0,72018,
R10,layout LANES=3 through routing (5_route extracted),5_route,+3.8,+4.0,0,+19.6 (SS) +6.2 (FF),76 gcell edges over adjusted capacity,0,58423,
R11,layout LANES=3 final with fill (6_final extracted),6_final,-15.5,-15.5,-15.5,-86.4 (SS) -51.7 (FF),,0,58423,
R12,layout LANES=3 hand-built clock root and timing on extracted wires (build/ulc_run1),6_final,+1.7,+2.2,0,+19.8 (SS) +6.9 (FF),79 gcell edges over adjusted capacity,0,58587,
R13,layout LANES=3 as R12 with the clock mux enable flops on their gates clocks (build/privet_ulc),6_final,+2.5,+8.5,0,+20.8 (SS) +7.1 (FF),121 gcell edges over adjusted capacity,0,58271,
R14,layout LANES=3 with the synchronizer patterns grouped and a clock slew ECO (build/r14),6_final,+15.1,+16.4,0,+21.6 (SS) +5.1 (FF),186 gcell edges over adjusted capacity (all with free tracks),0,58525,
R15,as R14 with reasons on the hold false paths (build/r15),6_final,+15.1,+16.4,0,+21.6 (SS) +5.1 (FF),same layout as R14,0,58525,
R16,layout LANES=3 with 16 um bump pads and a 6.4 um M8/M9 mesh (build/r16),6_final,+21.7,+23.0,0,+20.8 (SS) +8.3 (FF),457 gcell edges over adjusted capacity (all with free tracks),0,58244,
R17,layout LANES=3 clock tree timed by the slow scene with own SRAM clock buffers and scan_clk matched in shift,6_final,+12.6,+15.2,0,+21.0 (SS) +7.0 (FF),119 gcell edges over adjusted capacity,0,58029,
R18,layout LANES=3 as R17 with the SRAM clock buffers halfway to their pins and sized,6_final,+4.2,+28.4,0,+18.5 (SS) +7.0 (FF),130 gcell edges over adjusted capacity,0,58083,
R19,layout LANES=3 as R18 with a 30 ps trunk lead (stopped in the tree stage),4_cts,,,,,,,,
R20,layout LANES=3 as R18 with a 30 ps trunk lead and a delay cell at the chain head; clock report passes all 30 rows,6_final,+0.6,+0.6,0,+18.4 (SS) +6.9 (FF),159 gcell edges over adjusted capacity,0,58074,
R21,layout LANES=3 with the tree of R20 and the sign-off fixes of R14 to R16 (build/r21),6_final,+3.9,+24.5,0,+20.6 (SS) +6.9 (FF),all over-capacity edges with free tracks,0,,
R22,as R21 with a 22 ps pll_clk lead and a 24 ps SRAM lead; clock report passes all 30 rows (build/r22),6_final,+28.9,+34.4,0,+20.7 (SS) +6.9 (FF),all over-capacity edges with free tracks,0,,
R23,as R22 with the scan ports and scan enable repaired at placement (build/r23),6_final,+5.8,+10.9,0,+20.3 (SS) +5.1 (FF),535 gcell edges over adjusted capacity (all with free tracks),0,,
R24,as R22 with the scan ports and scan enable repaired after the tree (build/r24),6_final,+26.0,+40.5,0,+20.6 (SS) +6.9 (FF),all over-capacity edges with free tracks,0,,
R24 record,make signoff on a fresh clone of 5713921 (whole sign-off: SIGNOFF FAIL on drc and gatesim),6_final,+32.8 (sign-off),+39.4 (sign-off),0,+20.5 (SS) +6.9 (FF) (sign-off),,0 router markers; 595 DRC markers of M6.W.2,58265,
R25,R24 with the grid's M5-to-M8 via stacks cut to eight rows (build/r25),6_final,+16.4,+21.0,0,+19.1 (SS) +8.2 (FF),all over-capacity edges with free tracks,0,58132,
R26,R25 with every read by carrier or buffer index defined past the last entry (RTL) and core_clk matched between the modes in the ECO (build/r26),6_final,+1.6,+14.6,0,+19.2 (SS) +5.7 (FF),all over-capacity edges with free tracks,0,58146,
R27,R26 with the ECO repairing to 8 ps of setup and 6 ps of hold (build/r27),6_final,+8.4,+14.6,0,+6.7 (FF),all over-capacity edges with free tracks,0,58157,
R28,R26 with the M5 supply straps on a 7.2 um pitch (trial of the grid),6_final,+0.2,+0.2,0,+7.2 (FF),all over-capacity edges with free tracks,0,58143,
R29,R26 with the M5 supply straps on a 5.4 um pitch (trial of the grid),6_final,+2.5,+30.7,0,+7.0 (FF),all over-capacity edges with free tracks,0,58121,
R30,R27 with the M5 supply straps at 7.2 um and the ECO setting the pll_clk trunk (build/r30); fabric-port registers 398 to 411 ps against 380,6_final,+8.1,+9.1,0,+7.2 (FF),all over-capacity edges with free tracks,0,58143,
R31,R27 with the ECO setting the pll_clk trunk (build/r31); on sign-off's extraction the fabric-port registers reach 382.5 ps against 380,6_final,+8.4,+14.0,0,+6.7 (FF),all over-capacity edges with free tracks,0,58166,
R32,R31 with via resistances in the router's extraction (build/r32); its SPEF equal to R31's byte for byte,6_final,+8.4,+14.0,0,+6.7 (FF),all over-capacity edges with free tracks,0,58166,
R33,R31 with the ECO and the final stage on sign-off's extraction (build/r31 from routing on); clock report passes every row with skew 59.0 ps against 60,6_final,+8.5,+16.8,0,+7.9 (FF),all over-capacity edges with free tracks,0,58181,
R34,R31 with each lane clock gate moved to the middle of its registers before the tree (trial); latest core_clk sink 424.7 ps against 420.6 on the router's extraction,6_final,+7.9,+17.8,0,+6.2 (FF),all over-capacity edges with free tracks,0,58257,
R35,R33 with the M5 supply straps at 7.2 um (build/t72); placement moved by the placer's routing estimate and the fabric-port registers reach 403.6 ps against 380; sign-off drop 1.20% VDD 1.74% VSS,6_final,+8.3,+8.5,0,+7.1 (FF),all over-capacity edges with free tracks,0,58143,
R36,R33 with twelve M5 end strap pairs drawn after placement (build/tE); the M9 pins not drawn again: 75 Port Not Drawn markers; not measured further,6_final,,,,,all over-capacity edges with free tracks,75,,
R37,R36 with the grid's M9 pins drawn again with it (build/tE); latest core_clk sink 431.7 ps and fabric-port registers at 384.1 ps against 380,6_final,+8.9 (ECO),,0,+6.3 (FF),all over-capacity edges with free tracks,0,,
R38,R33 with the end straps in the floorplan (build/tF); placement moved and fabric-port registers at 401.0 ps; sign-off drop 1.10% VDD 1.28% VSS,6_final,+8.4,+8.4,0,+7.5 (FF),all over-capacity edges with free tracks,0,58048,
R39,R37 with the ECO speeding every core_clk leaf later than 425 ps (31 in its first round); every core_clk sink 11 ps later on the ECO's estimate,6_final,,,,,all over-capacity edges with free tracks,0,,
R40,R37 with the ECO speeding the latest core_clk leaf later than 428 ps once a round (build/tE); pll/core skew 66.4 ps after the last round,6_final,+9.0,+23.4,0,+6.3 (FF),all over-capacity edges with free tracks,0,,
R41,R40 with two leaves a round (build/tG); skew 64.3 ps,6_final,+7.1,+23.4,0,+6.3 (FF),all over-capacity edges with free tracks,0,,
R42,R40 with the ECO keeping its best routed state of up to seven (build/tE); every clock report row within its limit (fabric-port 379.9 ps; skew 59.9 ps; scan 60.0 ps); layout of record of release 1.1,6_final,+8.9,+23.6,0,+6.3 (FF),all over-capacity edges with free tracks,0,58293,
R43,R41 with the best routed state kept (build/tG); pll/core skew 60.2 ps,6_final,+9.0,+23.8,0,+6.3 (FF),all over-capacity edges with free tracks,0,,
R44,R42 with the latest and earliest pll_clk leaf resized each round (build/tE); stopped in round 5; best state 5.2 ps short of the ECO's margins,5_eco,,,,,,,,
R45,R44 with two leaves at each end (build/tG); stopped in round 5; best state 5.4 ps short,5_eco,,,,,,,,
R46,RTL of cac5163 (an AND cell ahead of the buffer after the divider); tree stage: core registers 441.1 ps and pll_clk registers 344.3 ps; ECO 68.6 ps short of its clock margins in round 1 and stopped on a trunk head of a delay cell (since fixed),5_eco,,,,,,,,
R47,RTL of 77e2a8b (the AND cell alone after the divider) with the trunk head fix; tree stage: core registers 414.4 ps; ECO's best state 27.2 ps short,6_final,+8.3,,0,+8.2 (FF),,,,
R48,RTL of 15c3b14 (loss of lock and framing repairs merged; AND cell after the divider); tree stage: core registers 414.8 ps and pll_clk registers 346.9 ps with no delay chain; ECO's best state 31.3 ps short,6_final,+14.1,,0,+8.0 (FF),,,,
R49,R48's RTL with the buffer after the divider (build/tB) up to the tree stage: core registers 397.3 ps and a pll_clk delay chain trimmed from 476.3 to 372.4 ps,4_cts,,,,,,,,
R50,"RTL of db1a821 (all seven repairs of release 1.2; the divider's scan input tied by the floorplan stage) on an outline sized at 63% utilization: die 90,978 um2 over the 90,700 goal and buffer SRAM rows no longer flush (floorplan check fails); clock report on the final stage's extraction passes every row (fabric-port 378.0 ps; skew 55.6 ps; scan 55.7 ps)",6_final,+16.0,+19.2,0,+6.9 (FF),,0,58656,
R51,"R50 in the frozen outline of 243.32 x 365.04 um (die 90,141.7 um2 as R42; 63.6% utilization at the start); clock report on the final stage's extraction passes every row (fabric-port 373.8 ps; skew 57.1 ps; scan 57.2 ps); the divider's tie cell and its net had one name, which sign-off's netlist reader refused (rtl, structure and crossings could not run)",6_final,+9.3,+19.5,0,+7.2 (FF),,0,58708,
R52,R51 with the divider's tie net renamed divider_scan_in; the same slacks and clock rows as R51 (fabric-port 373.8 ps; skew 57.1 ps; scan 57.2 ps); layout of record of release 1.2; rebuilt byte for byte and signed off by its release run (e239651; SIGNOFF PASS),6_final,+9.3,+19.5,0,+7.2 (FF),,0,58708,
R53,Trial: R52's RTL and flow with each scan input's first buffer placed beside its pin in the tree stage (flow/trials/R53_scan_in_at_pin.patch on e239651; 2.2 to 2.7 um from the pin; final DEF sha256 334a92c4...); clock report on the views' extraction passes every row with 6.6 ps or more (fabric-port 373.1 ps; skew 53.3 ps; scan 53.4 ps); timing models of make views within -0.43 to +3.21 ps of flat timing in every mode and corner (scan_in at most +1.06 ps); ECO 0.5 ps short of its own clock margins; not signed off,6_final,+11.0,+40.8,0,+7.2 (FF),,0,58734,
R54,"RTL of ebcf093 (LOCK_LOSSES and CDC_OVERFLOW masked only under a write-side reset) with the flow of da4a7ea (each scan_in pin's first buffer beside its pin, from trial R53); clock report on the final stage's extraction over the skew limit: pll_clk with core_clk sinks 63.1 ps (mode_b) and 62.4 ps (mode_a), scan 63.1 ps against 60; fabric-port 378.3 ps; the latest core_clk leaf fed at 69.6 ps of slew; ECO 7.6 ps short of its own margins; final DEF sha256 8eaf2264...",6_final,+18.2,+20.8,0,+7.3 (FF),,0,,
R55,"R54 with the ECO speeding the driver of a late core_clk leaf whose input slew exceeds 55 ps; skew rows still over the limit (62.8 ps mode_b, 62.1 ps mode_a) since the trunk match pulled the pll_clk registers to 370.0 ps to bring the configuration and synchronizer registers under the fabric-port bound; ECO 5.8 ps short",6_final,+18.2,,0,+7.3 (FF),,0,,
R56,"R55 with the ECO's trunk match holding only the fabric-port registers to their 377 ps bound (317a8c2); clock report passes all 30 rows on the final stage's extraction (fabric-port 378.2 ps; pll/core skew 59.5 ps mode_b and 58.7 ps mode_a; scan 59.4 ps); ECO 2.5 ps short of its own margins; final DEF sha256 ea4f1837...; layout of record of release 1.3; rebuilt byte for byte and signed off by its release run (94f6f29, tag v1.3.0; SIGNOFF PASS)",6_final,+18.2,+19.2,0,+7.3 (FF),,0,58923,
R57,"RTL of 268129b (event toggles cleared and masked inside cpri_rst_n only) with the flow of 317a8c2; ECO 0.9 ps short of its own clock margins; clock report on the final stage's extraction (and on the views') over the limit in scan_shift only: scan skew 72.9 ps at SS, the cpri_clk register with the latest leaf (u_cpri_rx.locked, 486.3 ps) 17 ps past the latest core_clk sink while the shift tap matched the two trees' register means; pll/core skew 56.2 ps (mode_b) and 56.0 ps (mode_a), fabric-port 377.9 ps; final DEF sha256 55641f1d...",6_final,+22.5,+25.9,0,+8.0 (FF),,0,58845,
R58,"R57 with the tree stage's shift tap holding the latest cpri_clk sink 12 ps ahead of the latest core_clk sink (2469fb7); ECO 0.1 ps short of its own clock margins; clock report passes all 30 rows on the final stage's extraction and on sign-off's (development sign-off of R58): fabric-port 377.1 ps, pll/core skew 56.8 ps (mode_b) and 56.4 ps (mode_a), scan 56.8 ps; sign-off's slack check setup +14.2 ps SS, hold +8.0 ps FF; wire 752,140 um; final DEF sha256 fcef937c...; layout of record of release 1.4",6_final,+13.3,+14.3,0,+8.0 (FF),,0,58727,

Three lanes through the flow
============================

Runs R10 and R11 took the three-lane RTL (88,636 cells after synthesis, 12 buffers, 3 twiddle
SRAMs) from synthesis to the final DEF and GDS with ``make final``. The floorplan put the twiddle
SRAMs beside the buffer rows, because the band between the rows is 31.8 um, as the lane count
record explains.

============================ ========= ========= =============== ===============
stage                        mode_b    mode_a    hold SS (ps)    hold FF (ps)
============================ ========= ========= =============== ===============
placement (ideal clocks)     +21.0     +88.4
clock tree                   0.0       +9.6      +15.9           +5.1
route, extracted, repaired   +3.8      +4.0      +19.6           +6.2
final, fill, re-extracted    -15.5     -15.5     -86.4           -51.7
============================ ========= ========= =============== ===============

Detailed routing left no violations, on M2 to M7 only (724,819 um of wire). The hold pass on the
extracted route found 76 and then 15 ends, mended them, and the second routing pass was clean.

The final stage reads the routed database, adds fill and extracts again, and its figures do not
match the route stage's own extraction of the same wires. The misses it shows are::

    setup  u_clock_ctrl.open_a$_DFFE_PP_/D                       -15.50  (the half-rate enable path)
    hold   u_lane[1].u_fft.u_product.stage1[0][10]$_DFF_P_/SI     -51.68  (scan_shift, FF)
    hold   u_buffer_bank.u_buf[4].u_sram.u_ram/addr_in[6]        -13.32  (mode_b, FF)

The cause of the difference between the two extractions was not found. The SRAM inputs need
their hold margin, and the scan paths need repair in their own mode, before the next run.
Sign-off's whole run was not made on this layout, and no DRC or LVS was run on the GDS.

Early sign-off
--------------

``make early`` on the three-lane placement passes lock, placement, exceptions and sdc. Holding the
divider's output still by case analysis in scan_shift gave the mode A enable flop a defined clock
pin, so one failure is left::

    FAIL  constrained  25 of 26 items passed
          fail output_delay/scan_shift: 75 outputs have no set_output_delay: cfg_tready, up_tdata[0], ...

The locked limits give the fabric ports no budget in scan_shift, and a port delay without one
fails the sdc check, so this needs the RTL to hold those outputs low in test mode, or a budget in
the limits.

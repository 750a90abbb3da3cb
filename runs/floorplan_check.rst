Floorplan check
===============

``make check-floorplan`` reads the placed database and holds it, and the flow's settings, to the
floorplan and scan targets: the starting utilization, the aspect ratio, the buffer rows and their
orientations, the pin channels, the band and the twiddle SRAMs in it, the keep-out around every
macro, the pin sides, the routing and supply layers, the scan ports and the stitched chains. Each
rule prints one line, and the command fails if any rule fails.

On the placed two-lane design (run R04) every rule passed::

    pass  utilization            63.0% at the start against 63% +- 2 (placed cells and macros now fill 64.1%)
    pass  buffer_rows            north 0 to 7 in R180/MX, south 8 to 15 in MY/R0, flush with the core
    pass  pin_channels           ping-pong channels 11.31 11.31 11.31 11.31 11.31 11.31 11.31 11.31 um
    pass  band                   middle band 72.9 um, twiddle SRAMs outside it: none
    pass  scan_chains            lengths 0:2303 1:2303 2:2303 3:2303 4:2303 5:2298 6:3504 7:3447, ...

The check must also be seen to fail. ``make check-floorplan-fails`` copies the placed DEF, turns
buffer 0 from R180 to MX (its pins then face the wrong way and its clock pin lies at the far end),
and runs the check on the copy, which must fail::

    turned u_buffer_bank.u_buf\[0\].u_sram.u_ram in build/privet_ulc/turned.def
    FAIL  buffer_rows            wrong orientation or row: {0 MX}
    1 rules failed
    The floorplan check rejected the turned SRAM, as it must

Only the orientation was changed in that test. Rules for the other targets were not each given a
bad input.

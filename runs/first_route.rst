First route
===========

Run R09 took the two-lane netlist with sixteen buffers (the RTL before buffers were sized by the
lane count) through the clock tree, global and detailed routing and the final stage. It was the
first test of ``flow/route.tcl`` and ``flow/final.tcl``.

The first attempt stopped in detailed routing::

    [ERROR DRT-0073] No access point for u_buffer_bank.u_buf\[8\].u_sram.u_ram/rd_out[0] (fakeram7_2048x39).
    862 pins of blocks lie on no track of their layer

The floorplan had placed every SRAM exactly at its computed corner, which left the M4 pins
between tracks. The macros may now move by part of a track, so the south row stands 0.024 um
above the core edge, and the floorplan check accepts a gap of less than one M4 track.

After that, detailed routing finished with no violations and no wires above M7. Global routing
left 41 gcell edges over their adjusted capacity, all with free tracks. Fill needed each
flavour's own filler cells (``DPL-0050: No fillers found for SLVTN`` with the LVT ones alone).

================ ==================== ==============================
figure           after global route   after detailed route, extracted
================ ==================== ==============================
setup mode_b     -4.1                 +20.6
setup mode_a     -4.1                 +20.6
hold SS          +17.2                -68.5 (scan_shift)
hold FF          +5.7                 -45.9 (scan_shift)
router markers                        0
wire length                           771,320 um
================ ==================== ==============================

Hold repair on the routed, extracted design is missing from the flow, and it is what this run
lacks. The GDS was merged from the final DEF and the kit's cell layouts (148 MB, the SRAMs as
their abstracts). Neither DRC nor LVS nor any sign-off check was run on it.

All macros upright
==================

The first detailed route (``base-route-1``) stalled at 3,598 markers after eight iterations,
all on the M4 pin rows of the five macros that still lay turned along the long edges. Turned,
their pins lie 48 nm apart along M4, and each needs its own via to an M5 track. The M4 pads of
those vias break spacing and end-of-line rules against each other. The three macros already
upright showed no marker, because each of their pins is reached on its own M4 track.

All eight macros now stand upright against their long edge (``flow/macros.tcl``). The overlap
ring faces east, toward the input stage that drives its address, and the other seven face west.
The first attempt faced the ring west too, and the floorplan check stopped it::

    check_floorplan: FAIL macro input_stage.ring.gen_64x64.ram (fakeregfile_64x64, R0) 0.01 um
    from the north edge, pins on its west edge, wanted east (toward its address logic at x 46.7 um)

.. list-table::
   :header-rows: 1

   * - Run
     - Macros
     - Cells placed
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Utilization
   * - ``base-place-4``
     - three upright, five turned
     - 71,233
     - +82.3
     - −12.2
     - 56.2%
   * - ``upright-place-1``
     - all eight upright
     - 71,254
     - +75.9
     - −12.6
     - 56.2%

Hold is repaired after the clock tree. The place-stage checks pass in both modes, and
``scripts/check_floorplan.py`` passes on the placed database.

The same database then went through the clock tree (``upright-cts-1``: setup +49.3 ps at SS,
hold +9.8 ps at FF, placement parasitics) and global route (``upright-grt-1``). Pin access found
every macro pin (``#macroNoAp = 0``), and global route ended with no overflow on any layer::

    M2   535379   207269   38.71%   0 / 0 / 0
    M3   739037   180705   24.45%   0 / 0 / 0
    M4   600476    93589   15.59%   0 / 0 / 0
    Total 3281374 525861   16.03%   0 / 0 / 0

After the global-route repair the design has 77,142 cells (59.0% of the core), setup +16.9 ps at
SS and hold +9.9 ps at FF on global-route parasitics in mode ``func``. Detailed route of this
floorplan has not been run yet, so the router's markers, extracted timing and the GDS are still
open.

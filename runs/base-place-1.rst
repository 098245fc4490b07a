First placement of the full design
==================================

This run took the RTL through synthesis, floorplan, macro and pin placement, power grid, scan
swap and stitch, global and detailed placement with ``make place`` (variant ``base``, eight
threads, 13 minutes from a clean build folder). It fixed the outline and showed that the
sample path closes at the slow corner before the clock tree.

Outline
-------

``flow/outline.tcl`` sums the synthesized cells and the macros and sizes a die of exactly 5:1
whose core holds them at 52%::

    outline: cells 9045.8 um2, macros 1687.5 um2
    outline: width 328.050 um, height 65.610 um, aspect 5.000
    outline: die_area_um2 21523.4, core_area_um2 20677.7, starting utilization 51.91%

The core height is rounded up to whole rows, which costs 0.09 points of utilization. The
macros stand on the long edges in the order of the data flow::

    macros: ring      fakeregfile_64x64   north R90   x  29.484 to  57.484
    macros: forward   fakeregfile_32x46   north R90   x  80.676 to  97.476
    macros: taps      fakeregfile_128x64  north R90   x 117.936 to 151.536
    macros: inverse   fakeregfile_32x46   north R90   x 188.244 to 205.044
    macros: spectra   fakeregfile_128x64  south R270  x 117.936 to 151.536
    macros: gradient  fakeregfile_64x64   south R270  x 159.840 to 187.840
    macros: training  fakeram7_256x32     south R270  x 234.306 to 276.306
    macros: error     fakeregfile_32x46   south R270  x 292.518 to 309.318

Results
-------

Timing is mode ``func`` with ``constraints/func.sdc`` (5% OCV, 28 ps and 8 ps of uncertainty)
and placement parasitics, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Synthesis
     - 66,722
     - 9,046
     - (no core)
     - +133.3
     - -18.3
   * - Floorplan
     - 66,919
     - 9,755
     - 55.64%
     - +119.1
     - -17.4
   * - Placement
     - 64,981
     - 9,630
     - 55.04%
     - +33.4
     - -9.8

The worst setup endpoints are the imaginary gradient sums (``adapt.gradient_unit.total_im``)
at +33 ps. The floorplan stage adds 700 um2, most of it from the scan flops, which are 25%
larger than the plain ones. SLVT cells are 5.3% of all cells. Scan stitching made seven chains
of 1,396 flops on ``clk`` and one of 195 on ``pclk``.

The place-stage checks passed in both modes: no constraint matches nothing, no endpoint is left
untimed by both modes, the eight macros are fixed inside the core with every signal pin toward
the middle of the strip, ``check_placement`` is clean, and both supply grids are connected.

Open points
-----------

* The design has 67,946 cells after synthesis, 36% over the planned 50,000, and 9,046 um2 of
  cells against the plan's estimate of 7,000 um2.
* The placer reverted to its least congested snapshot and ended with a weighted congestion of
  1.026 (``GPL-0089``), with 0.84% of tiles overflowing in its estimate. Global routing has not
  been run.
* Hold is negative before the tree, as expected. It is repaired after clock tree synthesis,
  which this run did not reach.

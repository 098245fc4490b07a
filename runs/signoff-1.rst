First whole sign-off run
========================

``make signoff SIGNOFF_ARGS=--record`` ran on the routed upright floorplan (``upright-route-1``)
with eight threads. The command was run twice on this floorplan. The first database had lost
the router's patches in the ECO stage, and the second one, with the ECO writing before
extraction, is the one recorded in ``runs/signoff.csv``.

Verdict
-------

The second run ended ``SIGNOFF FAIL``: 24 checks passed, ``drc`` failed, and ``ir``, ``clocks``
and ``electrical`` failed on items that ``signoff/pending`` lists. The DRC item has been added
to ``signoff/pending`` since. A run of only ``drc``, ``ir``, ``clocks`` and ``electrical`` on
the same database then showed all four as ``OPEN`` (``SIGNOFF PARTIAL``, by design of
``--only``). A whole run with the new list has not been made.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (patches lost)
     - Second run
   * - routing
     - 26,809 M2 and 1,893 other minimum-area markers, 4,291 corner-spacing markers
     - pass, no marker
   * - lvs
     - 19 M2 shapes of the database missing from the GDS
     - pass
   * - drc
     - 15,352 V1 enclosure, 707 M3 and 100 M2 corner-spacing, 7 V1 spacing and 24 M6 width
       markers
     - 24 M6 width markers (``M6.W.2``)
   * - ir
     - VSS 2.02%
     - VDD 1.95%, VSS 2.02% (limit 2%)
   * - clocks
     - 16 clock pins at 73.7 ps at TT (limit 60 ps)
     - the same
   * - electrical
     - 7 scan ports with no port buffer
     - the same
   * - slack, corners, parasitics, sdc, constrained, exceptions
     - pass
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl, crossings, structure, size, power, grid,
       placement, macros, goals, lock, design
     - pass
     - pass

The first run's note gave the cause of its routing, LVS and most DRC markers::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func, SS
     - +51.7
     - +17.9
   * - func, TT
     - +290.4
     - +10.5
   * - func, FF
     - +416.1
     - +4.3
   * - shift, SS
     - +557.1
     - +6.5
   * - shift, FF
     - +723.9
     - +2.0

The worst setup path is inside the inverse transform's delay line, and the worst hold path
runs from ``scan_in[7]`` into the APB domain's first flop in shift mode at FF. Power on the
workload run is 88.1 mW at TT. The wire length is 305,039 um, and the block has 77,403 cells
(cell area 11,855 um2) in a core of 23,084 um2.

The project's own checks ran after the command in the first ``make signoff``: the scan flush
passed (seven chains of 1,905 or 1,906 flops on ``clk`` and one of 195 on ``pclk``), fanout
passed on the synthesized and final netlists, and spread and SLVT passed. The four-state
simulation failed, since each ``scan_out`` is X after reset. The floorplan check stopped on a
fault of its own (it read the routed wires with a call that the Python database interface does
not have). With that mended, it was run alone on the second database and passed. In the second
``make signoff`` the scan flush, fanout (both netlists), spread, SLVT and floorplan checks
passed, and the four-state simulation failed again on the scan outputs, now as a listed item.
The target then failed because the command had failed on ``drc``.

What is open
------------

- ``M6.W.2``: the upright macro grid joins its M5 straps to the 1.2 um M8 straps with via stacks
  whose M6 pads take the M8 strap's width, 1.2 um, against a maximum of 640 nm. A narrower
  stack means a new power grid and a new run from the floorplan.
- Clock slew: one leaf buffer drives 18 flops spread over 17 by 16 um.
- Port buffers on the scan ports, which scan stitching adds after placement.
- VSS drop 0.02 points over the limit, at a clock leaf buffer on the north edge.
- Hold at FF in shift mode has 2 ps of margin.
- The scan outputs are unknown after reset on the final netlist (four-state simulation).

Detailed route with the stack columns kept free
===============================================

This run took the layout from synthesis to GDS in the working build, at eight threads, with
three changes against run ``signoff-3``: a placement blockage over each column of supply via
stacks, stacks of two cuts across instead of four, and one V1 cut every 0.54 um between the M1
and M2 rails instead of pdngen's own dense arrays. The router had no iteration limit. The clock
tree was still the one of ``signoff-3`` (its clock slew fixes came after this run).

Cause of the markers and of the memory
--------------------------------------

In ``signoff-3`` the router stopped at its limit of 7 iterations with 14 markers, all M3
spacing or shorts between a pin via's M3 pad and the M3 pad of a supply stack. The pins lay
under the stack columns, which the placer treated as free sites. Each column now has a
placement blockage, 0.27 um wide (the stack's V2 via and one 54 nm site on each side, snapped to
the site grid), 64 columns in all, 5.0% of the core width::

    stack_keepout: 64 columns in 216 blockages, 17.280 um wide in all, 5.0% of the core's width

The blockages are split around the 70 taps that already stood in the columns. After routing,
the ECO stage takes them out and fills the columns with fill cells, which have no pins.

The router's log gave the cause of its memory. Its region query held 2.3 million V1 shapes and
1.9 million M1 shapes, against at most 104,000 on any other layer. The M1 shapes are the cells'
own. The V1 shapes were the 2.12 million cuts that pdngen laid between the M1 and M2 rails, one
about every 42 nm, in 1,084 arrays, and every worker loads those of its window. Guides (8.3 a
net) and worker windows were as in earlier runs.

Before and after
----------------

The earlier figures come from the route log of the run of commit ``bca8f10``, whose grid and
router settings were those of ``signoff-3``, and from the record of ``signoff-3``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier grid
     - This run
   * - V1 shapes in the router's region query
     - 2,327,923
     - 345,195
   * - Markers after iteration 0, 1, 2, 3
     - 22,169, 2,829, 2,233, 118
     - 19,014, 1,429, 724, 6
   * - End of routing
     - limit of 7 iterations, 14 markers (``signoff-3``)
     - 0 markers in iteration 4, by itself
   * - Iteration 0, elapsed and memory at its end
     - 12.1 min, 21.9 GB
     - 9.8 min, 15.9 GB
   * - Router peak memory
     - 24.7 GB
     - 18.2 GB
   * - Detailed route, elapsed
     - 38.5 min (``signoff-3``)
     - 23.2 min
   * - Supply stacks taken out after routing
     - 14
     - none (``flow/stack_fix.tcl`` is gone)

The route stage then ran the timing ECO in the same session (``flow/route_eco.tcl``), and its
second detailed route also ended with 0 markers. The whole stage, ECO included, peaked at
20.7 GB, under half of the machine's 47 GB.

Timing
------

Setup at SS was +25.4 ps after the tree, +4.6 ps at global route and +21.4 ps extracted after
routing; hold at FF +12.1, +15.0 and +5.9 ps (func constraints, 8 ps uncertainty). The ECO found
two SRAM inputs under its 3 ps target against the SRAM margin and added two hold buffers::

    eco: before: setup WNS 21.4 ps at slow, hold WNS 1.6 ps at fast, SRAM input hold 1.6 ps at fast
    eco: 4 cells added, resized or removed, on 6 nets
    eco: 0 routing markers after the ECO
    eco: after: setup WNS 21.4 ps at slow, hold WNS 5.2 ps at fast, SRAM input hold 5.2 ps at fast

The SRAM figures there are against 21 ps of hold uncertainty, so 5.2 ps is 18.2 ps beyond the
8 ps of the mode constraints.

The ECO report (``5_2_route_eco.rpt``) lists the cells whose master, place or nets changed: the
two new hold buffers, and the inverter and buffer whose loads they took. The six nets on them
were routed again among the kept wires, with 9 markers after the first pass and 0 after the
second::

    4 cells added, resized or removed, on 6 nets
      INVx1_ASAP7_75t_R _122489_
      BUFx2_ASAP7_75t_R hold9826
      BUFx2_ASAP7_75t_R hold9827
      BUFx3_ASAP7_75t_L place2183

The worst hold endpoints at FF against the flow constraints, from ``5_2_route_eco_paths.rpt``:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Before (ps)
     - After (ps)
   * - ``adapt.error_unit.training.gen_256x32.ram/wd_in[16]``
     - +1.6
     - +5.9 or more
   * - ``adapt.gradient_unit.update_write_data[55]``
     - +2.9
     - +5.9 or more
   * - ``adapt.gradient_unit.tap_previous[27]``
     - +3.0
     - +5.9 or more
   * - ``adapt.error_unit.training.gen_256x32.ram/wd_in[29]``
     - +5.2
     - +5.2

Setup stayed at +21.4 ps. The incremental route took 12.4 minutes, most of it the router's pin
access and its first pass over every worker window, though only the six nets were routed.

Sign-off of this run
--------------------

``signoff run`` on this layout (``--out build/signoff/exp``, not recorded) ended
``SIGNOFF FAIL``, with routing, drc, lvs and record failed and the other 25 checks passed.
Static IR drop passed on the thinner grid, 1.12% on VDD and 0.96% on VSS (1.12% and 1.16% in
``signoff-3``). The failures had one cause::

    FAIL  routing  note: no wire has a patch: extract_parasitics drops them, so write the database
                   and the DEF before it
    FAIL  drc      rule/V1.M2.EN.2: 16057 of 'enclosure of V1 by M2 on one side : 5nm'
                   rule/M3.S.6: 763, rule/M2.S.6: 95, rule/V1.S.3: 6, rule/M2.S.2: 1
    FAIL  lvs      gds/wires: 6 wires, vias or pins of the database are missing from the GDS

The timing ECO had extracted the wires in the routing session, before the route stage wrote its
database. Extraction reorders the wires that it reads and drops the router's patches: a DEF
written before and after ``extract_parasitics`` in one session held 126,489 and 171 ``RECT``
patches. The ECO now writes a copy of the database and extracts it in a session of its own
(``flow/extract.tcl``), with the same slacks (+21.4 ps setup, +5.2 ps hold against the flow
constraints). The record check failed on the wire length (313,420 um against 303,600 um
recorded), which the next recorded run renews.

What this run did not settle
----------------------------

The own clock-slew check, written after this run was started, found the clock paths of this tree
over the new 75 ps limit at SS (the macro clock buffers, the ports' first buffers and some branch
buffers). The tree changes that followed are in ``flow/post_cts.tcl`` and were judged in the
sign-off run, not here.

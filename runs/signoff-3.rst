Sign-off run from a clean checkout
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``2e0e715`` with an empty
``build/`` and eight threads, from synthesis to GDS and through the command and the project's own
checks. It carries the fixes that followed ``signoff-2``: the macro clock buffers are legalized
before the rail-end move, the func constraints no longer cut the paths to ``scan_out``, the error
transform's delay-line RAM faces east, and ``signoff/pending`` is empty. The figures are in
``runs/signoff.csv``.

Verdict
-------

The command ended ``SIGNOFF PASS``, with 28 checks passed and six not applicable (frozen,
antenna, rebuilt, levels, faults, and the record check, which writes the figures)::

    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
     - Note
   * - Placement
     - +75.1
     - -12.6
     - 11,191.1
     - before the tree
   * - Clock tree
     - +35.5
     - +13.5
     - 12,026.0
     - 204 clock buffers moved off rail ends
   * - Global route
     - +7.3
     - +8.9
     - 12,044.0
     - no overflow, 423,940 um
   * - Detailed route
     -
     -
     -
     - 14 markers at iteration 7, all M3 spacing or shorts to VSS stacks; 38.5 minutes, 24.5 GB
   * - ECO and final
     - +29.8
     - +4.3
     - 12,044.0
     - 14 supply stacks taken out, extracted parasitics

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func, SS
     - +29.8
     - +29.3
   * - func, TT
     - +288.4
     - +18.5
   * - func, FF
     - +416.4
     - +4.3
   * - shift, SS
     - +540.0
     - +21.4
   * - shift, TT
     - +656.3
     - +17.9
   * - shift, FF
     - +718.7
     - +4.3

The worst setup path runs inside the gradient unit, and the worst hold path at FF, in both
modes, from ``adapt.error_unit.ram_write_data[9]`` into the training RAM's write data. That
path ends on a macro whose timing view is typical only, so its figure is an estimate. The clock
slew at TT is at most 39.6 ps (limit 60 ps), the clock skew 48.8 ps and the port skew 25.8 ps
on ``clk`` (limit 47.05 ps). Static IR drop is 1.12% on VDD, at the forward delay RAM, and
1.16% on VSS, at the clock buffer ``clkbuf_6_62__f_clk_regs``. Power on the workload run is
88.25 mW at TT, 32.79 mW of it in the standard cells. The macros' 55.46 mW is an estimate. It is
what their typical-only Liberty views state (43.96 mW, mostly 1.345 pJ at every edge of each
clock pin in every cycle) plus the 1.5 mW per two-port macro and 1.0 mW for the training RAM of
the sign-off limits (11.5 mW), which sign-off adds to each instance. The static IR drop is
computed at this power. The block has 80,020 placed
cells (cell area 12,044 um2), 303,603 um of wire and 719,124 vias.

The DRC deck ran on 49 of the die's 245 windows. Two more draws of 49 windows each were run
beside it on the same GDS, with ``signoff run --only drc --seed 2`` and ``--seed 3``, and both
passed::

    PASS  drc          3 of 3 items passed, 876 s
    PASS  drc          3 of 3 items passed, 893 s

Own checks
----------

The project's own checks ran after the command in the same ``make signoff`` and all passed:

.. code-block:: text

    run_check: fde_scan_flush PASS
    expect_fail: fde_scan_flush: | scan flush: FAIL: chains [0, 1] do not shift their pattern through
    run_check: fde_four_state PASS
    check_fanout: 13378 clk registers, largest fanout 23 (output_stage.shift_replica.q\[26\]$_DFF_P_), limit 24
    check_fanout: 13337 clk registers, largest fanout 23 (output_stage.shift_replica.q\[26\]$_DFF_P_), limit 24
    check_spread: spread 15.13 ps, limit 90 ps
    check_slvt: SLVT share 5.5%, limit 35%
    check_floorplan: ok   outline 346.90 by 69.12 um, 5.02:1, long edges north and south
    run_check: fde_floorplan PASS
    signoff: own checks and signoff passed or are pending

The scan flush shifted a pattern through all eight chains of the final netlist (seven of 1,905
or 1,906 flops on ``clk`` and one of 195 on ``pclk``), through the gated scan outputs, and
failed as required on the damaged chain file. The four-state simulation of the final netlist
found no unknown control output after reset. Fanout was counted on the synthesized and the
final netlists.

What was not run or stays open
------------------------------

* The DRC deck has not covered every window, since each run draws a fifth of them.
* Hold at FF has 4.3 ps of margin on an estimate that rests on the training RAM's typical-only
  view.
* The flow has no timing repair on the routed database. None was needed in this run.
* Power and IR drop count the macros at 55.46 mW, their Liberty placeholder power plus the
  11.5 mW of the limits.

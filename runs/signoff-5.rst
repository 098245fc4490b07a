Sign-off run with the clock tree's upper nets on M5 to M7
========================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``eb2ef32`` with an empty
``build/`` and eight threads, from synthesis to GDS, the hand-off views, the command and the
project's own checks. It differs from ``signoff-4`` in one setting: the global router keeps the
clock tree's non-leaf nets on M5 to M7 (``flow/route_layers.tcl``), since on M2 to M4 two of
them had given 86 to 90 ps of clock slew at leaf-buffer inputs. The figures are in
``runs/signoff.csv``.

Verdict
-------

The command ended ``SIGNOFF PASS``, with 28 checks passed and six not applicable (frozen,
antenna, rebuilt, levels, faults, and the record check, which writes the figures)::

    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, run after it in the same ``make signoff``, all passed, and the
target ended ``signoff: own checks and signoff passed or are pending``.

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
     - +74.8
     - -12.6
     - 11,195.6
     - before the tree
   * - Clock tree
     - +45.4
     - +10.8
     - 11,998.4
     - port buffers, BUFx16f macro buffers, 5 clock drivers upsized in two rounds
   * - Global route
     - +16.8
     - +14.0
     - 12,018.8
     - no overflow; non-leaf clock nets on M5 to M7
   * - Detailed route
     -
     -
     -
     - 18,787, 1,403, 614, 4 and 0 markers in iterations 0 to 4; 21.3 minutes, 18.0 GB
   * - ECO and final
     - +50.9
     - +5.7
     - 12,018.8
     - no repair needed, extracted parasitics

The router reached zero markers by itself in its fifth iteration, and the route stage, ECO
included, peaked at 18.4 GB of the machine's 47 GB. The ECO found setup at +50.9 ps, hold at
+4.0 ps and the SRAM inputs at +4.0 ps against their 21 ps of hold uncertainty in the flow
constraints, all above its targets of 5, 3 and 3 ps, so it kept the routed database as it was.
Its repair path (buffers, incremental route, 0 markers) ran in ``route-keepout-1``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func, SS
     - +50.9
     - +20.4
   * - func, TT
     - +299.6
     - +15.4
   * - func, FF
     - +424.7
     - +5.7
   * - shift, SS
     - +579.8
     - +16.7
   * - shift, TT
     - +674.3
     - +13.2
   * - shift, FF
     - +728.7
     - +5.7

The worst setup path runs inside the gradient unit (``product_held_re[10]`` to ``total_re[22]``).
The worst hold path at FF, in both modes, runs from ``adapt.error_unit.error_im[4]`` into a scan
input of the error transform's twiddle multiplier. The clock slew at TT that sign-off reads at
the register clock pins is at most 50.3 ps (limit 60 ps), at the ``pclk`` register
``regs.apb.irq``; the clock skew is 62.0 ps and the port skew 14.3 ps on ``clk`` (limit
47.05 ps). Static IR drop is 1.12% on VDD, at the forward delay RAM, and 0.97% on VSS, at a hold
buffer. Power on the workload run is 88.30 mW at TT, of which 55.46 mW is the macros' estimate
(their Liberty power plus the 11.5 mW of the sign-off limits). The block has 79,593 placed cells
(cell area 12,019 um2), 310,546 um of wire and 718,117 vias.

The DRC deck ran on 49 of the die's 245 windows. Five more draws of 49 windows each were run
beside it on the same GDS, with ``signoff run --only drc --seed N`` for seeds 2 to 6, each with
its own ``--out``, and all five passed::

    PASS  drc          3 of 3 items passed, 521 s     (seed 2)
    PASS  drc          3 of 3 items passed, 527 s     (seed 3)
    PASS  drc          3 of 3 items passed, 572 s     (seed 4)
    PASS  drc          3 of 3 items passed, 547 s     (seed 5)
    PASS  drc          3 of 3 items passed, 553 s     (seed 6)

The draws overlap, so some windows may still be undrawn.

Own checks
----------

.. code-block:: text

    run_check: fde_scan_flush PASS
    expect_fail: fde_scan_flush: PASS: the check failed on its bad input, as it should
    run_check: fde_four_state PASS
    check_fanout: 13378 clk registers, largest fanout 23 (output_stage.shift_replica.q\[26\]$_DFF_P_), limit 24
    check_fanout: 13337 clk registers, largest fanout 23 (output_stage.shift_replica.q\[26\]$_DFF_P_), limit 24
    check_spread: spread 21.51 ps, limit 90 ps
    check_slvt: SLVT share 5.5%, limit 35%
    run_check: fde_floorplan PASS
    check_clock_slew: SS func: ok, worst 69.1 ps at clkbuf_leaf_22_adapt.gradient_clock/A against 75 ps
    check_clock_slew: TT func: ok, worst 64.1 ps at clkbuf_leaf_22_adapt.gradient_clock/A against 75 ps
    check_clock_slew: FF func: ok, worst 64.3 ps at clkbuf_leaf_22_adapt.gradient_clock/A against 75 ps
    check_clock_slew: PASS in all 6 corners and modes
    expect_fail: fde_clock_slew: PASS: the check failed on its bad input, as it should
    check_sram_hold: FF func: ok, worst 17.0 ps at adapt.error_unit.training.gen_256x32.ram/wd_in[22]
    check_sram_hold: FF shift: ok, worst 17.0 ps at adapt.error_unit.training.gen_256x32.ram/wd_in[22]
    expect_fail: fde_sram_hold: PASS: the check failed on its bad input, as it should
    check_views: PASS: the LEF, netlist, GDS, SS and FF models and the four constraint files agree
    expect_fail: fde_views: PASS: the check failed on its bad input, as it should
    signoff: own checks and signoff passed or are pending

The clock-path slew check read 17,281 pins of the ``clk`` tree and 262 of ``pclk`` at each
corner, in both modes. The worst pin is still a leaf-buffer input of the gradient unit's gated
tree, now at 69.1 ps at SS against 89.8 ps in ``signoff-4``, and ``pclk`` peaks at 61.1 ps at
the register ``regs.apb.irq``. The SRAM inputs keep 17.0 ps of hold slack beyond the 8 ps
uncertainty at FF, against the 13 ps that the specification asks. The scan flush shifted a
pattern through all eight chains of the final netlist (seven of 1,905 or 1,906 flops on ``clk``
and one of 195 on ``pclk``), and the four-state simulation of the final netlist found no unknown
control output after reset. The views check read back the LEF, netlist, GDS, both timing models
and the four hand-off constraint files that ``make views`` wrote from this layout.

What was not run or stays open
------------------------------

* The DRC deck has not been shown to cover every window: six draws of a fifth each passed, and
  draws overlap.
* Hold at FF has 5.7 ps of margin. The ECO repairs to 3 ps, so a path that extracts a little
  differently at sign-off could come close to zero.
* The ECO's repair was not needed here. It was exercised on the layout of ``route-keepout-1``.
* The clock skew rose from 48.8 ps (``signoff-3``) to 62.0 ps with the upsized clock drivers
  and port buffers, and the clock slew at TT from 39.6 to 50.3 ps.
* Power and IR drop count the macros at 55.46 mW, their Liberty placeholder power plus the
  11.5 mW of the limits, and every figure that involves the SRAMs rests on typical-only views.

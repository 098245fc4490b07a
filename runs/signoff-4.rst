Sign-off run with the stack columns, the routing-session ECO and the clock-path slew limit
==========================================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``ab9ef40`` with an empty
``build/`` and eight threads, from synthesis to GDS, the hand-off views, the command and the
project's own checks. Against ``signoff-3`` it carries the placement blockages over the supply
stack columns, two-cut stacks and thinned rail cuts, a detailed router with no iteration limit,
the timing ECO in the routing session, the 75 ps clock-path slew limit with the tree changes
that meet it, the 13 ps SRAM hold margin in the flow constraints, and the new own checks. The
figures are in ``runs/signoff.csv``.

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
     - +9.1
     - +14.0
     - 12,033.6
     - no overflow
   * - Detailed route
     -
     -
     -
     - 18,806, 1,411, 595, 9 and 0 markers in iterations 0 to 4; 21.4 minutes, 18.2 GB
   * - ECO and final
     - +44.2
     - +4.3
     - 12,033.6
     - no repair needed, extracted parasitics

The router reached zero markers by itself in its fifth iteration, and the route stage, ECO
included, peaked at 18.7 GB (the machine has 47 GB). The ECO found setup at +44.2 ps, hold at
+4.3 ps and the SRAM inputs at +6.3 ps against their 21 ps of hold uncertainty in the flow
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
     - +44.2
     - +24.4
   * - func, TT
     - +295.9
     - +16.9
   * - func, FF
     - +417.7
     - +4.3
   * - shift, SS
     - +577.2
     - +15.0
   * - shift, TT
     - +672.0
     - +11.4
   * - shift, FF
     - +725.3
     - +4.3

The worst setup path runs inside the gradient unit (``product_held_re[10]`` to ``total_re[22]``).
The worst hold path at FF, in both modes, is a register-to-register path inside the gradient unit
(``tap_new[15]`` to ``tap_previous[15]``), no longer a path into an SRAM. The clock slew at TT
that sign-off reads at the register clock pins is at most 38.1 ps (limit 60 ps), the clock skew
71.5 ps and the port skew 17.1 ps on ``clk`` (limit 47.05 ps). Static IR drop is 1.12% on VDD,
at the forward delay RAM, and 0.97% on VSS, at a hold buffer. Power on the workload run is
88.33 mW at TT, of which 55.46 mW is the macros' estimate (their Liberty power plus the 11.5 mW of
the sign-off limits). The block has 79,795 placed cells (cell area 12,034 um2), 310,668 um of
wire and 718,101 vias.

The DRC deck ran on 49 of the die's 245 windows. Two more draws of 49 windows each were run
beside it on the same GDS, with ``signoff run --only drc --seed 2`` and ``--seed 3``, and both
passed.

Own checks
----------

The project's own checks ran after the command in the same ``make signoff``. All passed except
the clock-path slew check, so ``make signoff`` ended ``signoff: FAIL``:

.. code-block:: text

    run_check: fde_scan_flush PASS
    expect_fail: fde_scan_flush: PASS: the check failed on its bad input, as it should
    run_check: fde_four_state PASS
    check_fanout: 13378 clk registers, largest fanout 23 (output_stage.shift_replica.q\[26\]$_DFF_P_), limit 24
    check_fanout: 13337 clk registers, largest fanout 23 (output_stage.shift_replica.q\[26\]$_DFF_P_), limit 24
    check_spread: spread 28.49 ps, limit 90 ps
    check_slvt: SLVT share 5.5%, limit 35%
    run_check: fde_floorplan PASS
    check_clock_slew: SS func: FAIL: 11 clock pins over the limit, worst 89.8 ps at clkbuf_leaf_26_adapt.gradient_clock/A against 75 ps
    check_clock_slew: TT func: FAIL: 11 clock pins over the limit, worst 86.9 ps at clkbuf_leaf_26_adapt.gradient_clock/A against 75 ps
    check_clock_slew: FF func: FAIL: 11 clock pins over the limit, worst 89.4 ps at clkbuf_leaf_26_adapt.gradient_clock/A against 75 ps
    run_check: fde_clock_slew FAIL (exit 1)
    expect_fail: fde_clock_slew: PASS: the check failed on its bad input, as it should
    check_sram_hold: FF func: ok, worst 19.3 ps at adapt.error_unit.training.gen_256x32.ram/wd_in[21]
    check_sram_hold: FF shift: ok, worst 19.3 ps at adapt.error_unit.training.gen_256x32.ram/wd_in[21]
    expect_fail: fde_sram_hold: PASS: the check failed on its bad input, as it should
    check_views: PASS: the LEF, netlist, GDS, SS and FF models and the four constraint files agree
    expect_fail: fde_views: PASS: the check failed on its bad input, as it should
    signoff: FAIL

Shift mode gives the same clock slews as func. The 11 pins over 75 ps are leaf-buffer inputs
on two nets of the gated trees. ``clknet_4_13__leaf_adapt.gradient_clock`` runs from a BUFx12 to
twelve leaf buffers 25 to 45 um away, and
``clknet_4_7__leaf_adapt.error_clock`` from a BUFx24 to eleven leaf buffers beside it and two
others 70 and 80 um away. Eight of the ten worst pins are on the first net and the two far
leaf buffers on the second. The slew is nearly the same at FF as at SS, so the wires'
resistance sets it, not the drivers, and upsizing cannot mend it. The flow's placement estimate
had put these pins at 57 to 68 ps, because it times clock wires as M5 while the router laid
these nets on M2 to M5, mostly M3 and M4. Every other pin of both trees, register and SRAM
clock pins included, is under 75 ps; ``pclk`` peaks at 58.3 ps at SS.

The scan flush shifted a pattern through all eight chains of the final netlist (seven of 1,905
or 1,906 flops on ``clk`` and one of 195 on ``pclk``). The four-state simulation of the final
netlist found no unknown control output after reset.

What was not run or stays open
------------------------------

* The clock-path slew limit of 75 ps is missed at 11 leaf-buffer inputs, by up to 14.8 ps.
* The DRC deck has not covered every window, since each run draws a fifth of them. Three draws
  of 49 windows (seeds 1 to 3) passed.
* Hold at FF has 4.3 ps of margin on register paths. The ECO repairs to 3 ps, so a path that
  extracts a little differently at sign-off could come close to zero.
* The ECO's repair was not needed here. It was exercised on the layout of ``route-keepout-1``.
* The clock skew rose from 48.8 to 71.5 ps with the upsized clock drivers and port buffers.
* Power and IR drop count the macros at 55.46 mW, their Liberty placeholder power plus the
  11.5 mW of the limits, and every figure that involves the SRAMs rests on typical-only views.

Sign-off run at the busiest traffic
===================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``36d0400`` with an empty
``build/`` and eight threads, from synthesis to GDS, the hand-off views, the command and the
project's own checks. It differs from ``signoff-5`` in what it is measured against, not in the
flow: the workload run is now the busiest sustained traffic and power is taken over its
sustained part, the hand-off SDCs count the port budgets from the reference register's late and
early arrivals, a check holds their port slacks to sign-off's, and the views name release 1.1.
It wrote ``runs/signoff.csv``.

Verdict
-------

The command ended ``SIGNOFF PASS``, with 28 checks passed and six not applicable (frozen,
antenna, rebuilt, levels, faults, and the record check, which writes the figures)::

    PASS  power        4 of 4 items passed, 616 s
    PASS  ir           2 of 2 items passed, 656 s
    PASS  mutants      2 of 2 items passed, 656 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, run after it in the same ``make signoff``, all passed, and the target
ended ``signoff: own checks and signoff passed or are pending``.

The flow gave the layout of ``signoff-5`` and release 1.0: the final database and the final
netlist have the same SHA-256 as those that run ``traffic-1`` built from commit ``bf72343``, and
the router again went through 18,787, 1,403, 614, 4 and 0 markers in iterations 0 to 4. Every
timing, clock, area and wire figure is that of ``signoff-5``. The recorded figures that changed
are those of the workload:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-6``
   * - ``power_mw``
     - 88.2966
     - 121.543
   * - ``bench_stream_end_ns``
     - 23706
     - 24429
   * - ``bench_busy_start_ns``, ``bench_busy_end_ns``
     - (not printed)
     - 16325, 23791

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

Power at TT over the workload's sustained part (7,466 ns) is 121.54 mW: 65.93 mW in the cells
(15.18 mW in the clock tree, 29.20 mW in registers, 21.55 mW in logic) and 55.62 mW in the macros.
The static drop is 1.27% on VDD (8.90 mV at ``hold7011``, (125.63, 7.29) um) and 1.12% on VSS
(7.83 mV at ``hold3235``, (191.51, 12.42) um), the figures of run ``traffic-1``. Clock slew at the
register clock pins at TT is at most 50.3 ps, clock skew 62.0 ps, port skew 14.3 ps on ``clk``.
The bench and gate-level runs passed with the new workload on the RTL, the synthesized netlist and
the final netlist (``bench`` 16 of 16, ``gatesim`` 24 of 24), and ``mutants`` and ``coverage``
passed.

Worst paths, from the command's timing reports, printed by ``scripts/path_summary.py``::

    timing/func/SS/setup.rpt: 15 paths, worst slack 50.9 ps (clk)
      start adapt.gradient_unit.product_held_re[10]$_DFF_P_
      end   adapt.gradient_unit.total_re[22]$_DFF_P_
      clock at the start point 358.0 ps, at the end point 1233.6 ps (times from the launching edge)
      data path 805.0 ps in 21 stages, largest:
         100.7 ps  adapt.gradient_unit.product_held_re[10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          73.8 ps  _077065_/Y (OR4x1_ASAP7_75t_SL)
          68.1 ps  place1586/Y (BUFx2_ASAP7_75t_L)
    timing/func/FF/hold.rpt: 10 paths, worst slack 5.7 ps (clk)
      start adapt.error_unit.error_im[4]$_SDFF_PN0_
      end   adapt.error_transform.sdf[2].w64.twiddle_multiplier.tree[0].booth[0].digit_row[4].source[12]$_DFF_P_
      clock at the start point 161.0 ps, at the end point 185.8 ps (times from the launching edge)
      data path 40.4 ps in 2 stages, largest:
          40.1 ps  adapt.error_unit.error_im[4]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
           0.3 ps  adapt.error_transform.sdf[2]...source[12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)

The setup path's capture clock arrives 65.4 ps before its launch clock, and the hold path's
25 ps after, against it. The hold path in mode shift is the same.

Own checks
----------

.. code-block:: text

    run_check: fde_scan_flush PASS
    expect_fail: fde_scan_flush: PASS: the check failed on its bad input, as it should
    run_check: fde_four_state PASS
    check_fanout: 13378 clk registers, largest fanout 23 (output_stage.shift_replica.q\[26\]$_DFF_P_), limit 24, scan-in pins not counted
    check_fanout: 13337 clk registers, largest fanout 23 (output_stage.shift_replica.q\[26\]$_DFF_P_), limit 24, scan-in pins not counted
    check_spread: spread 21.51 ps, limit 90 ps
    check_slvt: SLVT share 5.5%, limit 35%
    run_check: fde_floorplan PASS
    check_clock_slew: SS func: ok, worst 69.1 ps at clkbuf_leaf_22_adapt.gradient_clock/A against 75 ps
    check_clock_slew: TT func: ok, worst 64.1 ps at clkbuf_leaf_22_adapt.gradient_clock/A against 75 ps
    check_clock_slew: FF func: ok, worst 64.3 ps at clkbuf_leaf_22_adapt.gradient_clock/A against 75 ps
    expect_fail: fde_clock_slew: PASS: the check failed on its bad input, as it should
    check_sram_hold: FF func: ok, worst 17.0 ps at adapt.error_unit.training.gen_256x32.ram/wd_in[22]
    check_sram_hold: FF shift: ok, worst 17.0 ps at adapt.error_unit.training.gen_256x32.ram/wd_in[22]
    expect_fail: fde_sram_hold: PASS: the check failed on its bad input, as it should
    check_views: PASS: the LEF, netlist, GDS, SS and FF models and the four constraint files agree
    expect_fail: fde_views: PASS: the check failed on its bad input, as it should
    port_slack: PASS: no port slack of the views exceeds sign-off's by more than 0.5 ps, at SS and FF in both modes
    expect_fail: fde_port_slack: PASS: the check failed on its bad input, as it should
    signoff: own checks and signoff passed or are pending

The port slack check ran for the first time in a whole run, and once on a copy of the SS func
constraints with 20 ps taken off every ``-max`` input delay, where it failed as it must. The views
check read the release name 1.1 in the views.

Not run or unchecked
--------------------

* The DRC deck drew 49 of the die's 245 windows (seed 1). The layout is release 1.0's, on whose
  GDS thirty draws covered 232 windows.
* The drop is static; the macros' power and the SRAM timing rest on typical-only views.

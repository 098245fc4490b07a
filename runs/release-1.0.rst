Release 1.0
===========

The release run ``release-1.0`` was one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of
commit ``e299f58`` with an empty ``build/`` and eight threads. It took 77 minutes from synthesis
to GDS, the hand-off views, the command and the project's own checks, and peaked at 18.4 GB in
the route stage. ``--release`` holds the release bars, with nothing allowed open, and the record
check held the run's figures to the committed ``runs/signoff.csv``, which run ``signoff-5``
wrote. No ``--record`` was given, so that file is unchanged.

Commit ``e299f58`` differs from ``eb2ef32``, the commit of ``signoff-5``, in documents, run
records and the CI target only. The run repeated ``signoff-5``: the final database, the netlist,
the synthesized netlist and every hand-off view other than the GDS have the same SHA-256 as in
that run, and of the command's 110 figures only the RTL simulation's time differs. The GDS
differs in its file bytes. Its drawing is the same: ``scripts/layout_picture.py`` drew a picture
from it that is byte for byte ``doc/layout.png``.

Verdict
-------

The command's last lines::

    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_stream_start_ns=15842 bench_stream_end_ns=23706 bench_cycles_per_sample=2 bench_latency_cycles=166 bench_update_blocks=4 bench_residual_before=3.1064e+08 bench_residual_after=1.2229e+06 synth_cells=72655 die_area_um2=23977 core_area_um2=23084 cell_area_um2=12019 wire_length_um=3.1055e+05 power_mw=88.297 period_ns=0.941 setup_slack_ns=0.050924 hold_slack_ns=0.005674 timed_endpoints=55256 exceptions=17 excepted_endpoints=580 max_delays_ns=0.941 latency_spread_cycles=0
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict ``PASS`` with ``release`` true and an empty ``not_run`` list.
``signoff/pending`` was empty. The record check compared all 23 recorded figures with
``runs/signoff.csv`` and found each within its tolerance; none was missing and none unmeasured.
The five checks not applicable say why: the configuration freezes nothing, the kit has no
antenna rules, no rebuilt view and no hardened block with a GDS is listed, and no fault run.

Flow
----

The stages gave the figures of ``signoff-5`` (``runs/signoff-5.rst``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Minutes
     - Note
   * - Synthesis
     -
     -
     - 2.6
     - 72,655 cells
   * - Placement
     - +74.8
     - -12.6
     - 4.1
     - before the tree
   * - Clock tree
     - +45.4
     - +10.8
     - 2.4
     -
   * - Global route
     - +16.8
     - +14.0
     - 4.7
     - no overflow
   * - Detailed route and ECO
     - +50.9
     - +4.0
     - 24.5
     - 18,787, 1,403, 614, 4 and 0 markers in iterations 0 to 4; the ECO found nothing to
       repair (its limits are 5 ps of setup and 3 ps of hold and SRAM input hold)
   * - Fill, GDS and final report, extracted
     - +50.9
     - +5.7
     - 2.5
     - 79,593 cells, cell area 12,018.8 um2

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

Clock slew at the register clock pins at TT is at most 50.3 ps (limit 60 ps), clock skew 62.0 ps,
port skew 14.3 ps on ``clk`` (limit 47.05 ps). Static IR drop on the workload's activity is 1.12%
on VDD, at the forward delay RAM, and 0.97% on VSS, at a hold buffer. Power on the workload at
TT is 88.30 mW, of which 55.46 mW is the macros' estimate. The block has 79,593 placed cells,
310,546 um of wire and 718,117 vias on a die of 346.896 x 69.120 um.

The run did not keep its timing reports. The same layout, built again from commit ``bf72343`` for
run ``traffic-1`` (same flow inputs), gave these worst paths in a sign-off run of the timing group
alone, printed by ``scripts/path_summary.py``::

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

The worst setup path runs through the gradient unit's accumulator, with its capture clock 65 ps
earlier than its launch clock. The worst hold path is a scan-chain hop straight from one flop's
output to the next one's scan input, with 24.8 ps of skew against it.

DRC draws
---------

The deck ran on 49 of the die's 245 windows inside the release run (seed 1). Beside it, on the
release GDS, ``signoff run signoff/fde.toml --only drc --seed N --out build/signoff/drc-seedN``
ran for seeds 2 to 6, side by side, each with its own folder, and then, with ``-j 3`` four at a
time, for seeds 7 to 30. Each ended ``SIGNOFF PARTIAL``, as an ``--only`` run does, with the drc
check passed::

    PASS  drc          3 of 3 items passed, 524 s     (seed 1, in the release run)
    PASS  drc          3 of 3 items passed, 470 s     (seed 2)
    PASS  drc          3 of 3 items passed, 473 s     (seed 3)
    PASS  drc          3 of 3 items passed, 483 s     (seed 4)
    PASS  drc          3 of 3 items passed, 475 s     (seed 5)
    PASS  drc          3 of 3 items passed, 478 s     (seed 6)
    PASS  drc          3 of 3 items passed, 383 to 438 s   (each of seeds 7 to 30)

Every draw found 0 judged markers. Between 18,676 and 20,294 markers in rules that stock blocks
also break are not judged, as the command notes.

``scripts/drc_windows.py`` placed each draw's window clips (``drc/windowN.gds`` in each folder)
on the die's grid of 35 by 7 windows, from the edges of the clip's via shapes, and counted the
windows that the 30 draws covered::

    drc_windows: die 346.896 x 69.12 um, 35 x 7 = 245 windows of 9.911 x 9.874 um
    drc_windows: fde: 49 windows, 49 not drawn before, 49 so far
    drc_windows: drc-seed6: 49 windows, 12 not drawn before, 172 so far
    drc_windows: drc-seed17: 49 windows, 2 not drawn before, 225 so far
    drc_windows: drc-seed26: 49 windows, 1 not drawn before, 232 so far
    drc_windows: drc-seed30: 49 windows, 0 not drawn before, 232 so far
    drc_windows: ####.####.#####.##################.
    drc_windows: ####.##########.###################
    drc_windows: ####.##########.###################
    drc_windows: ###########################.#######
    drc_windows: #############.#####################
    drc_windows: ##################.########.#######
    drc_windows: ###########################.#######
    drc_windows: 232 of 245 windows drawn; undrawn (column, row): (4, 4), (4, 5), (4, 6), (9, 6), (13, 2), (15, 4), (15, 5), (15, 6), (18, 1), (27, 0), (27, 1), (27, 3), (34, 6)

The map has the north edge at the top. Seeds 1 to 6 covered 172 windows, and the last four draws
(seeds 27 to 30) added none. Thirteen windows of the release GDS were never drawn, so the deck has
not run on them. Twelve of them lie mostly over SRAM macros, which the GDS holds as empty cells: the
input ring (column 4), the taps (column 15), the training RAM (column 27), the forward delay RAM,
the spectra RAM and the gradients RAM. Their routing, the M5 grid over the macros and the pin
connections inside them are unchecked, except where a neighbour's clip reaches in. The thirteenth is
the north-east corner window (34, 6). The script fails on a folder without clips and on a clip that
matches no window; both were run once by hand, with an empty folder and with a clip whose only via
box was at (3.3, 3.3) to (4.4, 4.4) um.

Own checks
----------

Run after the command in the same ``make signoff``; all passed, and the target ended
``signoff: own checks and signoff passed or are pending``:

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
    check_clock_slew: PASS in all 6 corners and modes
    expect_fail: fde_clock_slew: PASS: the check failed on its bad input, as it should
    check_sram_hold: FF func: ok, worst 17.0 ps at adapt.error_unit.training.gen_256x32.ram/wd_in[22]
    check_sram_hold: FF shift: ok, worst 17.0 ps at adapt.error_unit.training.gen_256x32.ram/wd_in[22]
    expect_fail: fde_sram_hold: PASS: the check failed on its bad input, as it should
    check_views: PASS: the LEF, netlist, GDS, SS and FF models and the four constraint files agree
    expect_fail: fde_views: PASS: the check failed on its bad input, as it should
    signoff: own checks and signoff passed or are pending

The scan flush shifted a pattern through all eight chains of the final netlist (1,906, 1,905,
1,905, 1,906, 1,905, 1,905 and 1,905 flops on ``clk``, 195 on ``pclk``). The shift-mode rows of
the clock-slew check read the same as the func rows. The views check read the views back in
fresh OpenROAD sessions with the kit's libraries only: the LEF's 163 signal pins against the
netlist's 163 ports, each on its floorplan edge; both models with all 163 ports, directions and
related clocks; each of the four constraint files with all 163 ports constrained; and the
release name 1.0 in the LEF, netlist and constraints.

Hand-off views
--------------

``make views`` wrote these into ``build/views`` (``make signoff`` builds them too). SHA-256 of
each file as written in this run:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Bytes
     - SHA-256, first 16 digits
   * - ``fde.gds``
     - Layout, macros as references without layout
     - 94,993,494
     - ``bb40fe8ff3af1214``
   * - ``fde.lef``
     - Abstract, release 1.0 in its header
     - 27,493
     - ``4e1c8baed4866457``
   * - ``fde.v``
     - Sign-off netlist, release 1.0 in its header
     - 14,464,960
     - ``6033fb5c25d73f52``
   * - ``fde.spef``
     - Extracted parasitics of the final layout
     - 101,134,279
     - ``ccc79bcee2e8dfcc``
   * - ``fde_ss.lib``
     - Timing model at SS, library ``fde_1_0_ss``
     - 121,771
     - ``c1277fa03d24920e``
   * - ``fde_ff.lib``
     - Timing model at FF, library ``fde_1_0_ff``
     - 121,413
     - ``aef289793ddf6e6e``
   * - ``fde_func.sdc``
     - Mode func at SS, port budgets as figures
     - 4,297
     - ``eb4eaec594ddcbe7``
   * - ``fde_shift.sdc``
     - Mode shift at SS
     - 3,399
     - ``cc7ad59378ac08f5``
   * - ``fde_func_ff.sdc``
     - Mode func at FF
     - 4,287
     - ``145c592777158f5c``
   * - ``fde_shift_ff.sdc``
     - Mode shift at FF
     - 3,390
     - ``22e97af7d92ce453``
   * - ``fde_scan_chains.txt``
     - Scan chains, flops in shift order
     - 819,919
     - ``50deed1cb6e49699``

The GDS is the only view whose hash differs from ``signoff-5``'s.

What was not run or stays open
------------------------------

* DRC: 30 draws passed on the release GDS and covered 232 of its 245 windows. The 13 windows
  that were never drawn, 12 of them mostly over SRAM macros, have not been checked by the deck.
* Hold at FF has 5.7 ps of margin. The ECO repairs to 3 ps.
* The clock skew is 62.0 ps.
* Figures that involve the SRAMs rest on their typical-only views. The macros' power is an
  estimate: their Liberty power plus the 11.5 mW of the sign-off limits.
* The static drop is sign-off's, on the activity of the testbench's workload run, and holds for
  that activity; it scales with current. The flow's stock final report, which is not a sign-off
  figure, analyzes the grid at SS with OpenSTA's default activity (325 mW in all, against 88.30 mW
  on the workload at TT) and reads 13.69% on VDD and 23.29% on VSS there. A separate OpenROAD
  session on the same database, at SS with that activity (315 mW), put the worst VDD node on M1 at
  (144.3, 5.67) um, in a cluster of XNOR2, MAJ and XOR cells (adder logic) among registers of the
  gradient unit. With that activity, the two 8 by 4.32 um bins there draw 1.5 and 2.0 mW, against
  a mean of 0.39 mW over all bins, and along its row the drop stays under 10 mV outside x 128 to
  168 um.
* The hand-off SDCs give 10 to 22 ps more port slack than sign-off's reference-pin budgets,
  since sign-off also derates the reference register's arrival.
* OpenSTA's shift mode leaves the registers behind the two clock gates untimed; sign-off times
  them, and ``check_sram_hold`` frees ``test_mode`` in shift for that reason.
* The five mutants listed under Surviving mutants in the Verification document survive again.
* The flow's ``make lvs`` was not run; LVS is the command's ``lvs`` check, which passed.

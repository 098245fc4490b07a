Release 1.1
===========

The release run ``release-1.1`` was one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of commit ``6d333e7`` with an empty ``build/`` and eight threads. It took 93 minutes from
synthesis to GDS, the hand-off views, the command and the project's own checks, with five DRC
draws and the drop map running beside it, and peaked at 18.5 GB in the route stage.
``--release`` holds the release bars, with nothing allowed open, and the record check held the
run's figures to the committed ``runs/signoff.csv``, which run ``signoff-6`` wrote. No
``--record`` was given, so that file is unchanged.

Release 1.1 keeps the RTL, the flow and the layout of release 1.0. Its workload run is the busiest
sustained traffic that the interface allows, power and static drop are taken over its sustained
part, and the hand-off constraints count the port budgets as sign-off does. Commit ``6d333e7``
differs from ``36d0400``, the commit of ``signoff-6``, in documents, run records, the committed
``runs/signoff.csv`` and two report scripts (``scripts/ir_map.py``, ``scripts/path_summary.py``)
that ``make signoff`` does not call. The run repeated ``signoff-6``: the final database and netlist have
the same SHA-256 as in that run and in run ``traffic-1``, every recorded figure is the same, and
of the hand-off views only the GDS and the SPEF (its date line) differ from ``signoff-6``'s. ``scripts/layout_picture.py`` drew a picture from the run's GDS that is byte for
byte ``doc/layout.png``.

Verdict
-------

The command's last lines::

    PASS  power        4 of 4 items passed, 995 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1056 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    figures: bench_stream_start_ns=15842 bench_stream_end_ns=24429 bench_cycles_per_sample=2 bench_busy_start_ns=16325 bench_busy_end_ns=23791 bench_latency_cycles=166 bench_update_blocks=4 bench_residual_before=3.1064e+08 bench_residual_after=1.2229e+06 synth_cells=72655 die_area_um2=23977 core_area_um2=23084 cell_area_um2=12019 wire_length_um=3.1055e+05 power_mw=121.54 period_ns=0.941 setup_slack_ns=0.050924 hold_slack_ns=0.005674 timed_endpoints=55256 exceptions=17 excepted_endpoints=580 max_delays_ns=0.941 latency_spread_cycles=0
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict ``PASS`` with ``release`` true and an empty ``not_run`` list.
``signoff/pending`` was empty. The record check compared all 23 recorded figures with
``runs/signoff.csv`` and found each within its tolerance; none was missing and none unmeasured.
The bench, ``gatesim`` (24 items), coverage and mutants passed with the busiest-traffic workload.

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

The setup path runs through the gradient unit's accumulator, and its capture clock arrives
65.4 ps before its launch clock. The hold path, the same in mode shift, is a scan-chain hop from
one flop's output straight to the next one's scan input, with 24.8 ps of skew against it.

Clock slew at the register clock pins at TT is at most 50.3 ps (limit 60 ps), clock skew 62.0 ps,
port skew 14.3 ps on ``clk`` (limit 47.05 ps). The block has 79,593 placed cells, 310,546 um of
wire and 718,117 vias on a die of 346.896 x 69.120 um.

Power and static drop
---------------------

Power and drop at TT, from the command's power and IR checks, against release 1.0. Release 1.0
took them over the whole earlier workload, release 1.1 over the sustained part of the busiest
traffic (``busy_start_ns`` to ``busy_end_ns``, 7,466 ns). The layout is the same, so run
``traffic-1`` gave both on one layout; the release 1.0 column is also that of run
``release-1.0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, earlier workload
     - Release 1.1, busiest traffic
   * - Power
     - 88.30 mW
     - 121.54 mW
   * - Standard cells
     - 32.84 mW
     - 65.93 mW
   * - of which the clock tree
     - 10.21 mW
     - 15.18 mW
   * - Macros (Liberty and the limits' 11.5 mW)
     - 55.46 mW
     - 55.62 mW
   * - Static drop, VDD
     - 1.12% (7.84 mV)
     - 1.27% (8.90 mV at ``hold7011``, (125.63, 7.29) um)
   * - Static drop, VSS
     - 0.97% (6.82 mV)
     - 1.12% (7.83 mV at ``hold3235``, (191.51, 12.42) um)

Both worst nodes are rail ends that a macro's keep-out leaves fed from one side, 7.8 um from the
last strap of their net; ``runs/traffic-1.rst`` explains them, the flow's stock report and the
strap pitch. ``doc/ir_drop.png`` is the drop map of run ``traffic-1``. ``make ir-picture`` in the release
clone, from this run's power check, drew it again byte for byte, with the same worst nodes.

Hand-off port slack
-------------------

The worst port of each group, with sign-off's slack, the slack from release 1.0's hand-off
constraints on the same layout (the earlier ``flow/views.tcl``, in a session of its own), and
the slack from this run's constraints, as ``scripts/port_slack.py`` gave them:

.. list-table:: Worst port slack of each group (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Sign-off
     - Views 1.0
     - Views 1.1
     - Hold at FF
     - Sign-off
     - Views 1.0
     - Views 1.1
   * - ``in_*``
     - ``in_train`` (func)
     - 308.9
     - 331.1
     - 308.8
     - ``in_q[11]`` (func)
     - 19.2
     - 31.3
     - 19.2
   * - ``out_*``
     - ``out_i[0]`` (func)
     - 376.3
     - 354.1
     - 376.3
     - ``out_i[15]`` (func)
     - 47.5
     - 35.5
     - 47.5
   * - APB inputs
     - ``apb_addr[4]`` (func)
     - 4121.2
     - 4132.1
     - 4121.2
     - ``apb_wdata[24]`` (func)
     - 20.8
     - 26.8
     - 20.7
   * - APB outputs
     - ``apb_rdata[16]`` (func)
     - 4717.0
     - 4706.1
     - 4716.9
     - ``apb_rdata[18]`` (func)
     - 69.6
     - 63.6
     - 69.6
   * - Scan in
     - ``scan_in[2]`` (shift)
     - 4740.6
     - 4767.8
     - 4740.5
     - ``scan_in[7]`` (shift)
     - 8.6
     - 14.6
     - 8.5
   * - Scan out
     - ``scan_out[7]`` (shift)
     - 4717.7
     - 4706.8
     - 4717.6
     - ``scan_out[3]`` (shift)
     - 74.3
     - 64.3
     - 74.3

The 1.0 constraints gave the inputs 6 to 27 ps more slack than sign-off, and the outputs as much
less, since they counted from the underated mean arrival. The 1.1 constraints count from the
reference register's late arrival for setup and its early arrival for hold (for ``clk``
271.3 and 315.7 ps at SS, at ``adapt.gradient_unit.square_parts[0].operand[15]``).

Of the 1,520 port and endpoint pairs that the check timed, none has more slack from the views than
from sign-off, and none more than 0.1 ps less. The 1.0 column comes from the earlier
``flow/views.tcl`` run on the same layout in a separate session, not from this run.

DRC draws
---------

The deck ran on 49 of the die's 245 windows inside the release run (seed 1). Beside it, on the
run's GDS, ``signoff run signoff/fde.toml --only drc --seed N`` ran for seeds 2 to 6, each with
its own ``--out``, and all passed::

    PASS  drc          3 of 3 items passed, 559 s     (seed 2)
    PASS  drc          3 of 3 items passed, 560 s     (seed 3)
    PASS  drc          3 of 3 items passed, 579 s     (seed 4)
    PASS  drc          3 of 3 items passed, 563 s     (seed 5)
    PASS  drc          3 of 3 items passed, 568 s     (seed 6)

The layout is release 1.0's, on whose GDS thirty draws covered 232 of the 245 windows
(``runs/release-1.0.rst``). The draws of seeds 7 to 30 were not repeated on this GDS.

Own checks
----------

Run after the command in the same ``make signoff``; all passed, and the target ended
``signoff: own checks and signoff passed or are pending``:

.. code-block:: text

    scan flush: PASS, every chain shifts its pattern through, inverted where its length is odd
    expect_fail: fde_scan_flush: PASS: the check failed on its bad input, as it should
    four_state_sim: PASS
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

Hand-off views
--------------

``make views`` wrote these into ``build/views``, named for release 1.1. SHA-256 of each file as
written in this run:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Bytes
     - SHA-256, first 16 digits
   * - ``fde.gds``
     - Layout, macros as references without layout
     - 94,993,494
     - ``f44ab5d851c57890``
   * - ``fde.lef``
     - Abstract, release 1.1 in its header
     - 27,493
     - ``76209336e33da488``
   * - ``fde.v``
     - Sign-off netlist, release 1.1 in its header
     - 14,464,960
     - ``9f674bcc6fed2c17``
   * - ``fde.spef``
     - Extracted parasitics of the final layout
     - 101,134,281
     - ``536c55d894b3a2a6``
   * - ``fde_ss.lib``
     - Timing model at SS, library ``fde_1_1_ss``
     - 121,771
     - ``5174dc3e0a0da721``
   * - ``fde_ff.lib``
     - Timing model at FF, library ``fde_1_1_ff``
     - 121,413
     - ``a69efb8fed53563a``
   * - ``fde_func.sdc``
     - Mode func at SS, port delays from the reference register's late and early arrivals
     - 4,852
     - ``fc8030ed75fad480``
   * - ``fde_shift.sdc``
     - Mode shift at SS
     - 3,953
     - ``6c8bea4c5a4131ac``
   * - ``fde_func_ff.sdc``
     - Mode func at FF
     - 4,836
     - ``bb544b74a02cad25``
   * - ``fde_shift_ff.sdc``
     - Mode shift at FF
     - 3,938
     - ``0ff739aa5de06605``
   * - ``fde_scan_chains.txt``
     - Scan chains, flops in shift order
     - 819,919
     - ``50deed1cb6e49699``

The scan chains file is byte for byte release 1.0's.

What was not run or stays open
------------------------------

* DRC: the deck draws a fifth of the die's 245 windows in each run. The layout is release 1.0's,
  on whose GDS thirty draws covered 232 windows; the 13 never drawn, 12 of them mostly over SRAM
  macros, have not been checked by the deck.
* Hold at FF has 5.7 ps of margin, and the ECO repairs to 3 ps. The worst hold path is a
  scan-chain hop with 24.8 ps of clock skew against it.
* The clock skew is 62.0 ps.
* Figures that involve the SRAMs rest on their typical-only views. The macros' power is an
  estimate: their Liberty power plus the 11.5 mW of the sign-off limits.
* The drop is static, at the power averaged over the workload's sustained part. Dynamic drop was
  not analysed.
* In OpenSTA, shift mode leaves the registers behind the two clock gates untimed. Sign-off times
  them, and the hand-off shift constraints take their reference arrivals from mode func.
* Five mutants survive; the Verification document gives the reason for each.
* The port slack check compares the port and endpoint pairs that sign-off's timing facts
  (``timing/MODE/CORNER/sta.tsv``) name: every output, and an input wherever it starts an
  endpoint's worst path. About 60 input and check combinations in each of its four sessions have
  no sign-off figure to compare with; the check only requires that their group has some. The check reads that file of the
  command and fails if its format changes.
* The busiest traffic repeats every 256 samples inside its training window, since the training
  RAM holds 256 words, and a quarter of each period is a tone.

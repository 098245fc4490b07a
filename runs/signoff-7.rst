Sign-off of release 1.2's layout
================================

``make final`` ran on a fresh clone of commit ``ec4c0fe`` with an empty ``build/`` and eight
threads, from synthesis to GDS. ``make signoff SIGNOFF_ARGS=--record`` then ran at commit
``4fa7e6f`` on that build: every stage's inputs have the same content at both commits (the flow's
stage stamps compared equal), so no stage ran again, and the run wrote the hand-off views, ran the
command and the project's own checks. It wrote ``runs/signoff.csv``. The layout is that of
release 1.2's RTL: the saturation status, the five fixes at the ports, and the copy of bits 15
and 14 for the rate buffer that keeps the output stage's registers within 24 loads (run
``mends-1`` had 25).

Verdict
-------

The command ended ``SIGNOFF PASS``, with 28 checks passed and six not applicable::

    PASS  power        4 of 4 items passed, 1102 s
    PASS  drc          3 of 3 items passed, 1118 s
    PASS  gatesim      24 of 24 items passed, 1141 s
    PASS  ir           2 of 2 items passed, 1157 s
    PASS  mutants      2 of 2 items passed, 1264 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, run after it in the same ``make signoff``, all passed, and each one
that has a bad input failed on it as it should. The target ended ``signoff: own checks and
signoff passed or are pending`` after 3,118 s::

    run_check: fde_scan_flush PASS
    expect_fail: fde_scan_flush: PASS: the check failed on its bad input, as it should
    run_check: fde_four_state PASS
    run_check: fde_fanout PASS
    run_check: fde_fanout PASS
    run_check: fde_spread PASS
    run_check: fde_slvt PASS
    run_check: fde_floorplan PASS
    run_check: fde_clock_slew PASS
    expect_fail: fde_clock_slew: PASS: the check failed on its bad input, as it should
    run_check: fde_sram_hold PASS
    expect_fail: fde_sram_hold: PASS: the check failed on its bad input, as it should
    run_check: fde_views PASS
    expect_fail: fde_views: PASS: the check failed on its bad input, as it should
    expect_fail: fde_views: PASS: the check failed on its bad input, as it should
    run_check: fde_port_slack PASS
    expect_fail: fde_port_slack: PASS: the check failed on its bad input, as it should

Flow
----

Global routing had no overflow. The detailed router went through 18,750, 1,589, 583, 17, 5, 1, 1
and 0 markers in iterations 0 to 7 (30.7 minutes), then its optimization passes, 19.8 GB at peak.
The timing ECO on the routed database left setup at +21.1 ps and hold at +3.3 ps on its own
estimate, and the extracted final reports read +10.3 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Synthesis, no wires
     - +107.5
     - −19.0
   * - Placement
     - +39.6
     - −12.6 (repaired later)
   * - Clock tree
     - −0.4
     - +13.7
   * - Global route
     - +0.2
     - +15.0
   * - Final, extracted (sign-off)
     - +21.1
     - +10.3

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``signoff-6``)
     - ``signoff-7``
   * - Setup at SS, hold at FF (both modes)
     - +50.9 ps, +5.7 ps
     - +21.1 ps, +10.3 ps
   * - SRAM input hold at FF beyond the 8 ps uncertainty (``check_sram_hold``)
     - 17.0 ps
     - 16.3 ps
   * - Power at TT on the workload, cells and macros
     - 121.54 mW (65.93, 55.62)
     - 121.69 mW (66.07, 55.62)
   * - Static drop, VDD and VSS
     - 1.27%, 1.12%
     - 1.22%, 1.16%
   * - Clock skew, clock slew at TT, port skew on ``clk``
     - 62.0 ps, 50.3 ps, 14.3 ps
     - 46.6 ps, 40.2 ps, 14.0 ps
   * - Clock-path slew at SS, TT, FF (``check_clock_slew``)
     - 69.1, 64.1, 64.3 ps
     - 66.3, 63.9, 64.7 ps
   * - Cells synthesized, placed
     - 72,655, 79,593
     - 72,460, 79,549
   * - Wire, vias
     - 310,546 um, 718,117
     - 313,650 um, 719,874
   * - Die
     - 346.896 x 69.120 um
     - 346.194 x 69.120 um
   * - Coverage, lines and branches
     - 99.1%, 98.4%
     - 99.3%, 98.5%
   * - Mutants caught, general and control
     - 28 of 30, 17 of 20
     - 27 of 30, 17 of 20 (six survive; the Verification document, Surviving mutants)

Worst paths, from the command's timing reports, printed by ``scripts/path_summary.py``::

    timing/func/SS/setup.rpt: 15 paths, worst slack 21.1 ps (clk)
      start adapt.error_transform.sdf[2].w64.twiddle_multiplier.tree[0].reduce[5].counter[0].y[4]$_DFF_P_
      end   adapt.error_transform.sdf[2].w64.twiddle_multiplier.p_re[14]$_DFF_P_
      clock at the start point 315.5 ps, at the end point 1193.2 ps (times from the launching edge)
      data path 829.6 ps in 23 stages, largest:
          75.3 ps  ...counter[0].y[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
          50.5 ps  _079175_/Y (OR4x2_ASAP7_75t_SL)
          47.4 ps  _079223_/Y (OA211x2_ASAP7_75t_SL)
    timing/func/FF/hold.rpt: 10 paths, worst slack 10.3 ps (clk)
      start forward_transform.sdf[1].register_delay.line_im[61]$_DFF_P_
      end   forward_transform.sdf[1].register_delay.line_im[77]$_DFF_P_
      clock at the start point 164.4 ps, at the end point 196.1 ps (times from the launching edge)
      data path 40.5 ps in 3 stages, largest:
          30.9 ps  forward_transform.sdf[1].register_delay.line_im[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
           9.3 ps  _087268_/Y (INVx1_ASAP7_75t_R)

The setup path is the error transform's twiddle multiplier; in release 1.1 it was the gradient
accumulator, which now has more than 21 ps. The hold path is a delay-line hop in the forward
transform with 31.7 ps of skew against it, the same at FF in mode shift.

Not checked
-----------

* The DRC deck drew 49 of the die's 245 windows. After the run, ``signoff run signoff/fde.toml
  --only drc --seed N`` with seeds 2 to 7, each with its own ``--out``, passed on the same GDS
  (651 to 708 s each). ``scripts/drc_windows.py --die 346.194 69.12`` over the seven draws counts
  183 of 245 windows drawn; the other 62 are unchecked.
* This is not a release run: the flow was built on a fresh clone, and the command ran in a
  working tree at ``4fa7e6f``.

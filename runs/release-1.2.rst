Release 1.2
===========

The release run ``release-1.2`` was one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone
of commit ``1334a28`` with an empty ``build/`` and eight threads. It took 138 minutes from
synthesis to GDS, the hand-off views, the command and the project's own checks, with a CI run and
three DRC draws beside it for part of the time, and peaked at 19.7 GB (20,632,484 kB) in the route stage.
``--release`` holds the release bars, with nothing allowed open, and the record check held the
run's figures to the committed ``runs/signoff.csv``, which run ``signoff-7`` wrote. No
``--record`` was given, so that file is unchanged.

Commit ``1334a28`` has the RTL, the flow inputs and the constraints of ``4fa7e6f``, the commit of
``signoff-7``. It differs in documents, run records, the drop map's die size in
``scripts/ir_map.py`` (not called by ``make signoff``), and the testbench, whose ``windows`` run
now sweeps training accesses over the block and catches the mutant that survived ``signoff-7``
(run ``mutants-9``). The run repeated ``signoff-7``: the synthesized netlist, the final database,
DEF and netlist have the same SHA-256 as in that run, and the final GDS differs only in the
timestamps of its library and 213 structure records. Of the hand-off views, LEF, netlist, the
four timing models, the four SDC files and the scan chains are byte for byte those of
``signoff-7``, the SPEF differs only in its date line and the GDS in its timestamps. Every figure
of the command is the same except the mutant score and the simulation time.
``scripts/layout_picture.py`` drew a picture from the run's GDS that is byte for byte
``doc/layout.png``.

Verdict
-------

The command's last lines::

    PASS  ir           2 of 2 items passed, 1065 s
    PASS  gatesim      24 of 24 items passed, 1160 s
    PASS  mutants      2 of 2 items passed, 1251 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` gives the verdict ``PASS`` with ``release`` true and an empty ``not_run`` list.
``signoff/pending`` was empty. The record check compared all 23 recorded figures with
``runs/signoff.csv`` and found each within its tolerance.

The project's own checks, run after the command in the same ``make signoff``, all passed, and
each one that has a bad input failed on it as it should::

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
    signoff: own checks and signoff passed or are pending

Figures
-------

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup slack (ps)
     - Hold slack (ps)
   * - func, SS
     - +21.1
     - +21.0
   * - func, TT
     - +272.5
     - +18.2
   * - func, FF
     - +405.2
     - +10.3
   * - shift, SS
     - +440.9
     - +21.0
   * - shift, TT
     - +607.3
     - +18.2
   * - shift, FF
     - +697.2
     - +10.3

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

The remaining figures equal those of ``signoff-7`` (``runs/signoff-7.rst``, Figures): power
121.69 mW at TT on the busiest traffic (66.07 mW in the cells, 55.62 mW in the macros), static
drop 1.22% on VDD and 1.16% on VSS, clock skew 46.6 ps, clock slew 40.2 ps at TT, 72,460
synthesized and 79,549 placed cells, 313,650 um of wire and 719,874 vias on a die of 346.194 x
69.120 um, coverage 99.3% of lines and 98.5% of branches. The mutants check caught 28 of 30
general and 17 of 20 control mutants (27 of 30 in ``signoff-7``). The five that survive are those
of release 1.1 (the Verification document, Surviving mutants).

The detailed router went through the same markers as in ``signoff-7`` (18,750, 1,589, 583, 17,
5, 1, 1 and 0 in iterations 0 to 7), and the route stage took 52 minutes, as there.

Static drop map
---------------

``make ir-picture`` in the release clone, from this run's power check, solved the drop again on
the final layout and wrote the map that ``doc/ir_drop.png`` now holds. It gives the command's
figures and worst nodes: 8.57 mV (1.22%) on VDD at ``hold7097``, M1 (125.09, 13.23) um, the end
of a rail at the west keep-out of the spectra RAM, fed from the west only, and 8.11 mV (1.16%) on
VSS at ``clkbuf_macro_6``, M1 (192.40, 66.96) um.

.. figure:: ../doc/ir_drop.png

   Static drop of run ``release-1.2`` at the busiest traffic, VDD above VSS. Colour scale,
   blended linearly between the stops: dark blue 0 mV, light blue 4.9 mV, green 8.4 mV, yellow
   11.2 mV, red 14.0 mV (the 2% limit at 0.7 V); magenta above 14.0 mV (no bin reaches it); grey
   where a 2.16 um bin holds no node of the net. Black outlines are the macros, white crosses the
   worst node of each net.

DRC draws
---------

The command's own draw covered 49 of the die's 245 windows. Its GDS has the geometry of
``signoff-7``'s, so the draws made on that GDS with ``signoff run signoff/fde.toml --only drc
--seed N`` (each with its own ``--out``) hold for it: seeds 2 to 7 in the session of ``signoff-7``
and seeds 8 to 24 beside this run, each passing in 680 to 857 s. ``scripts/drc_windows.py --die
346.194 69.12`` over this run's draw and the 23 seeded ones counts 230 of 245 windows drawn. The
other 15 are unchecked::

    drc_windows: 230 of 245 windows drawn; undrawn (column, row): (4, 4), (4, 5), (4, 6), (9, 6),
    (13, 2), (15, 4), (15, 5), (15, 6), (18, 1), (19, 0), (24, 3), (27, 0), (27, 3), (34, 0), (34, 1)

The last ten seeds added four windows, so further draws were stopped.

Not checked
-----------

* 15 of the 245 DRC windows were never drawn, as above.
* The checks of the reset cases that landed after ``1334a28`` (a phase error in a block that
  ``rst_n`` cuts short, and ``SHIFT`` writes cut by ``presetn``) are not part of this release's
  testbench. They change only the testbench, and ran in continuous integration on the commit
  that added them.
* The known weaknesses of release 1.2 stay as the README lists them: hold margin, SRAM views of
  the typical corner only, static drop only, shift-mode clock gates in OpenSTA, and the wait-state
  limits of late synchronizers that no simulation reaches.

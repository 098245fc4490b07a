Verification
============

The design is verified at the top level only. The testbench (``tb/fde_tb.sv``) drives ``fde``
through its ports and compares every valid output, bit-exact, with the vectors that the reference
model writes into ``tests/cases`` (see :doc:`model`). It was written from the specification, not
from the RTL. Each run is selected with ``+test=NAME``, prints its progress and ends with
``BENCH PASS`` or ``BENCH FAIL``.

You run the whole bench through the sign-off command::

    make bench

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - What it shows
   * - ``workload``
     - workload
     - Sustained traffic with two training windows. Prints ``FIGURE cycles_per_sample``,
       ``FIGURE latency_cycles`` and ``FIGURE update_blocks``. Its activity gives power
   * - ``fullscale``
     - fullscale
     - Clipped carrier at fs/8 and random full-scale input (R1), then a step of ``SHIFT`` from 7
       to 8 in mid-stream
   * - ``windows``
     - windows_c8, windows_c2
     - Windows of 1, 3 and 7 blocks at counts 8 and 2, a window of one training block followed
       by idle blocks (R2, R3)
   * - ``converge``
     - converge
     - Convergence on a symmetric dispersive channel with ``D`` = 16 (R6, R7)
   * - ``highgain``
     - highgain
     - Taps and gradient sums driven into saturation (R8)
   * - ``count1``
     - count1, count2
     - Back-to-back training blocks at counts 1 and 2 (R9)
   * - ``gaps``
     - gaps
     - Empty slots inside and outside windows, phase errors (S5)
   * - ``edges``
     - edges
     - A window that starts and ends in mid-block (S6)
   * - ``tapload``
     - tapload
     - Tap load and commit, adaptation from the loaded taps, tap reads during count-1 training,
       disabling in mid-window (S1, S3, S4)
   * - ``reset_compute``
     - reset_pre, reset_post
     - ``rst_n`` at its minimum length in mid-window and in every cycle of a job (R5)
   * - ``reset_apb``
     - workload traffic
     - ``presetn`` at its minimum length in every cycle of a job (R4)
   * - ``resets_both``
     - registers
     - Both resets together from a random state, register reset values, field widths, unmapped
       and unaligned addresses, interrupts

Every run with output checks that every sample has the same latency, at most 240 cycles.

Results
-------

``signoff run signoff/fde.toml --only lock,design,bench`` passed all 16 items with the RTL of
this commit. The figures of the workload run are 2.0 cycles per sample, a latency of 166 cycles
in every run and an update in force 4 blocks after the last training block. In the converge run
the residual error power falls from 310,638,209 to 1,222,912 (24.0 dB), the same as the model's.

``--only coverage,mutants`` passed: line and branch coverage are above 90%, and the bench caught
the required share of the 30 general and 20 control mutants.

In the whole sign-off runs ``signoff-3`` and ``signoff-5``, the bench also passed on the synthesized and final
netlists from three random starts and from all ones (``gatesim``), and the final netlist was
proved equal to the synthesized one and to the RTL in mode ``func``, with ``scan_en`` and
``test_mode`` low. The scan flush shifted a pattern through all eight chains of the final
netlist, and the four-state simulation of the final netlist found no unknown control output
after reset. The scan outputs are known there because each passes through an AND gate with
``scan_en``. Without that gate they were unknown (run ``signoff-1``), since no scan flop has a
reset.

Own checks on bad inputs
------------------------

Each of the project's own checks has a bad input, and ``make check-bad`` (part of ``make ci``)
requires each check to fail on it with its own message, so that a check that cannot run is not
taken for one that caught the fault.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
   * - Register fanout
     - ``tests/cases/check_fanout_bad.v``, a register that reaches 25 loads through a buffer and
       an inverter
     - 1 register over 24 loads
   * - SLVT share
     - ``tests/cases/check_slvt_bad.v``, 3 SLVT cells of 5
     - 60% SLVT
   * - Stage spread
     - ``tests/cases/check_spread_bad.rpt``, worst slacks 125.78 ps apart
     - spread over 90 ps
   * - Floorplan
     - the placed database against ``tests/cases/check_floorplan_bad.mk`` (60% utilization,
       routing up to M9, no keep-out)
     - 3 targets missed
   * - Four-state reset
     - ``tests/cases/four_state_bad.sv``, a top whose scan outputs come from a register that is
       never reset
     - an unknown control output after reset
   * - Scan flush
     - the final chain file with the last flop of chain 0 moved to chain 1
       (``scripts/damage_chains.py``), in ``make signoff``
     - chains 0 and 1 do not shift their pattern through
   * - Clock-path slew
     - ``tests/cases/check_clock_slew_bad.sdc``, a 20 ps clock-path limit on top of the mode
       constraints, at SS, in ``make signoff``
     - clock pins over the limit against 20 ps
   * - SRAM input hold
     - ``tests/cases/check_sram_hold_bad.sdc``, 68 ps of hold uncertainty at every SRAM clock
       pin, at FF, in ``make signoff``
     - SRAM inputs under 13 ps, with a negative worst slack
   * - Hand-off views
     - ``tests/cases/check_views_bad.lef``, the abstract with ``in_valid`` on the north edge, in
       ``make signoff``
     - ``in_valid`` on the wrong edge

Surviving mutants
-----------------

Five mutants of the draw survive. Each was run against all twelve runs, and a per-cycle hash of
every output port was compared with the unmutated design's. That is evidence from simulation,
not a proof.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no run fails
   * - ``fde_tapmul``, ``host_reading``
     - Reset value inverted
     - A host read answered during the initialization pass is ignored, because no job can be
       forwarded before the pass ends
   * - ``fde_tapmul``, ``read_by_host``
     - Reset value inverted
     - Only the tap data register loads, and the tap multiply's own reads overwrite it before a
       block reaches it
   * - ``fde_input``, ``index_high``
     - Inverted
     - The flop toggles in non-slot cycles only, so the value in every slot cycle is unchanged
   * - ``fde_regs_apb``, job registers
     - Load in every cycle
     - The job registers follow the bus, which APB3 holds stable for the whole transfer
   * - ``fde_regs_apb``, ``answer_error``
     - ``start`` stuck at 1
     - Differs only in idle or setup cycles while ``presetn`` takes effect, where APB3 does not
       sample ``apb_ready`` or ``apb_slverr``

What is not covered
-------------------

* The clock-gate enables are checked by assertions inside ``fde_adapt`` only. The testbench
  cannot see them.
* Tap reads during training are checked for format and timing, not value.
* A configuration change during a stream is tested only for ``SHIFT``.
* Gate-level simulation of the synthesized and final netlists runs in the full sign-off, not in
  continuous integration.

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
     - Random full-scale input in every slot, an update on every block of a 129-block window and
       APB reads beside the stream, then plain blocks. Prints ``FIGURE cycles_per_sample``,
       ``FIGURE latency_cycles``, ``FIGURE update_blocks`` and the power window. Its activity
       gives power
   * - ``fullscale``
     - fullscale
     - Clipped carrier at fs/8 and random full-scale input (R1), then a step of ``SHIFT`` from 7
       to 8 in mid-stream
   * - ``windows``
     - windows_c8, windows_c2, windows_long
     - Windows of 1, 3 and 7 blocks at counts 8 and 2, a window of one training block followed
       by idle blocks (R2, R3), two long windows at count 2 and the default ``STEP`` of 4
   * - ``converge``
     - converge
     - Convergence on a symmetric dispersive channel with ``D`` = 16 (R6, R7)
   * - ``highgain``
     - highgain
     - Taps and gradient sums driven into saturation (R8)
   * - ``count1``
     - count1, count2
     - Back-to-back training blocks at counts 1 and 2 (R9), tap reads during count-1 training
   * - ``gaps``
     - gaps
     - Empty slots inside and outside windows, phase errors (S5)
   * - ``edges``
     - edges
     - A window that starts and ends in mid-block (S6)
   * - ``tapload``
     - tapload
     - Tap load and commit, adaptation from the loaded taps, disabling in mid-window (S1, S3,
       S4)
   * - ``reset_compute``
     - reset_pre, reset_post
     - ``rst_n`` at its minimum length in mid-window and in every cycle of a job (R5)
   * - ``reset_apb``
     - fullscale
     - ``presetn`` at its minimum length in every cycle of a job (R4)
   * - ``resets_both``
     - edges
     - Both resets together from a random state, register reset values, field widths, unmapped
       and unaligned addresses, interrupts

Every run with output checks that every sample has the same latency, at most 240 cycles.

Workload activity
~~~~~~~~~~~~~~~~~

Sign-off takes power and static IR drop from the activity of the workload run, so its case is the
busiest sustained traffic that the specification allows. Every slot carries a sample, and every
block of one long training window trains and updates the taps, so the error transform, the
gradient sums, the power smoothing and the tap writes run without a pause.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Samples
     - 4,480 (140 blocks), one in every slot
   * - Input
     - Random I and Q, uniform over the 12-bit range, through ``x[n] = d[n] + 0.85 d[n-1]``,
       whose inverse needs taps above 2
   * - Training window
     - From position 16 of block 2 to the end of block 131, so blocks 3 to 131 train
   * - Training sequence
     - 256 random full-scale samples, of which indices 144 to 207 are a full-scale tone at bin 8.
       The training words are 16 times the sequence and fill their 16 bits
   * - Configuration
     - ``COUNT`` 0 (an update on every training block), ``DELAY`` 16, ``STEP`` 0, ``FLOOR`` 1,
       ``SHIFT`` 7
   * - Tail
     - 8 plain blocks, in which the last update becomes active

Inside the window the input is the channel's response to the training sequence. The tone starts
at a block boundary, so its second block fills a whole transform, and the equalized tone drives
the tap product into saturation. Over the run the model counts 16 saturated tap-product parts
(one in every 256-sample period), 383 saturated output parts in 69 of the 140 blocks, 1,829
saturated errors and 46 taps held at the 14-bit limit. The gradient sums do not saturate, because
each count is a single block.

The window's input is less random than the input outside it: it repeats every 256 samples, since
the training RAM holds 256 words, and a quarter of each period is the tone. The power window
starts five blocks into the training window, which is a choice, so that every unit of the
adaptation engine is already busy.

While the stream runs, the testbench keeps the APB busy with reads that change nothing:

* ``STATUS``, which must read RUNNING, LOCKED and BUSY
* a training word, checked against what was written
* a tap word, checked for its format only
* a local register, checked against its last write
* a gradient or power word, which must end with PSLVERR

The testbench prints ``FIGURE busy_start_ns`` at the time the design takes the first sample of
block 8, five blocks into the window, when the first update is writing taps. It prints ``FIGURE
busy_end_ns`` at the last sample of block 131. The ``[power]`` table of ``signoff/fde.toml``
takes power between these two times, which leaves out the training RAM load, the closing reads and
the plain tail. The throughput, latency and update figures still come from the whole stream.

The table gives the cell power of each unit at TT, from the sign-off power check of run
``traffic-1`` (``runs/traffic-1.rst``), which ran the earlier and the present workload on the same
final layout. ``scripts/unit_power.py`` sums the check's instance table by unit. The flow
synthesizes flat, so a logic cell without a hierarchical name is counted in the unit of the first
named instance that its outputs reach. The macros are left out: their power is the same in both
(55.5 and 55.6 mW).

.. list-table::
   :header-rows: 1

   * - Unit
     - Earlier workload, mW
     - Busiest traffic, mW
     - Ratio
   * - Input stage
     - 0.71
     - 0.97
     - 1.37
   * - Forward transform
     - 7.45
     - 10.96
     - 1.47
   * - Tap multiply
     - 2.32
     - 4.23
     - 1.82
   * - Inverse transform
     - 7.33
     - 11.35
     - 1.55
   * - Output stage
     - 1.19
     - 1.42
     - 1.20
   * - Adaptation engine, error unit
     - 0.26
     - 0.39
     - 1.49
   * - Adaptation engine, error transform
     - 1.49
     - 11.38
     - 7.65
   * - Adaptation engine, gradient unit
     - 1.19
     - 8.60
     - 7.20
   * - Adaptation engine, control
     - 0.18
     - 0.25
     - 1.35
   * - Register file and handshake
     - 0.28
     - 0.29
     - 1.01
   * - Reset tree and initialization
     - 0.06
     - 0.06
     - 1.01
   * - Clock tree
     - 10.21
     - 15.18
     - 1.49
   * - Ports and unattributed
     - 0.16
     - 0.85
     - 5.17
   * - Taps, end caps and fill
     - 0.00
     - 0.00
     - 
   * - Cells in all
     - 32.84
     - 65.93
     - 2.01

The cells draw twice the power of the earlier workload. The error transform and the gradient unit
draw 7.7 and 7.2 times as much, since they now run in every block instead of in two windows, and
the clock tree 1.5 times as much, since the gated clocks of the adaptation engine no longer stop.
The transforms and the tap multiply draw 1.5 to 1.8 times as much on full-scale data.

The earlier workload (16-QAM at amplitude 300, two windows of 1,200 and 1,000 samples at count 2)
was the only case that adapted at the default ``STEP`` of 4. In the per-run coverage of the
sign-off run before this change it reached no line or branch that another run missed. Its
configuration is kept in ``windows_long``, with two windows of 700 and 560 samples that start in
mid-block and wrap the training RAM, at count 2 and ``STEP`` 4.

Results
-------

``signoff run signoff/fde.toml --only lock,design,bench,coverage,mutants`` passed with the RTL of
this commit, and every one of the twelve runs ended with ``BENCH PASS``. Together the runs take
about 2.5 s of simulator wall time, of which the workload run takes 0.2 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Goal
   * - ``cycles_per_sample`` (workload)
     - 2.0
     - At most 2.0
   * - ``latency_cycles``
     - 166 in every run
     - At most 240, constant
   * - ``update_blocks``
     - 4
     - At most 5
   * - ``busy_start_ns`` to ``busy_end_ns`` (workload)
     - 16,325 to 23,791 ns
     - None (the power window)
   * - Line and branch coverage
     - 99.1% and 98.4%
     - At least 90%
   * - Mutants caught
     - 28 of 30 general, 17 of 20 control
     - At least 26 and 14

In the converge run the residual error power falls from 310,638,209 to 1,222,912 (24.0 dB), the
same as the model's. In the workload run the testbench made 119 ``STATUS``, 30 training, 30 tap,
29 local and 29 refused gradient or power reads beside the stream, with at most 10 wait states
(limit 13).

In the whole sign-off runs ``signoff-3`` and ``signoff-5``, the bench also passed on the synthesized and final
netlists from three random starts and from all ones (``gatesim``), and the final netlist was
proved equal to the synthesized one and to the RTL in mode ``func``, with ``scan_en`` and
``test_mode`` low. The scan flush shifted a pattern through all eight chains of the final
netlist, and the four-state simulation of the final netlist found no unknown control output
after reset. The scan outputs are known there because each passes through an AND gate with
``scan_en``. Without that gate they were unknown (run ``signoff-1``), since no scan flop has a
reset.

Those two runs used the earlier workload. With the present workload and ``windows_long``,
``gatesim`` passed on both netlists in run ``traffic-1``, and the bench, ``gatesim``, coverage and
mutants in the whole runs ``signoff-6`` and ``release-1.1``.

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

Five mutants of the draw survive, the same five with the earlier and the present workload. Each
was run against all twelve runs with the earlier workload, and a per-cycle hash of every output
port was compared with the unmutated design's. That is evidence from simulation, not a proof.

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

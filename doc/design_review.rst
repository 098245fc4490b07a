Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second set of cases was raised later against the plan and the requirements. Each
finding below has the case that fails, its severity, the fix that the specification now carries
and the testbench run, assertion or flow run that covers it. Testbench runs are named by their
``+test`` argument.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A clipped carrier at fs/8 at the top of 16 bits gives a forward bin of 39,535, which wraps.
       Random full-scale input overflows a later butterfly in about a quarter of blocks.
     - high
     - Input at bits 14 to 3, tap product and error saturated to ±16,383, so no transform value
       can leave 16 bits. Output shift 7 gives unity gain.
     - ``fullscale`` run, bit-exact, and the model's 16-bit assertion at every stage
   * - R2
     - A 7-block window at count 8 never updates. At count 2 the seventh block's gradient is mixed
       into the next window.
     - high
     - An update also runs on the last training block of a window, and the count restarts with
       each window.
     - ``windows`` run (windows of 1, 3 and 7 blocks), ``FIGURE update_blocks``
   * - R3
     - The error transform and gradient unit still hold block ``b`` when the input's training
       flag falls, so gating by that flag cuts the update short.
     - high
     - Each gate enable is the training flag delayed to that unit's schedule. RAM wrappers stay
       on the ungated clock.
     - ``windows`` run (a window of one training block followed by idle blocks) and the
       gate-enable assertions in ``fde_adapt``
   * - R4
     - A gradient read waits for the whole window, and a ``presetn`` pulse in the wait lets the
       late acknowledge answer the next write.
     - high
     - Gradient and power reads while adaptation is enabled or busy end with PSLVERR, every
       service ends within 64 cycles, a synchronized ``presetn`` cancels a pending service, and a
       new request rises only while the acknowledge is low.
     - ``reset_apb`` run (``presetn`` at its minimum length in every cycle of a job)
   * - R5
     - ``rst_n`` ending in mid-window makes the next sample training index 0. A floor written
       before ``rst_n`` is lost.
     - medium
     - A window starts only after an inactive slot since lock. The configuration lives in the
       APB domain and is sent again before the initialization pass.
     - ``reset_compute`` run, bit-exact after the reset
   * - R6
     - With unit taps an error of 32 at the inverse output halves to zero in every bin of the
       error transform.
     - medium
     - The error is taken after the output shift and saturation, and training samples are stored
       at output scale.
     - ``converge`` run, residual error printed against the model's
   * - R7
     - Tying index 0 to the first flagged sample leaves no precursor taps, and a symmetric channel
       keeps −5.6 dB of error.
     - medium
     - Programmed training delay ``D`` (default 16).
     - ``converge`` run with ``D`` = 16
   * - R8
     - A tap that needs 2.5 wraps to about −1.97.
     - medium
     - New taps saturate to 14 bits and gradient sums to 24 bits.
     - ``highgain`` run, bit-exact
   * - R9
     - A longer inverse would let an update at count 2 read the active bank before the swap.
     - medium
     - Four banks, and each update reads ``SOURCE`` and writes a bank that is neither ``ACTIVE``
       nor ``SOURCE``, so any count from 1 works.
     - ``count1`` run and the bank assertions in ``fde_tapmul``
   * - R10
     - Scan-flop clock to output and the reset gate leave about 690 ps, not 850 ps, of logic.
     - medium
     - The plan budgets 690 ps, and datapath flops carry no reset.
     - Timing at SS in mode ``func`` after placement, the clock tree and global route, recorded
       in ``runs/``
   * - R11
     - One synchronized reset register would drive about 8,000 flops.
     - medium
     - Only control flops are reset, through a registered tree of at most 24 loads a register.
     - ``scripts/check_fanout`` on the synthesized and final netlists
   * - R12
     - In the tap multiply each input bit feeds 28 Booth selectors.
     - medium
     - Each Wallace tree has its own copy of its operand registers, and replication covers data
       and configuration registers.
     - ``scripts/check_fanout``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a tap load and commit, the first update starts from the bank of the previous update,
       so the loaded taps are lost.
     - high
     - ``SOURCE`` points at the newest complete tap set, and a commit sets it as updates do.
     - ``tapload`` run, bit-exact through the first update
   * - S2
     - The gated units get no clock edge during reset, so their control flops keep random values.
     - high
     - Each gate enable includes the reset from the same tree level as the gated flops.
     - ``scripts/four_state_sim.sh`` on the RTL and on the final netlist, and sign-off
       ``gatesim`` from three random starts and from all ones on both netlists, which all passed
       in runs ``signoff-3`` and ``signoff-5``
   * - S3
     - With count 1 and a long window, updates take every free read slot of the tap RAM, so a tap
       read waits without bound or takes an update's slot.
     - medium
     - A tap read is served by capturing the word when the tap multiply reads it, once every
       64 cycles.
     - ``count1`` run (tap reads during count-1 training) and the 64-cycle service assertion
   * - S4
     - Updates in flight after adaptation is disabled can overwrite taps that software is loading.
     - medium
     - Disabling stops new training blocks only. ``BUSY`` stays set until the last update is
       active, and tap writes and commits answer PSLVERR until then.
     - ``tapload`` run (disable in mid-window)
   * - S5
     - A pause in ``in_valid`` has no defined effect on the block timer, the data or the latency.
     - medium
     - Pauses last whole slots, the timer runs on, empty slots are written as zero and end the
       window, and ``out_valid`` repeats ``in_valid`` ``L`` cycles later.
     - ``gaps`` run
   * - S6
     - The training-block rule is ambiguous at both ends of a window.
     - medium
     - An output with window index ``n`` has a training sample only when ``D ≤ n`` inside the
       window, and the modulo applies only to the training RAM address.
     - ``edges`` run

Release 1.0 review
------------------

These cases were raised against release 1.0 and its records, and are fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The static drop was signed off on a workload with two training windows at count 2 and
       32.84 mW in the cells, while the flow's stock report, at OpenSTA's default activity, read
       13.69% on VDD and 23.29% on VSS.
     - high
     - The workload run is the busiest sustained traffic (an update in every block, random
       full-scale input, APB reads beside it), and sign-off takes power and drop over its
       sustained part. The grid is derived from that current in the Power section.
     - Sign-off ``power`` and ``ir`` on the ``workload`` run, run ``traffic-1`` (worst nodes,
       stock activity, pitches)
   * - V2
     - The hand-off SDCs gave 6 to 27 ps more port slack than sign-off, because they counted the
       budgets from the mean clock arrival without the derates that sign-off applies to its
       reference register.
     - medium
     - Each ``-max`` delay takes the reference register's late arrival and each ``-min`` delay
       its early one.
     - ``scripts/port_slack.py`` in ``make signoff``, and once on constraints with 20 ps less
       input delay, where it must fail
   * - V3
     - The README and the release record named a tag that the repository does not hold.
     - low
     - Releases are named by commit in the README's release table, with the command that
       rebuilds each.
     - README
   * - V4
     - The run records gave no timing paths.
     - low
     - Each record of a run that reaches the final layout gives the worst setup path at SS and
       the worst hold path at FF (``scripts/path_summary.py``).
     - Records ``signoff-6``, ``release-1.1`` and ``release-1.0``

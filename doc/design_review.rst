Design review
=============

The findings below were raised against the plan and the requirements before design work, and a
second set of cases later. Each finding below has the case that fails, its severity, the fix that the specification now carries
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
     - Input at bits 14 to 3 (down to −16,384), tap product and error saturated to ±16,383, so
       no transform value can leave 16 bits. Output shift 7 gives unity gain.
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

Change 1 review
---------------

The findings below on the plan of release 1.2, two saturation status bits added by a functional
ECO on release 1.1's routed database, were raised against the requirements, the plan and release
1.1. Release 1.2 is now laid out by a new run of the flow from RTL that holds the status bits, so
E1, E3 and E4, which concern the ECO alone, no longer apply to it. The ECO chain stays in the tree
outside the build and runs at commit ``a0a9136`` (``runs/eco1-route.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The ECO's route, started on the routed database in a new session, lays new wires for
       every net. The first attempt of the timing ECO did so for all 79,368 nets and crashed after
       reaching 27.5 GB (run ``eco-session-1``). A full reroute would also move slack by up to 7 ps,
       against 5.7 ps of hold margin at FF.
     - high
     - Only the new and changed nets are routed, with every other wire marked FIXED for the
       router. The order is place, repair the new nets, route, refill, then extract in a
       separate session.
     - No longer applies (new run). At ``a0a9136``: the ECO's goal on rerouted nets, the
       stray-net check in ``flow/eco1_route.tcl``, and hold at FF in the fde_eco1 sign-off run
   * - E2
     - The output stage shares its band with the error transform behind ``error_gate``, and
       the tap multiply with the gradient unit behind ``gradient_gate``. With ``CTRL.ADAPT_EN``
       at 0, ``SHIFT`` at 15 and full-scale input every output saturates, yet a flop on a gated
       leaf gets no edge and ``OUT_SAT`` never sets. The scan flush passes, because
       ``test_mode`` opens the gates.
     - high
     - Each new ``clk`` flop takes the ungated leaf of the registers that launch its event. In
       the RTL the flags and toggles sit in ``fde_output`` and ``fde_tapmul`` on ``clk``, outside
       both gates.
     - The ``fullscale`` run (case ``sat/shift15``), which saturates with adaptation off, on the
       RTL and on the final netlist (gate-level bench), and equivalence in the sign-off run of
       ``fde``
   * - E3
     - The 64 supply stack columns (0.27 um wide, one every 5.4 um) hold plain fill in the final
       database. A BUFx2 fits in one and an SDFHx1 meets one in about 30% of positions, so one
       of the new flops is almost sure to land on a column, and a pin under a stack gives the M3
       pad spacing markers that the router could not clear in run ``signoff-3``.
     - high
     - The columns are blocked again with the flow's column query before any cell is placed
       and stay blocked through the refill. New cells take only fill sites outside them.
     - No longer applies (new run: the flow blocks the columns before placement). At
       ``a0a9136``: ``scripts/check_eco_columns.tcl`` on the ECO database
   * - E4
     - The ``logic`` check of ``[frozen]`` reports changed registers, macros and outputs, not
       gates, and an except entry that matches no change fails. The registers that change are
       ``apb_rdata[3]``, ``apb_rdata[4]``, ``irq`` and each flop whose scan input moved. The
       command takes one reason for the whole list.
     - medium
     - The except list names what the check reports, with every reason in the one reason text.
     - No longer applies (new run, no ``[frozen]`` table). At ``a0a9136``: the ``frozen``
       check of the fde_eco1 sign-off run
   * - E5
     - The floorplan check holds the seven ``clk`` chains within 2 flops of each other. The tap
       multiply and the output stage both sit near the north edge, so all their new flops could
       join one chain and put it more than 2 flops above the others.
     - medium
     - The flow stitches every ``clk`` flop, the new ones included, into chains 0 to 6 by
       location and the APB flops into chain 7.
     - The floorplan check (chain balance) and the scan flush through all eight chains, in
       ``make signoff``
   * - E6
     - ``IRQ_STATUS.READY`` is set after initialization until cleared. A driver that probes the
       release by writing 0x1F to ``IRQ_ENABLE`` enables it, and on release 1.2 any saturation
       bit already set, so ``irq`` rises, possibly before its handler is installed.
     - medium
     - The probe reads ``IRQ_ENABLE``, writes it back with bits 4 and 3 set, reads it again and
       restores it, with ``irq`` masked at the interrupt controller (:doc:`interface`, section
       Saturation status).
     - The probes in the ``workload``, ``edges`` and ``converge`` runs

The ECO's route was clean since attempt 12, and its last attempts failed sign-off on M2 shorts at
one new gate (``runs/eco1-route.rst``). That record holds the ECO's results.

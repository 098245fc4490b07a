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
       to 8 in mid-stream, and ``SHIFT`` from 4 to 6 written around the first block after lock
   * - ``windows``
     - windows_c8, windows_c2, windows_long
     - Windows of 1, 3 and 7 blocks at counts 8 and 2, a window of one training block followed
       by idle blocks (R2, R3), two long windows at count 2 and the default ``STEP`` of 4, then
       ``TRAIN`` reads and writes at every block position inside and outside training blocks
   * - ``converge``
     - converge
     - Convergence on a symmetric dispersive channel with ``D`` = 16 (R6, R7)
   * - ``highgain``
     - highgain
     - Taps and gradient sums driven into saturation (R8)
   * - ``count1``
     - count1, count2
     - Back-to-back training blocks at counts 1 and 2 (R9), tap reads during count-1 training,
       and ``COUNT`` lowered from 15 to 1 in mid-count
   * - ``gaps``
     - gaps
     - Empty slots inside and outside windows, phase errors (S5), and pairs of phase errors 1 to
       5 slots apart
   * - ``edges``
     - edges
     - A window that starts and ends in mid-block (S6)
   * - ``tapload``
     - tapload, tap_chain
     - Tap load and commit, adaptation from the loaded taps, disabling in mid-window (S1, S3,
       S4), then tap sets committed back to back at every position of a block
   * - ``reset_compute``
     - reset_pre, reset_post
     - ``rst_n`` at its minimum length in mid-window and in every cycle of a job (R5), a phase
       error in a block that ``rst_n`` cuts short, and ``FLOOR`` written while ``rst_n`` is
       asserted
   * - ``reset_apb``
     - fullscale
     - ``presetn`` at its minimum length in every cycle of a job (R4), then ``TAP`` reads right
       behind one and two configuration transfers, and ``SHIFT`` writes cut by ``presetn`` in
       their setup and access cycles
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
``traffic-1`` (``runs/traffic-1.rst``), which ran the earlier and the present workload on release
1.1's final layout. ``scripts/unit_power.py`` sums the check's instance table by unit. The flow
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

On release 1.2's layout the busiest traffic draws 66.07 mW in the cells (run ``signoff-7``).
``scripts/unit_power.py`` on that run's power check puts 15.30 mW in the clock tree and every unit
within 0.05 mW of its busiest-traffic figure above.

The earlier workload (16-QAM at amplitude 300, two windows of 1,200 and 1,000 samples at count 2)
was the only case that adapted at the default ``STEP`` of 4. In the per-run coverage of the
sign-off run before this change it reached no line or branch that another run missed. Its
configuration is kept in ``windows_long``, with two windows of 700 and 560 samples that start in
mid-block and wrap the training RAM, at count 2 and ``STEP`` 4.

Timing windows
~~~~~~~~~~~~~~

Eight checks test rules that fail only when two events meet within a few cycles, so each places
its request at every timing at which they can meet. Each names its rule in the message with which
it fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Stimulus and check
     - Timing covered
   * - ``gaps``
     - A phase error sets ``IRQ_STATUS.PHASE`` however often it comes (:doc:`interface`, Capture
       interface)
     - Two phase errors on an idle, locked input with ``IRQ_STATUS`` cleared and ``IRQ_ENABLE``
       at 0x2. Two blocks and 8 ``pclk`` cycles later ``PHASE`` must read 1 and ``irq`` must be
       high, and a clear must leave both low
     - Spacings of 1 to 5 slots, each at 6 offsets of one slot from a ``pclk`` edge, which cover
       a ``pclk`` period (30 pairs)
   * - ``tapload``
     - Every ``TAP`` write after a ``COMMIT`` lands in the bank that the next ``COMMIT`` makes
       active (:doc:`interface`, Loading taps)
     - Sets of 64 ``TAP`` writes, each followed by ``COMMIT`` and at once by the next set, with
       adaptation off while two blocks of samples alternate. Every output block must equal the
       model's block of one complete set that can be in force for it, every set must be seen, and
       the last set must read back from ``TAP``
     - A ``COMMIT`` followed at once by ``TAP`` writes at each of the 64 positions of a block
   * - ``count1``
     - A count ends with an update at its first block whose position in the count is at least
       ``COUNT`` (specification, Counts and updates)
     - ``COUNT`` lowered from 15 to 1 at training block 24 of one window. The first ``UPDATE``
       must come within 558 ns of the write, four more must follow 1.5 to 2.5 blocks apart, and no
       gradient sum may be saturated after the window
     - One change, at position 9 of a count. The rule has no narrow window
   * - ``reset_compute``
     - The initialization pass uses the configuration as it stands when ``rst_n`` rises
       (specification, Clocks, resets and modes)
     - ``FLOOR`` of 847 in the compute domain, then ``rst_n`` for 30 cycles and a new ``FLOOR``
       written inside them. Every ``POWER`` word must read the new floor once ``RUNNING`` is set
     - The write taken 10.5, 17.0, 21.0, 23.5, 25.0, 26.0, 27.0 and 27.7 ns into the 28.2 ns
       reset
   * - ``reset_compute``
     - An error in a block that ``rst_n`` cuts short is reported within the bound counted from
       the first block start after the next lock, and a read before then finds ``PHASE`` clear
       (:doc:`interface`, Capture interface)
     - A phase error in slot 8 of a block on an idle, locked input with ``IRQ_STATUS`` cleared
       and ``IRQ_ENABLE`` at 0x2, then ``rst_n`` about 12 cycles later for 18 cycles. Once the
       error's own bound has passed, and again once ``RUNNING`` is set, ``PHASE`` must read 0 and
       ``irq`` must be low. After samples lock the block again, ``PHASE`` must read 1 within the
       bound counted from the lock, with ``irq`` high, and a clear must leave both low, also two
       blocks later
     - One error, with ``rst_n`` in cycle 29 of its block. The rule has no narrow window
   * - ``reset_apb``
     - A configuration write reaches the compute domain if ``presetn`` falls less than about two
       ``clk`` cycles before the end of its access cycle, and applies there only until the reset
       configuration arrives (:doc:`interface`, Ordering and collisions)
     - ``SHIFT`` written from 7 to 10 while one block of samples repeats, with ``presetn``
       falling 0.3 ns before the end of the write's setup or access cycle and rising 4 ``pclk``
       cycles later, then a ``TAP`` read at once. After a fall in the setup cycle every output
       block must be at ``SHIFT`` 7. After a fall in the access cycle a block that takes
       ``SHIFT`` before the ``TAP`` read ends may be at 10, and every later block must be at 7
     - Six falls in each cycle, with the next ``clk`` edge 0.06 to 0.87 ns after the fall in
       steps of about a sixth of a ``clk`` period
   * - ``fullscale``
     - A block is shifted by one ``SHIFT`` (:doc:`interface`, Ordering and collisions)
     - ``SHIFT`` written from 4 to 6 after a lock on one block of samples of 300 to 2,000. The 32
       outputs of block 0 must all be at ``SHIFT`` 4 or all four times that
     - The write's time after lock bisected to under 0.9 ``clk`` cycles, then 11 writes 0.4
       cycles apart across that point
   * - ``windows``
     - The error unit holds a training access off only while it reads the words of a training
       block (:doc:`interface`, Ordering and collisions)
     - Unchecked random samples in every slot: plain blocks with ``CTRL.ADAPT_EN`` at 1, then a
       training window with ``ADAPT_EN`` at 0, then ``ADAPT_EN`` set inside the same window. With
       the handshake idle, no ``TRAIN`` access outside training blocks may take more than 5 wait
       states, and some access in training blocks must
     - Setup cycle at each of the 64 block positions, for reads and for writes, in each of the
       three kinds of block

The phase errors slide over a ``pclk`` period because the APB side sees each event through a
synchronizer in ``pclk``, and two events that fall in one period are the case to catch.

The phase error cut by ``rst_n`` is read clear 104.2 ns after the start of the cycle in which
``in_valid`` is high, or later, so that an error that the reset did not hold back would already
show. The lock starts block 0, so the testbench counts the bound after the lock from the cycle in
which the lock's sample is on the pins. That is the earliest reading of the first block start after
the lock, and the strictest.

The ``SHIFT`` check streams one block of 32 samples, each part 40 to 200 in size, again and again,
so that every output block is the same at one ``SHIFT``, and one at ``SHIFT`` 10 is exactly 8 times
one at 7 without reaching full scale. The reference block is taken at ``SHIFT`` 7 before the first
write, and a plain write of 10 and of 7 first shows that the two are told apart. The output stage
takes ``SHIFT`` in cycle 162 of a block (specification, Clock-domain crossing), and the testbench
judges each whole block by where that cycle falls. The ``TAP`` read is served only after the reset
configuration, so its end is a late bound on when that configuration arrived, which the ports do
not show. The write is driven 0.1 ns after each ``pclk`` edge, so that the register file takes the
setup cycle at the edge that ends it. Driven at the edge itself, as the other transfers are, the
master's drop of ``apb_sel`` after a setup cycle cut by ``presetn`` reached the register file at
that same edge in Verilator, and the write was never taken. Whether a write cut in its access cycle gets through depends
on the ``clk`` edges that take the fall and the write's transfer request, so the falls are placed
at six phases of ``clk``.

The position of a ``COMMIT`` is the ``clk`` cycle of its setup cycle, counted from lock, modulo
64. Up to 11 ``STATUS`` reads of two ``pclk`` cycles each, which must read ``BUSY`` as 0, stand
between a set's last ``TAP`` write and its ``COMMIT``, and move the ``COMMIT`` to a position that
no earlier one has taken. The chain ends once all 64 positions are taken, and fails if 150 sets do
not take them. A set's output blocks are checked from the first block whose products start after
its ``COMMIT`` ended (63 cycles after position 0) until a later ``COMMIT`` is set up before the
block's first output (166 cycles). ``model/gen_cases.py`` writes the sets and their output blocks
to ``tests/cases/tap_chain.*.hex``, and draws a bin again while a word of the set before or a unit
tap in its place would leave both output blocks unchanged, so that a word from another bank shows
at the output.

The ``COUNT`` check streams a tone at bin 4 of amplitude 1,500 against zero training words, so
that every error is a clipped copy of the output and the gradient sum of bin 4 grows by about
0.45 M a block (the model gives -444,975 for one block). A count of 19 blocks or more would
saturate it. The bound of 558 ns adds the
configuration transfer (64 ``clk`` cycles plus 8 ``pclk`` cycles), the wait for the input stage's
next block start (64 cycles), the 336 cycles from position 0 of an update's block to its taps
being active, 2 cycles of margin and 4 ``pclk`` cycles to the status bit.

A local register takes a write at the end of its setup cycle, and the ``FLOOR`` check counts that
edge as the time of the write. The reset of 30 cycles (28.2 ns) is shorter than three ``pclk``
cycles, so the transfers of the later rounds end after ``rst_n`` rises. Each round writes its own
floor (7320 plus the round), so that the words of an earlier pass cannot pass for this one.

The ``SHIFT`` check pulses ``rst_n`` before every write, so that each write meets the first block
after a lock, and picks among 150 lock slots and both neighbouring ``pclk`` edges the pair that
comes closest to the planned time. The bisection keeps a write that reached all of block 0 and one
that reached none of it. When they are less than a ``clk`` cycle apart, no arrival cycle between
them has gone untried.

The ``TRAIN`` sweep places its accesses like the tap chain, by the position of the setup cycle from
lock, modulo 64. Before each access it idles at least 4 ``pclk`` cycles, so that the acknowledge of
the access before has fallen, and up to 15, the fewest that take the setup cycle to a position not
yet covered. Each sweep ends once all 64 positions are covered, and fails if 256 accesses do not
cover them. A write gives its word the value that it holds. The interface allows 4 wait states
outside the read cycles of training blocks, or 5 with a late synchronizer, and the check holds the
accesses outside training blocks to 5. The run prints the most wait states at each position of the
setup cycle:

.. list-table::
   :header-rows: 1

   * - Blocks
     - Reads, wait states at positions
     - Writes, wait states at positions
   * - Plain, with ``ADAPT_EN`` at 1
     - 4 at 0 to 63
     - 4 at 0 to 63
   * - Flagged, with ``ADAPT_EN`` at 0
     - 4 at 0 to 63
     - 4 at 0 to 63
   * - Training
     - 7 at 6 to 15, 6 at 16 to 26, 5 at 27 to 36, 4 elsewhere
     - 7 at 6 to 13, 6 at 14 to 24, 5 at 25 to 34, 4 elsewhere

In training blocks the accesses set up at positions 6 to 36 reach the error unit while it reads the
block's 32 words, and wait for up to 32 ``clk`` cycles, which adds up to 3 wait states. A write is
served two cycles sooner than a read, so its window ends two positions earlier. With
``training_block`` of the error unit stuck at 1 (mutant 9 of the draw), applied by hand and run
with the error limit raised, plain and flagged blocks show the pattern of training blocks, and 78
of their 270 accesses take 6 or 7 wait states and fail the check.

Handshake wait states
~~~~~~~~~~~~~~~~~~~~~

An access to a tap, gradient, power, training or commit register (a compute access) goes through
the handshake. The testbench holds it to 12 wait states when no configuration transfer can be
ahead of it, and to 24 when one can. These are the figures of :doc:`interface` (APB interface)
for synchronizers that take their input one edge late, at the nominal clocks, and the testbench
takes them as constants. The ``TRAIN`` sweep of the ``windows`` run also holds each training
access outside training blocks to 5 (section Timing windows).

A configuration write (``CTRL`` to ``FLOOR``) and the end of ``presetn`` each queue a
configuration transfer. The testbench cannot see the handshake, so it counts an access as behind
a configuration transfer when its setup cycle begins less than 30 ``pclk`` cycles after the setup
cycle of such a write or after ``presetn`` rises. An access set up within 4 cycles of either ends
within 24 wait states, and its request is sent only after that transfer, so the transfer is
through by then.

The ``reset_apb`` run places ``TAP`` reads right behind configuration transfers after its
``presetn`` storm, while its traffic keeps the tap multiply reading, so that each read also waits
for the tap multiply to reach its word. Each of eight rounds sets up three reads, each at once
after the last APB transfer of one of these:

* one configuration write;
* two configuration writes back to back, so that one transfer is in flight and one is queued;
* ``presetn`` and then a configuration write as the first transfer, the interface's worst case.

The writes give ``SHIFT`` and ``STEP`` the values that they hold, so the stream does not change,
and every read must return the unit tap. The bins and the phase of ``presetn`` change from round
to round. Every run prints the number of compute accesses of each class and the most wait states
that each took.

Results
-------

``signoff run signoff/fde.toml --only lock,design,bench,coverage -j 4`` passes on the RTL of
this commit, and all twelve runs end with ``BENCH PASS``. The timing-window checks print these
lines:

.. list-table::
   :header-rows: 1

   * - Run
     - Log lines
   * - ``gaps``
     - ``PHASE set by 30 of 30 pairs of phase errors``
   * - ``tapload``
     - ``tap chain: 65 sets, COMMIT followed at once by TAP writes at 64 of 64 block positions``
       and ``tap chain: 65 sets, each matched by its output blocks, the last read back``
   * - ``count1``
     - ``first UPDATE at COUNT 1 393 ns after the write`` (the bound is 558 ns) and ``no gradient
       sum saturated after COUNT was lowered``
   * - ``reset_compute``
     - ``FLOOR 7320 written 10.5 ns into rst_n: all 64 POWER words read 7320``, and the same for
       each of the other seven writes, 17.0 to 27.7 ns into the reset
   * - ``reset_compute``
     - ``PHASE read clear 107.1 ns after the error (bound 103.3 ns), and again 257.8 ns after it
       with RUNNING set`` and ``PHASE of the cut block read set 25.8 ns after the lock, bound
       103.3 ns``
   * - ``reset_apb``
     - ``SHIFT cut by presetn: 141 blocks judged, the write applied in 4 of 6 cuts in the access
       cycle (in at most 2 blocks) and in 0 of 6 in the setup cycle``
   * - ``fullscale``
     - ``SHIFT reaches block 0 when written up to 128.53 ns after lock, and not from 128.66 ns``
       and ``SHIFT written at 30 points around the first block after lock, 0 split the block``
   * - ``windows``
     - ``TRAIN reads in plain blocks at 64 of 64 positions in 70 accesses, wait states 4 at
       0-63``, the same for writes and for flagged blocks, and ``TRAIN reads in training blocks at
       64 of 64 positions in 70 accesses, wait states 4 at 0-5, 7 at 6-15, 6 at 16-26, 5 at 27-36,
       4 at 37-63``

A ``SHIFT`` write cut by ``presetn`` in its access cycle reached the compute domain in the four
cuts whose next ``clk`` edge came 0.38 ns or more after the fall, which is after the end of the
access cycle, and ``SHIFT`` 10 then reached 2 blocks (at 0.38 ns) or 1 block (at 0.55 to
0.86 ns). With the next edge 0.06 or 0.24 ns after the fall it did not, and a fall in the setup
cycle never let it through. Every block after the ``TAP`` read was at ``SHIFT`` 7. The phase error
cut by ``rst_n`` was not reported before the lock, which came 254 ns after ``rst_n`` rose, and
``PHASE`` read set 25.8 ns after the lock.

The compute accesses of the twelve runs took these wait states:

.. list-table::
   :header-rows: 1

   * - Compute access
     - Accesses
     - Most wait states
     - Limit
   * - No configuration transfer ahead
     - 10,294
     - 10
     - 12
   * - Behind a configuration transfer
     - 191
     - 19 in ``reset_apb``, at most 12 in the other runs
     - 24
   * - ``reset_apb``, right behind one write
     - 8
     - 13
     - 24
   * - ``reset_apb``, right behind two writes
     - 8
     - 18
     - 24
   * - ``reset_apb``, right behind ``presetn`` and a write
     - 8
     - 19
     - 24

The reads of the last three rows are counted in the second row as well. A read right behind one
write already takes more than the 12 wait states allowed with no transfer ahead, and the worst
case reaches the interface's 19.

The twelve runs take 7 to 11 s of simulator wall time as the machine's load varies, of which the
tapload run takes 2.5 to 4 s, most of it for the 300 us of its tap chain. The ``TRAIN`` sweep
adds 54 us of simulated time to the windows run, which takes 0.9 to 1.5 s with it and 0.6 to 0.9 s
without it. The table gives the figures of run ``signoff-7``, the whole sign-off of release 1.2's
layout at commit ``4fa7e6f``, in which the bench, coverage and mutants checks passed, and the
mutant counts of run ``mutants-9`` (``runs/mutants-9.rst``) at commit ``3bfb134``, whose bench and
coverage figures are the same.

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
     - 99.3% and 98.5% (1,409 of 1,419 lines, 636 of 646 branches)
     - At least 90%
   * - Mutants caught
     - 28 of 30 general, 17 of 20 control (27 of 30 in ``signoff-7``)
     - At least 26 and 14

In the converge run the residual error power falls from 310,638,209 to 1,222,912 (24.0 dB), the
same as the model's. In the workload run the testbench made 80 ``STATUS``, 27 training, 27 tap,
26 local and 26 refused gradient or power reads beside the stream, and the compute accesses among
them took at most 10 wait states.

In run ``signoff-7`` the bench also passed on the synthesized and final netlists from three random
starts and from all ones (``gatesim``), and the final netlist was proved equal to the synthesized
one and to the RTL in mode ``func``, with ``scan_en`` and ``test_mode`` low. The scan flush shifted
a pattern through all eight chains of the final netlist, and the four-state simulation of the final
netlist found no unknown control output after reset. The scan outputs are known there because each
passes through an AND gate with ``scan_en``. Without that gate they were unknown (run
``signoff-1``), since no scan flop has a reset.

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
   * - Hand-off views, shift models
     - each functional model renamed as the shift model of its corner, so that no scan port has an
       arc, in ``make signoff``
     - no setup and hold checks at ``scan_in[0]`` in ``clk``

Surviving mutants
-----------------

Five mutants of the draw survive in run ``mutants-9`` (``runs/mutants-9.rst``), which caught 28
of 30 general and 17 of 20 control mutants at commit ``3bfb134``. All five were also drawn and
survived in release 1.1, where each was run against all twelve runs with the earlier workload and a
per-cycle hash of every output port was compared with the unmutated design's. That is evidence from
simulation, not a proof. A sixth, ``training_block`` of the error unit stuck at 1 (mutant 9),
survived in run ``signoff-7``. It makes the error unit read the training words in every block, so
that a training access in a block that is not a training block waits for the read window. The
``TRAIN`` sweep of the ``windows`` run (section Timing windows) catches it.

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
* A configuration change during a stream is tested only for ``SHIFT`` and ``COUNT``.
* The phase-error pairs are read two blocks and 8 ``pclk`` cycles after the second error, so how
  soon ``PHASE`` is set is not checked.
* In the tap chain, the ``STATUS`` reads that place a ``COMMIT`` stand between a set's last
  ``TAP`` write and its ``COMMIT``. A position counts the setup cycle of the ``COMMIT`` transfer,
  not the cycle in which the compute domain serves it. Only the last set is read back from
  ``TAP``, and the others are checked at the output.
* ``COUNT`` is changed once, from 15 to 1 at position 9 of a count. The gradient sums are read
  after the window, so they are those of its last count. A first update that applied a long sum
  shows only through a missing or late ``UPDATE``.
* The ``FLOOR`` check writes while ``rst_n`` is asserted. A write after ``rst_n`` rises and before
  ``RUNNING`` rises is not checked, and no other configuration register is written during the
  reset.
* Only ``SHIFT`` is written in a transfer that ``presetn`` cuts, and ``presetn`` falls 0.3 ns
  before the end of the setup or access cycle only. The ports do not show when the reset
  configuration arrives, so a block may keep ``SHIFT`` 10 until the ``TAP`` read behind it has
  ended, and a write that applied for up to that long would pass.
* The phase error cut by ``rst_n`` is one case, in slot 8 of its block. ``PHASE`` is read clear
  twice before the lock, not in every cycle up to it.
* Only ``SHIFT`` is swept around the first block after lock. The other registers that a unit
  takes at once until its first block are not.
* Gate-level simulation of the synthesized and final netlists runs in the full sign-off, not in
  continuous integration.
* The wait-state limits are the interface's figures for the nominal clocks. The runs move
  ``pclk`` by up to 0.9% from 10 ns, and the limits are not scaled for that.
* RTL simulation cannot make a synchronizer take its input one edge late, so the cases behind
  the limits of 12 and 24 are not simulated. The runs reach 10 and 19, the interface's figures
  without late synchronizers.
* The interface gives one figure for an access behind one or two configuration transfers, so an
  access behind one is held to 24 as well.
* An access set up late in the 30-cycle window after a configuration write or ``presetn`` is held
  to 24 wait states even when no transfer is left ahead of it.
* The ``TRAIN`` sweep runs over blocks that are all of one kind. Accesses at the end of a window,
  where the read cycles of its last training block fall in the plain blocks after it, are not
  swept, and the limit of 5 is held only in that run's sweep.

Saturation status
-----------------

From release 1.2 the block has ``IRQ_STATUS.OUT_SAT`` (bit 3) and ``IRQ_STATUS.TAP_SAT`` (bit 4),
with their enables in ``IRQ_ENABLE`` (:doc:`interface`, section Saturation status). Their cases
are in ``tests/cases/sat`` and run in the twelve runs of the testbench.

The runs are those of release 1.1, and the new cases are folded into them. Every check of release
1.1 stays, with two changes that the new bits force: ``IRQ_ENABLE`` reads back 0x1F after a write
of all ones, and a read that compares the whole of ``IRQ_STATUS`` leaves bits 3 and 4 to the
saturation checks below.

Events
~~~~~~

For each block of a case the model records whether a sent output part is 0x7FFF or 0x8000, and
whether a tap product part is +16,383 or −16,383, clipped or not. It also records the block after
the stream, which holds the stream's last samples and zeros and is still multiplied.
``model/gen_cases.py`` writes these flags, one word a block, to ``tests/cases/sat/NAME.sat.hex``
for every case, and writes the vectors of the new cases to ``tests/cases/sat``. The files of
release 1.1 in ``tests/cases`` come out of the generator byte-identical.

The testbench takes ``OUT_SAT`` events at the ports. An ``out_valid`` cycle with a part at a clip
level belongs to the block of its input sample, and at the end of each case these blocks must
equal the model's. ``TAP_SAT`` events cannot be seen at the ports, so the testbench takes them
from the model's flags and times them from the case's first sample, which locks the block.

Bounds
~~~~~~

The specification bounds a set at 65 ``clk`` plus 4 ``pclk`` cycles (101.2 ns) after the ``clk``
cycle of a block's last saturated part. The testbench applies it to each block of input samples.

.. list-table::
   :header-rows: 1

   * - Bit
     - A set can be read after
     - A set must be readable by
   * - ``OUT_SAT``
     - 1 ``pclk`` cycle after the block's last output at a clip level
     - 65 ``clk`` + 4 ``pclk`` cycles after the block's last output at a clip level
   * - ``TAP_SAT``
     - 126 ``clk`` + 1 ``pclk`` cycles after position 0 of the block arrives
     - 231 ``clk`` + 4 ``pclk`` cycles (257.4 ns) after position 0 of the block arrives

The ``TAP_SAT`` bound comes from the block timing and the latency, because the testbench cannot
see when a product is formed. The forward transform needs all 64 samples of its window before the
first bin, and position 31 arrives 62 cycles after position 0, so the first product of a block
comes at least 63 cycles after position 0, and the last, one a cycle, at least 126. Every output
of the inverse transform depends on all 64 products of its block, so the last product is formed
before the block's first output leaves, 166 cycles (the constant latency) after position 0. The
specification's 65 ``clk`` and 4 ``pclk`` cycles from there give 231 ``clk`` and 4 ``pclk``
cycles. The design forms its products about 20 cycles before the first output, so this bound is
that much looser than the design's own.

Checks
~~~~~~

For each bit the testbench keeps the time of the last clear and the events since. A clear is a
write of 1, taken in the ``pclk`` cycle in which the register file decodes it, or the end of
``presetn``. Every read of ``IRQ_STATUS`` in every run is checked:

* The bit must read 1 once an event that surely came after the clear has passed its bound.
* The bit must read 0 when no event can have set it since the clear. A set in the cycle of the
  clear counts, since it wins.
* Between the two, either value passes.

``irq`` is checked at every falling edge of ``pclk`` against ``IRQ_ENABLE`` as last written. It
must be low while no bit is enabled, high one cycle after an enabled saturation bit must be set,
and low when no enabled saturation bit can be set and bits 0 to 2 are not enabled.

Resets and traffic that no model follows change what the events require, as the specification's
section Release 1.2: saturation status states for the resets.

.. list-table::
   :header-rows: 1

   * - Cause
     - Effect on the events
   * - ``presetn``
     - Events up to 2 ``clk`` cycles after it rises are dropped. Events in the 4 ``pclk`` cycles
       after it rises may or may not set the bit
   * - ``rst_n``
     - Events of blocks that the reset stops are dropped, and a block that it cut may or may not
       have saturated. A set that was not yet readable must be readable 230 ``clk`` cycles plus
       the bound after the next lock, when the kept flag reports
   * - Unchecked traffic (the random samples of release 1.1's runs)
     - The model's flags of the blocks that it joins may or may not hold. Where the I and Q
       magnitudes of the last 64 slots add up to 46,000 or more, a ``TAP_SAT`` may be set within
       the next 230 cycles and the bound. Below that sum no tap can bring a product part to
       ±16,383, because the forward transform scales by 8/64 and no tap exceeds 2.83 in magnitude

The release probe reads ``IRQ_ENABLE``, writes it back with bits 4 and 3 set, requires both to
read back as 1, and restores the old value. ``irq`` must follow each write one ``pclk`` cycle
later, as the status read before the probe and the enables give it.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - New case
     - What it shows
   * - ``workload``
     - workload
     - The busiest traffic sets both bits. Both are cleared four times while the stream
       saturates, and each time both read set again within their bounds. The release probe runs
       with both bits set, with ``IRQ_ENABLE`` at 0 and with ``UPDATE`` enabled
   * - ``converge``
     - converge
     - The model finds no saturation in the run. Bits 3 and 4 read 00 every 8 blocks of the
       stream (27 reads) and after it, and a release probe with neither bit set leaves ``irq`` low
   * - ``edges``
     - ``sat/single``
     - Clean traffic with one output at a clip level in block 8 and one tap product at +16,383 in
       block 24. ``OUT_SAT`` sets while only ``TAP_SAT`` is enabled and ``irq`` stays low, then
       ``irq`` follows the ``OUT_SAT`` enable both ways. Once cleared, ``OUT_SAT`` stays clear.
       ``TAP_SAT`` sets and raises ``irq``. Release probes run with each bit set alone
   * - ``fullscale``
     - ``sat/shift15``
     - ``CTRL.ADAPT_EN`` at 0 and ``SHIFT`` at 15 with full-scale random input, then a full-scale
       tone, so that every block saturates the output and every block of the tone the tap
       product. ``OUT_SAT`` sets with adaptation off (E2). About 60 clears of each bit slide over
       the ``pclk`` cycles between its sets, and after the 9 and 8 clears that met a set ``irq``
       stays high, so the set won. After the stream the last output stays on the port at a clip
       level and sets nothing
   * - ``gaps``
     - ``sat/positions``, ``sat/first_block``
     - Loud constant input cut by both resets, of which nothing is reported. One output at a
       clip level in each of the 32 positions of a block, three blocks apart, each of which sets
       ``OUT_SAT`` before it is cleared. A constant window whose only saturated product is the
       first of its block, and, with a tap of −2.0 at bin 0, a saturated first product of the
       first block after lock
   * - ``reset_apb``
     - ``sat/apb_reset``
     - ``presetn`` alone in block 27 of clean traffic, with both toggles at 1 after one saturated
       block each. Both bits read 0 at the first access after the reset and 8 times more, then
       the saturated blocks 44 and 50 set both again
   * - ``reset_compute``
     - ``sat/compute_reset_pre``, ``sat/compute_reset_post``
     - ``rst_n`` alone in quiet traffic, with both toggles at 1 after one saturated block each.
       Both bits read 0 at the first access after the reset and through 12 reads of clean blocks
       after the next lock, then saturation sets both again. ``rst_n`` about 2 cycles after an
       output at 0x8000 in position 0 of a block cuts that block, and ``OUT_SAT`` reads set after the
       next lock while ``TAP_SAT`` stays clear
   * - Every run
     - Every case
     - The blocks with an output at a clip level are the model's, and every read of
       ``IRQ_STATUS`` and every ``pclk`` cycle of ``irq`` are checked as above

The saturated blocks of the new cases each reach one clip level alone: I or Q at 0x7FFF or
0x8000, or the real or imaginary tap product at +16,383 or −16,383. A square wave at bin 8, turned
by quarter turns, gives the tap product levels, because over a whole window one part of its bin 8
passes 16,383 while its samples stay below the output clip levels.

Results
~~~~~~~

In run ``signoff-7`` all twelve runs ended with ``BENCH PASS``, and the coverage and mutants checks
passed. The table gives its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Goal
   * - Simulator wall time of the twelve runs
     - 7.7 s
     - Under 40 s
   * - ``latency_cycles``
     - 166 in every run
     - At most 240, constant
   * - ``OUT_SAT`` set after a clear, least time left to its bound
     - 6.3 ns
     - At least 0
   * - ``TAP_SAT`` set after a clear, least time left to its bound
     - 69.0 ns
     - At least 0
   * - Line and branch coverage
     - 99.3% and 98.5%
     - At least 90%
   * - Mutants caught
     - 28 of 30 general, 17 of 20 control in run ``mutants-9`` (27 of 30 in ``signoff-7``)
     - At least 26 and 14

The least margins are measured with reads every 2 ``pclk`` cycles, so a set may have come up to
20 ns earlier. Both least margins are in the ``gaps`` run, which prints the least margin of each
bit at its end but not the case that gave it.

The draw of run ``signoff-7`` holds no mutant of the new logic, and none of its survivors (section
Surviving mutants) lies in it. Thirty changes to the new logic were therefore made by hand
in run ``eco1-bench`` (``runs/eco1-bench.rst``), on the RTL and testbench of that time with the
status bits applied as a patch, one at a time, and each was run through the twelve runs. They cover
each comparison constant, the ``out_valid`` and window terms, the flag restart and the toggle
condition of both units, both cancels, and the APB side's edge detectors, clear, enables, read data
and ``irq``. The runs catch 28 of them. The two that survive both open the tap window before the
first block after ``rst_n``, one by removing the window from the event and one by inverting the
window's reset value.

What is not covered
~~~~~~~~~~~~~~~~~~~

* Within its bounds the time of a set is not checked. A set that came at the saturated part
  instead of at the block boundary would pass, unless it came before the earliest set in the
  table above.
* The ``TAP_SAT`` bounds are looser than the design's by about 20 cycles at each end, since no
  product can be seen at the ports.
* The tap window before the first block after ``rst_n`` is not tested. After a compute reset the
  multiply pipeline still holds stale spectra, but no input that the testbench found leaves a
  product at ±16,383 there by the time of lock, so a window that opened early would go unnoticed.
* A ``TAP_SAT`` of a block cut by ``rst_n`` is allowed but not required to report after the next
  lock, because the testbench cannot tell whether the product was formed before the reset.
  ``OUT_SAT`` is required to.
* The cancel of a block's collected events is tested with both resets, in the ``gaps`` run.
  ``presetn`` alone is applied in clean blocks only.

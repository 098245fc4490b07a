Bossage-FDE specification
=========================

Bossage-FDE removes the frequency response that fiber dispersion and laser chirp leave on one
optical receiver of the analog fronthaul remote unit. It takes one complex sample every second
cycle of a 1.0625 GHz clock from the capture block, equalizes it with 64-point overlap-save blocks
in the frequency domain and hands it to the polyphase channelizer at the same rate after a
constant delay. During training windows that the capture block flags, block LMS adapts the 64
complex taps against a training sequence that software has loaded.

The block is hardened flat on ASAP7 as one level named ``fde``. This document is the
specification that the RTL, the reference model (``model/fde_model.py``) and the testbench are
written against. Port and register details are in :doc:`interface`.

Sample path
-----------

The sample path runs at one sample per cycle inside the block, because each transform takes a
new 64-point block every 64 cycles while 32 new samples arrive in the same time. Every unit runs a
fixed schedule that the input cadence sets, with no stalls and no backpressure.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Input stage
     - ``fde_input``
     - Slot timer, overlap ring (64 words), window detection and block classification
   * - Forward transform
     - ``fde_fft``
     - 64-point radix-2\ :sup:`3` single-path delay feedback, decimation in frequency, natural
       order in, bit-reversed order out
   * - Tap multiply
     - ``fde_tapmul``
     - Multiplies each bin by its active tap, holds the four tap banks
   * - Inverse transform
     - ``fde_ifft``
     - Transposed form of the forward transform with conjugate twiddles, bit-reversed order in,
       natural order out, last stage computes only the 32 valid outputs
   * - Output stage
     - ``fde_output``
     - Programmed left shift and saturation, 16-word rate buffer, output registers
   * - Adaptation engine
     - ``fde_adapt`` with ``fde_error``, a second ``fde_fft`` and ``fde_gradient``
     - Error against the training sequence, error transform, gradient and power accumulation,
       tap update
   * - Register file
     - ``fde_regs``
     - APB3 slave, configuration, interrupt, clock-domain handshake

The forward and inverse transforms use opposite decimations, so the bit-reversed spectrum goes
from one to the other without a reorder buffer. The inverse transform's 32-word RAM is therefore its
last delay line.

Slots, lock and blocks
~~~~~~~~~~~~~~~~~~~~~~

After the initialization pass the input stage waits for the first cycle in which ``in_valid`` is
high. That cycle starts slot 0 and position 0 of block 0, and the block is then locked to the
input. A slot starts every second cycle from then on, until the next compute reset. The input
stage samples ``in_valid``, ``in_i``, ``in_q`` and ``in_train`` only in the first cycle of a slot.

* A slot whose first cycle has ``in_valid`` high carries a sample.
* A slot whose first cycle has ``in_valid`` low is empty. Its sample is written to the ring as
  zero, and its output is computed but not flagged.
* ``in_valid`` high in the second cycle of a slot is a phase error. The sample is dropped and
  ``IRQ_STATUS.PHASE`` is set within the bound that section Block events gives, however many
  errors come and however close together they are.

Block ``b`` consists of slots ``32b`` to ``32b + 31``. Position ``p`` of block ``b`` arrives
``64b + 2p`` cycles after lock. The capture block can pause for any number of whole slots, and
the timer runs on through the pause.

Latency and output
~~~~~~~~~~~~~~~~~~

``out_valid`` repeats the sampled ``in_valid`` exactly ``L`` cycles later, where ``L`` is a
constant of the design. For each sample taken in cycle ``c`` there is one cycle ``c + L`` in
which ``out_valid`` is high and ``out_i`` and ``out_q`` carry its output. Between valid cycles the
output registers hold their value. The requirement is ``L`` at most 240 cycles. The cycle budget
below gives ``L``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles after position 0 of a block
   * - Forward transform reads its first ring word
     - 3
   * - Forward transform output, bin position 0
     - 3 + 77 = 80
   * - Inverse transform output, valid sample 0
     - about 80 + 6 + 77
   * - Output stage, sample 0 leaves the block (``L``)
     - 166

Each transform takes 77 cycles from its first input to its first output, so
``L = 77 + 77 + 12 = 166`` cycles, 74 cycles inside the limit.

Output sample ``p`` of a block leaves the inverse transform once a cycle and the block at
``L + 2p``, so the rate buffer holds at most 16 samples.

Number formats
--------------

All rounding in the datapath is to the nearest value with ties to even. For an integer ``v``
and a shift ``s`` of at least 1, ``rhe(v, s)`` is ``v / 2^s`` rounded so. A complex value is a
pair (I, Q). Saturation clamps each part separately.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Input I and Q
     - 12-bit two's complement, placed at bits 14 to 3 of a 16-bit word (the value times 8)
   * - Transform data
     - 16-bit I and Q, each radix-2 butterfly output halved with ``rhe(·, 1)``
   * - Twiddles
     - 14-bit I and Q with 12 fraction bits, ``round(4096 cos θ)`` and ``round(4096 sin θ)``
   * - Twiddle product
     - ``rhe(dr·wr − di·wi, 12)`` and ``rhe(dr·wi + di·wr, 12)``
   * - Taps
     - 14-bit I and Q with two integer bits (1.0 is 4096), saturated to −8192 … 8191 on update
   * - Tap product
     - As the twiddle product, then saturated to ±16,383
   * - Output
     - Left shift by ``SHIFT`` (7 gives unity gain at full scale), saturated to 16 bits
   * - Error
     - Training sample minus output, saturated to ±16,383
   * - Gradient sums
     - 24-bit I and Q, saturated
   * - Smoothed power
     - 16-bit unsigned

The input stage can reach −16,384 in each part (an input of −2048), while the tap product and
the error are held to ±16,383. The largest magnitude at a transform input is therefore 23,170.5,
for (−16,384, −16,384). A butterfly halves and a rounded twiddle has magnitude at most 1.00012, so
no transform value can leave 16 bits. The model asserts this at every stage.

Forward transform
~~~~~~~~~~~~~~~~~

Take the 64 input values as an array ``a[p]``, where ``p`` has the bits ``p5`` (most
significant) to ``p0``. Six butterfly stages with spans 32, 16, 8, 4, 2 and 1 act on pairs
``(p, p + S)``:

.. code-block:: none

   a'[p]     = rhe(a[p] + a[p+S], 1)
   a'[p + S] = rhe(a[p] - a[p+S], 1)

After the first five stages every element is multiplied by a twiddle that depends on its
position:

.. list-table::
   :header-rows: 1

   * - After stage
     - Twiddle ``T(p)``
     - Kind
   * - 1 (span 32)
     - ``(−j)^(p5·p4)``
     - trivial
   * - 2 (span 16)
     - ``W8^(p3·(p5 + 2·p4))``
     - constant multiply by 2896
   * - 3 (span 8)
     - ``W64^((p mod 8)·bitrev3(p div 8))``
     - general, complex multiplier
   * - 4 (span 4)
     - ``(−j)^(p2·p1)``
     - trivial
   * - 5 (span 2)
     - ``W8^(p0·(p2 + 2·p1))``
     - constant multiply by 2896

Here ``W_M = exp(−2πj/M)``. Multiplying by 1 or −j is exact, so the hardware swaps and negates
instead. The output at stream position ``p`` is bin ``bitrev6(p)``, scaled by 1/64.

Inverse transform
~~~~~~~~~~~~~~~~~

The inverse is the transpose of the forward transform with conjugate twiddles. Its input is the
tap-multiply stream in bit-reversed order. The butterflies run with spans 1, 2, 4, 8, 16 and 32,
and the conjugates of the stage 5, 4, 3, 2 and 1 twiddles of the table above come between them,
in that order. Only the lower outputs of the last butterfly are computed, ``z[n] = rhe(a[n − 32] − a[n], 1)``
for ``n`` from 32 to 63, and output sample ``q`` of the block is ``z[32 + q]``. These are the
32 samples that overlap-save keeps.

Adaptation
----------

Training windows
~~~~~~~~~~~~~~~~

A slot is active when ``in_valid`` and ``in_train`` are both high in its first cycle. A training
window is a run of consecutive active slots. A window starts only after an inactive slot has been
seen since lock, so a run that is already active at lock is ignored. An empty slot ends the window.

The window index ``n`` of a slot is its position in the window, starting at 0. The output of a
slot with window index ``n`` has a training sample only when ``n ≥ D``, where ``D`` is the
programmed training delay (``DELAY``, default 16). That sample is the training RAM word at address
``(n − D) mod 256``. The delay lets the taps hold precursor as well as postcursor terms.

Block ``b`` is a training block when adaptation is enabled for it, all 32 of its slots are
active and in the same window, and the window index of its first slot is at least ``D``. The last
training block of a window is a training block whose successor is not one.

Error, gradient and power
~~~~~~~~~~~~~~~~~~~~~~~~~

For each output ``o`` of a training block, after the output shift and saturation, the error unit
forms ``e = sat(T − o, ±16,383)`` with the block's training sample ``T``. Training samples are
stored at output scale. The error transform, a second instance of the forward transform, takes 32
zeros followed by the 32 errors and gives the error spectrum ``E``.

The gradient unit reads the same block's input spectrum ``X`` (the forward-transform output,
kept for four blocks in the spectra RAM) and, for each bin:

.. code-block:: none

   pw   = (xr·xr + xi·xi) >> 14
   Pnew = max(FLOOR, Pold + ((pw − Pold) >>> 3))
   g    = (rhe(xr·er + xi·ei, 8), rhe(xr·ei − xi·er, 8))
   Gnew = sat24(g + (first ? 0 : Gold))

``>>>`` is an arithmetic shift, ``FLOOR`` the programmed power floor. ``first`` marks the first
training block of a count.

Counts and updates
~~~~~~~~~~~~~~~~~~

The training blocks of a count are numbered by their position in it, ``0, 1, …``. A count starts
with the first training block of a window and with the training block after an update. With
``C = COUNT + 1``, a count ends with an update at its first block whose position is at least
``C − 1``, or at the last training block of the window. Each block is judged with the ``C`` that
the input stage applies at its start, so a ``COUNT`` lowered in mid-count ends the count at the
first block that applies it if that block's position is already at least the new ``C − 1``. With
a constant ``COUNT`` the training blocks ``t = 0, 1, …`` of a window update when
``t mod C = C − 1``. The count restarts with every window (and after any block that is not a
training block, which can only happen when adaptation is disabled in mid-window), and a window
that ends early still updates. Power smoothing and gradient accumulation run only in training
blocks.

An update computes, for each bin, with ``m`` the position of the leading one of ``Pnew`` (0 when
``Pnew`` is 0 or 1):

.. code-block:: none

   delta = rhe(Gnew, STEP + m)        (delta = Gnew when STEP + m = 0)
   tnew  = sat14(tsource + delta)

The step is therefore ``2^−(STEP + m)``, normalized per bin by its smoothed power.

Tap banks
~~~~~~~~~

The tap RAM holds four banks of 32 words. Word ``w`` of a bank holds bin ``bitrev5(w)`` in bits
27 to 0 (I in 13 to 0, Q in 27 to 14) and bin ``bitrev5(w) + 32`` in bits 59 to 32, so the tap
multiply reads one word for the two bins that arrive on consecutive cycles. Two pointers select
the banks:

* ``ACTIVE`` is the bank that the tap multiply reads.
* ``SOURCE`` is the newest tap set, complete or being written. Initialization sets it and
  ``ACTIVE`` to bank 0, and every update and every commit set it.

An update reads ``SOURCE`` and writes the lowest-numbered bank that is not ``ACTIVE``, not
``SOURCE`` and not waiting to become active. It sets ``SOURCE`` to that bank when it starts, because it writes each bin pair at
least 64 cycles before the next update reads it. The bank that an update on training block ``b``
writes becomes ``ACTIVE`` at the start of the tap multiply of block ``b + 4``. Every block is
therefore multiplied by one complete tap set, and new taps are in force one block and 50 cycles
inside the requirement of the fifth block. Updates in consecutive blocks are allowed with any count from 1.

.. list-table:: Update budget, cycles after position 0 of the last training block ``b``
   :header-rows: 1

   * - Event
     - Cycle
   * - Last error written to the error transform
     - 196
   * - Error spectrum leaves the error transform
     - 210 to 273
   * - Last new tap written
     - 286
   * - Tap multiply of block ``b + 4`` reads its first word
     - 336

Software can load a tap set while adaptation is disabled and idle. Writes go to the load bank,
the lowest-numbered bank that is neither ``ACTIVE`` nor ``SOURCE``, and ``COMMIT`` makes it the
``SOURCE`` and, at the next tap-multiply block start, the ``ACTIVE`` bank. Until the tap
multiply starts its first block after lock, and so at any time before lock, it becomes ``ACTIVE``
at once. The next update then starts from the loaded taps.

While a commit waits for its block start, the load bank is not yet the one that follows the
commit, so a ``TAP`` write or ``COMMIT`` that reaches the compute domain then is held until that
block start and served in the next cycle. Every ``TAP`` write after a ``COMMIT`` therefore lands
in the bank that the next ``COMMIT`` makes active. The block start lies at most 64 ``clk`` cycles
after the commit was served, and the next job cannot reach the compute domain before the commit's
acknowledge has crossed to ``pclk``, so a held job still ends within the 64-cycle service.

``STATUS.BUSY`` is set from the cycle after the compute domain takes ``CTRL.ADAPT_EN`` = 1.
Disabling adaptation stops new training blocks only. Updates in flight finish, and ``BUSY`` stays
set until the last of them is active. After the compute domain takes ``ADAPT_EN`` = 0, ``BUSY``
clears within two cycles, but not before cycle 342 counted from position 0 of the last block ``b``
whose start took ``ADAPT_EN`` = 1. That cycle comes 340 cycles after the input stage took
``ADAPT_EN`` in cycle 2 of the block. The last update that block ``b`` can start becomes active in
cycle 335, when the tap multiply starts block ``b + 4``, so ``BUSY`` clears 7 cycles later. Tap
writes and commits are refused while ``BUSY`` is set.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Value
   * - ``clk``
     - Compute clock
     - 941 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 10 ns in both modes
   * - ``rst_n``
     - Compute reset, active low, asynchronous at the pin
     - Minimum low time 4 ``clk`` cycles
   * - ``presetn``
     - APB reset, active low, asynchronous at the pin
     - Minimum low time 3 ``pclk`` cycles
   * - ``func``
     - Mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - Mode
     - ``scan_en`` = 1, ``test_mode`` = 1, both clocks at 100 MHz

Each reset pin goes through a two-flop synchronizer in its own clock. The compute reset then
drives a registered tree, one register for each unit at the top and copies inside each unit, so
that no register of the tree drives more than 24 loads. Only control flops are reset. Datapath
flops and RAM contents are not.

The minimum low time of ``rst_n`` covers one cycle for the synchronizer to sample it and the
tree's clocked stages. A shorter pulse may be missed. The reset clears every control flop of the
compute domain: the timer and lock, the window detector, counts, tap-bank pointers, updates in
flight, the clock-gate enables and the compute half of the handshake. The clock-gated units get
their clock while the reset is asserted, because each gate enable includes the reset of the units
behind it. The configuration lives in the APB domain and survives.

After ``rst_n`` the compute domain asks for the configuration, which the APB side sends through
the handshake, and then runs a 128-cycle initialization pass. The pass clears the 64 ring words,
writes 1.0 to all 128 tap words (so every bank holds unit taps) and writes each gradient word with
zero sums and the programmed power floor. ``STATUS.RUNNING`` then rises, and the input stage waits
for lock. Samples offered before lock are ignored.

The compute domain asks for the configuration only once its reset has ended. A configuration
transfer that was already waiting then may hold values from before a write made during the reset,
so it is applied without starting the pass, and the APB side sends the configuration again. The
pass therefore uses the configuration as it stands when the APB side sends it, between the moment
``rst_n`` rises and 9 ``pclk`` cycles later. The latest case is a transfer that was waiting: the
compute domain leaves its reset and answers it within 6 ``clk`` cycles after ``rst_n`` rises, and
its acknowledge must rise and fall through the ``pclk`` synchronizer before the APB side sends
again, 6 ``pclk`` cycles and 2 more when both crossings resolve one edge late, 85.6 ns in all. A
``FLOOR`` write whose transfer ends before ``rst_n`` rises is written by the pass. One whose
transfer starts 9 ``pclk`` cycles or more after ``rst_n`` rises is not, and one in between may be
either. A configuration transfer that arrives while the pass runs waits until ``RUNNING`` rises,
so the pass writes one floor into every gradient word. A ``FLOOR`` that misses the pass applies
from the gradient unit's next block start, and ``POWER`` reads the floor of the pass until the
first training block.

``presetn`` returns every register to its reset value and, through a synchronized copy in
``clk``, cancels a compute-side service in progress. The sample path keeps running. The reset
configuration is then sent again and applied at the next block boundary, which disables
adaptation. The minimum low time of ``presetn`` covers the APB synchronizer and the compute-side
synchronizer of the cancel.

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

Configuration, software accesses to compute resources and status cross between ``pclk`` and
``clk`` through one four-phase request and acknowledge handshake with two-flop synchronizers. The
APB side holds the job (operation, address, write data) stable while the request is high, and the
compute side holds the response while the acknowledge is high. The APB side raises a new request
only while the synchronized acknowledge is low. Every compute-side service ends within 64 cycles.
Status levels cross through two-flop synchronizers, and events as toggles. The edge detector on
the APB side needs each toggle level to last at least two ``pclk`` cycles, so no toggle flips more
than once per block of 64 ``clk`` cycles. The ``UPDATE`` toggle flips only at a tap-multiply block
start that makes new taps active. ``PHASE``, ``OUT_SAT`` and ``TAP_SAT`` collect their events in a
block flag (section Block events).

Configuration registers are applied at a block boundary, so that every block is processed with
one configuration. The unit that uses a register takes it once in each block, in a fixed cycle of
its schedule. The table gives that cycle, counted from position 0 of the block. A value that the
compute domain holds in that cycle applies to the block, and one that arrives later applies from
the next block. With the handshake idle, the compute domain holds a written value from 3 to 5
``clk`` cycles after the write's transfer ends. A write made while an earlier configuration
transfer is in flight follows that transfer.

.. list-table::
   :header-rows: 1

   * - Register
     - Unit and use
     - Last cycle
   * - ``CTRL.ADAPT_EN``
     - Input stage, whether the block is a training block
     - 2
   * - ``COUNT``
     - Input stage, whether a count ends with the block
     - 2
   * - ``DELAY``
     - Input stage, the threshold ``D`` and the training address offset of the block
     - 2
   * - ``SHIFT``
     - Output stage, all 32 outputs of the block, taken before sample 0 passes the shifter in
       cycle 163
     - 162
   * - ``FLOOR``
     - Gradient unit, the power floor in the gradient pipeline of a training block
     - 214
   * - ``STEP``
     - Gradient unit, the step of an update in the gradient pipeline of a training block
     - 216

Until its first block after lock a unit takes the values at once, and it holds them from the
cycle in which the first value of that block reaches it. For the output stage that cycle is the
one in which sample 0 of block 0 passes the shifter, one cycle before its block timer becomes
active.

Clock gating and test
~~~~~~~~~~~~~~~~~~~~~

Two clock gates (``fde_clock_gate``, an ICG cell with ``test_mode`` on its test enable) stop the
error transform and the gradient unit when they hold no training block. Each enable is the
training flag delayed to that unit's own schedule. For the error transform it runs from the first
zero of a window's first training block until the last bin of its last training block has left
the transform. For the gradient unit it runs until the last tap of the last update is written.
The RAM wrappers and the logic that serves software and the initialization pass stay on the
ungated clock.

Scan is full, with eight chains. Chains 0 to 6 hold the compute domain and chain 7 the APB
domain, so no chain changes clock. Reset is synchronous, so every flop can be a plain scan flop.
The ASAP7 scan flop has only an inverted output, so every chain inverts at each flop. Each
``scan_in`` meets a port buffer. Each ``scan_out`` is driven by a port buffer behind an AND gate
that passes the chain's last flop only while ``scan_en`` is high: no scan flop has a reset, so
without the gate the scan outputs would be unknown after reset, and with it they are 0 in
functional operation, as the RTL ties them.

The scan ports carry the shift budget of 5 ns in both modes, each in the clock of its chain. In
mode ``func`` the paths from ``scan_in`` are cut and ``scan_out`` is held at 0 by its gate, so
there the budget constrains no path.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Use
   * - Overlap ring
     - fakeregfile_64x64
     - One raw sample a word. Written once a slot, read once a cycle
   * - First delay lines (3)
     - fakeregfile_32x46
     - Span-32 delay of the forward and error transforms, last stage of the inverse
   * - Taps
     - fakeregfile_128x64
     - Four banks of 32 words, two bins a word
   * - Gradient sums and power
     - fakeregfile_64x64
     - One bin a word: G I in bits 63 to 40, G Q in 39 to 16, power in 15 to 0
   * - Delayed input spectra
     - fakeregfile_128x64
     - Four banks of one block, two bins a word
   * - Training samples
     - fakeram7_256x32
     - 16-bit I in bits 15 to 0 and Q in 31 to 16

Every RAM sits behind a wrapper (``fde_ram_2p``, ``fde_ram_1p``), and its read data goes straight
into a register. The design never reads and writes one address in the same cycle. The macro views
are typical only, so timing applies a 10% derate to them.

Timing plan
-----------

At the slow corner (SS, 0.63 V, 100 °C) a 941 ps stage loses 28 ps of uncertainty, about 105 ps
of scan-flop clock to output and 30 ps of setup, and 5% on-chip variation on the rest. That
leaves about 690 ps of logic and wire with RVT flops. Each complex multiplier uses radix-4 Booth
partial products and one Wallace tree for each of its real and imaginary outputs, in three
pipeline stages, following the comparison of array, Wallace-tree and modified-Booth multipliers
in "Design of Arithmetic Systems in VLSI", Section 8.2. Five complex multipliers are built: one in
each transform, the tap multiply and the gradient product.

Block strobes, bank selects, stage counters, configuration bits and multiplier operands are
registered and replicated so that no compute register drives more than 24 loads. Each multiplier
tree gets its own copy of its operand registers. The arithmetic stages of the sample path are
balanced so that their worst setup slacks lie within 90 ps.

Timing margins
~~~~~~~~~~~~~~

Both mode constraints limit the slew of every clock path to 75 ps
(``set_max_transition -clock_path``), at each corner. The limit keeps a clock edge to a tenth of
the 941 ps period from rail to rail, 94 ps, which is 75 ps between the 10% and 90% points at
which the kit's Liberty measures slew. It lies well inside the clock slews over which the clocked
views are characterized, 5 to 320 ps for the flops and clock gates (SDFH, DFFHQN and ICG cells,
every flavour and corner) and 9 to 227 ps for the SRAM views. The SRAM tables hold the same
values at both ends, so only the flops respond to the clock slew. The table gives the LVT scan
flop at SS (SDFHx1, 2.88 fF load, 20 ps data slew).

.. list-table::
   :header-rows: 1

   * - Clock slew (ps)
     - Clock to output (ps)
     - Setup (ps)
     - Clock to output and setup (ps)
     - Hold (ps)
   * - 20
     - 72.9
     - 24.1
     - 97.0
     - 3.4
   * - 40
     - 77.5
     - 23.0
     - 100.5
     - 9.0
   * - 75
     - 82.8
     - 18.8
     - 101.6
     - 12.3
   * - 160
     - 91.4
     - 16.7
     - 108.1
     - 21.6

Against a 20 ps edge, a stage at the limit loses less than 5 ps of the period and needs 9 ps more
hold, while at 160 ps it would lose 11 ps and need 18 ps more. The tree's buffers (BUFx4, BUFx8 and BUFx12, LVT) have 1.33 to 1.53 times their
TT output slew at SS, so 75 ps at SS is about 49 to 56 ps at TT, inside the 60 ps to which
sign-off limits the clock slew at TT.

The SRAM views are typical only, with a flat hold of 50 ps at every input, and hold is signed
off at FF. From TT to FF the kit's cells shorten their delays to 0.79 of TT for a buffer (BUFx4,
LVT) and to 0.74 to 0.76 for a flop's clock to output (SDFHx1, LVT), so a 50 ps figure is
uncertain by 50 x (1 - 0.74) = 13 ps at FF. Every SRAM input therefore needs 13 ps of hold slack
beyond the 8 ps uncertainty at FF, in both modes. The flow repairs to it by carrying 21 ps of
hold uncertainty at the SRAM clock pins, and the flow's repair stage on the routed database
(``flow/eco.tcl``) repairs every hold path to 3 ps more. The read side needs no margin, since even
0.72 of the views' 218 ps from clock to read data is far above any register's hold requirement.

Sizing
------

The transform size is 64. The flow's synthesis of release 1.2's RTL gives 72,460 cells, 13,593 of
them flops (13,388 on ``clk``), in run ``signoff-7``, against an estimate of about 50,000. The flow
synthesizes the block flat, so the table below comes from a second synthesis of the same RTL that
keeps the units apart.

.. list-table:: Cells by unit (``scripts/unit_sizes.py``)
   :header-rows: 1

   * - Unit
     - Cells
     - In the complex multiplier
     - Flops
     - Share of cells
   * - Input stage
     - 1,335
     -
     - 388
     - 1.7%
   * - Forward transform
     - 17,140
     - 4,179
     - 2,835
     - 22.3%
   * - Tap multiply
     - 5,402
     - 4,103
     - 1,015
     - 7.0%
   * - Inverse transform
     - 16,648
     - 4,179
     - 2,783
     - 21.6%
   * - Output stage
     - 3,323
     -
     - 813
     - 4.3%
   * - Adaptation engine, error unit
     - 986
     -
     - 176
     - 1.3%
   * - Adaptation engine, error transform
     - 17,037
     - 4,179
     - 2,835
     - 22.1%
   * - Adaptation engine, gradient unit
     - 12,608
     - 4,726
     - 2,194
     - 16.4%
   * - Adaptation engine, control
     - 661
     -
     - 123
     - 0.9%
   * - Register file and handshake
     - 1,682
     -
     - 398
     - 2.2%
   * - Reset tree and initialization
     - 132
     -
     - 45
     - 0.2%
   * - Total
     - 76,954
     - 21,366
     - 13,605
     - 100.0%

``scripts/unit_sizes.py`` made this table from a synthesis of the same RTL with the flow's
settings that keeps each unit and each complex multiplier as a module. Its total of
76,954 cells is 4,494 (6.2%) above the 72,460 of the flat synthesis.

The difference comes from the module boundaries, which the mapper cannot optimize across, so use
the shares rather than the counts when you compare with the flat netlist.

The table is of release 1.2's RTL. You make it again with ``python3 scripts/unit_sizes.py`` once
the flow's synthesis has run (``make synth``). The second synthesis takes about 4 minutes at the
script's 4 threads, and the script prints the table.

The three transforms take two thirds of the cells, because each has a general complex
multiplier, two constant multipliers, six rounding butterfly stages and 31 words of delay line in
flops, with every stage registered for the 941 ps clock. The five complex multipliers alone are
over 21,000 cells with their operand copies and three pipeline stages, and the gradient unit adds
two squarers for the bin power. Flops make up 19% of the flat netlist, as pipeline registers,
delay lines and the register copies that keep every load count at 24 or below.

Layout brings the count to 79,549 placed cells (run ``signoff-7``). In run ``signoff-2``, which
placed 79,654, the flow removed the 2,774 buffers of synthesis and added 6,396 hold buffers,
1,988 clock-tree cells, 876 buffers from placement repair, 430 tie cells and 169 port and scan
port cells. About two thirds of the hold-buffer chains end on a scan input, because the flow
times the short scan connections between neighbouring flops.

The five complex multipliers and the gradient arithmetic do not shrink with the transform size.
A 32-point transform would save mainly delay-line flops and one butterfly stage in each
transform, and its memories (16-word delay lines, a 32-word gradient RAM of 64 bits) have no
macro in the kit. The size therefore stays at 64, and the memory list and macro power figures
are those of the 64-point design. The ceiling in the sign-off limits is 100,000 cells.

Floorplan
---------

The outline is a strip of 346.194 by 69.120 um (23,929 um2, 5.01:1) in run ``signoff-7``, with its
long edges north and south. Its size comes from the synthesized netlist: standard cells plus
macros over the core area give exactly 52% at the floorplan (``flow/outline.tcl``). The sample
path runs from west to east along the middle of the strip, and the macros stand against the long
edges in the order of the data flow.

.. list-table::
   :header-rows: 1

   * - Macro
     - Edge
     - Centre, fraction of the strip from the west
   * - Overlap ring
     - North
     - 0.13
   * - Forward delay line
     - North
     - 0.27
   * - Taps
     - North
     - 0.435
   * - Inverse delay line
     - North
     - 0.60
   * - Delayed spectra
     - South
     - 0.385
   * - Gradient sums and power
     - South
     - 0.53
   * - Training samples
     - South
     - 0.78
   * - Error delay line
     - South
     - 0.92

Every macro stands upright against its long edge, with its pin edge (the kit's macros have all
pins on one short side) facing the logic that drives its address: east for the overlap ring and
for the error transform's delay line, whose logic lies at the east end, and west for the rest.
A macro turned
along the edge would show its pins to the middle of the strip, but its pins then lie 48 nm apart
on M4, each needs its own via to M5, and the via pads break the M4 spacing rules against each
other and against the macro's own ground strip. The detailed router stalled there with about
3,600 markers (``runs/base-route-1.rst``). The upright taps and spectra RAMs take opposite edges
13 um apart, so that half of the strip height stays free at every point along it. Each macro has
a 1.5 um keep-out.

The capture pins are on the south edge in its west third, the channelizer pins on the north edge
in its east third, ``clk`` in the middle of the south edge, and APB, ``pclk``, the resets and the
scan ports on the west edge. Signals use M2 to M7.

The power grid has rails on M1 and M2, vertical straps on M9 at a 10.8 um pitch joined to the
rails by via stacks, and horizontal M8 straps over each macro. The M9 pitch must stay under the
shortest macro length less one strap, so that both nets cross every macro. The Power section
derives the pitch from the current of the busiest traffic. Over the upright macros, M5 straps
cross the macros' M4 supply stripes and meet the M8 straps in stacks of at most four rows of cuts,
since an M6 pad may be at most 640 nm wide.

A rail between a row's end and the first M9 strap of its net is fed from one side only. Clock
buffers draw more current than any other standard cell (about 28 to 38 uW each on the earlier,
milder workload), and one of them at such a rail end beside a macro gave a drop of 2.02%. After
the tree, each clock buffer that stands more than a quarter of the strap pitch beyond the last
strap of either net is moved just past that strap. On the final layout at the busiest traffic,
sign-off reads 1.22% on VDD, at such a rail end, and 1.16% on VSS, in mid-span at a macro's clock
buffer (run ``signoff-7``, section Power).

Each M9 strap joins the rails of its net through a via stack, two cuts across, at every
crossing, and the stack's M3 pad covers the M3 tracks beside it. A cell pin under or next to a
stack could only be reached by a pin via whose M3 pad broke the spacing to the stack's pad, and
the router could not clear those markers (14 in run ``signoff-3``). No cell stands there now:
each column of stacks gets a placement blockage 0.27 um wide (5.0% of the core width) until
routing is done, and the columns are then filled with fill cells, which have no pins. The M1
and M2 rails are joined by one cut every 0.54 um. At pdngen's own pitch they had 2.1 million
cuts, which filled the router's memory (``runs/route-keepout-1.rst``).

One clock tree is built for ``clk`` and one for ``pclk``, with the tree builder's own
clustering of the leaves, and a BUFx16f beside each clock pin drives the wire to the tree's
first buffer. The macros' clock pins are taken off before the tree is built, so that they do not
get a tree of their own ahead of the registers. Each macro then gets a BUFx16f beside the nearest
leaf buffer, driven from that leaf buffer's input, so that it sits at leaf depth without loading
a leaf. Its two clock pins load it with 50 fF. The tree builder sizes its buffers against the
Liberty limits rather than against the 75 ps clock-path limit, so after the tree every clock
driver whose loads see more than 60 ps at SS (placement parasitics) is upsized, in up to four
rounds, to at most BUFx24. In the layout before these steps, the macro buffers (then BUFx4) and
the ports' drivers gave clock slews of 100 to 190 ps at SS. The global router keeps the tree's
upper nets, which run tens of microns from one level to the next, on M5 to M7 (12 to 19
ohm/um), the layers with which the flow estimates clock wires. Laid on M2 to M4 in run
``signoff-4``, two of them gave 86 to 90 ps at leaf-buffer inputs at every corner, since M2 and
M3 have 36 to 46 ohm/um. The leaf nets keep the signal layers.

Power
-----

The workload run is the busiest sustained traffic that the interface allows: a sample in every slot,
random full-scale input, and a training block with an update in every block. Over its sustained
part, sign-off gives 121.69 mW at TT (run ``signoff-7``), of which 66.07 mW is in the standard cells
(15.30 mW in the clock tree). The other 55.62 mW is the macros' and is an estimate, the sum of two
figures. Their typical-only Liberty views give 44.12 mW, mostly from a flat 1.345 pJ at every edge
of each clock pin, charged in every cycle because the RAM clocks are never gated, and 0.129 mW of
leakage for each macro. Sign-off then adds the power that the sign-off limits state for each
instance, 1.5 mW for each two-port macro and 1.0 mW for the training RAM (11.5 mW in all). The
static IR drop is computed at the same power.

The grid is sized from the cells' current at that traffic, 94.4 mA at 0.70 V in run ``signoff-7``.
Each M9 strap feeds every rail of its net that it crosses through a via stack, 3,539 stacks on VDD
and 3,568 on VSS in the layout of that run, so a VDD stack carries 26.7 uA on average. A node's drop
has two parts: the drop across the stack that feeds its rail, about 58 ohm from the M2 rail to the
strap, and the drop along the rail, 27.9 ohm/um with M1 (70.4 ohm/um) and M2 (46.2 ohm/um) in
parallel. With a current of j per micron of rail, a span of pitch p between two straps drops
j·27.9·p²/8 at its middle. A rail end of length c, between the last strap and a macro's keep-out or
the die edge, is fed from one side only and drops j·27.9·c²/2, and its stack carries j·(p/2 + c).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Mean current per micron of rail (26.7 uA per 10.8 um)
     - 2.5 uA/um
   * - Longest rail end c at a 10.8 um pitch
     - 9.0 um
   * - Drop at that end, j·((p/2 + c)·58 + 27.9·c²/2)
     - j × 1,965 ohm·um
   * - Current per micron that keeps it within 2% (14 mV)
     - 7.1 uA/um
   * - Worst node of release 1.1's layout at the busiest traffic, run ``traffic-1`` (rail end of
       7.8 um beside the spectra RAM)
     - j = 5.5 uA/um, 72.7 uA in its stack, 4.2 + 4.7 = 8.9 mV

At 10.8 um the rail ends allow 2.9 times the mean current per micron. On release 1.1's layout the
worst node of the busiest traffic drew 2.2 times the mean, and sign-off read 1.27% on VDD and
1.12% on VSS. In run ``signoff-7`` sign-off reads 1.22% (8.57 mV) on VDD and 1.16% (8.11 mV) on
VSS. The VDD node lies at the same kind of place, the 7.8 um end of a rail at the west keep-out of
the spectra RAM, fed from the west only. The VSS node lies in mid-span, 4.1 um east of its strap,
at a macro's clock buffer (``clkbuf_macro_6``, a BUFx16f that draws 34.8 uW). Pitches of 7.2 and
5.4 um would have lowered VDD on release 1.1's layout only to 1.10% and 0.97%
(``runs/pdn-pitch.rst``), at up to twice the stack columns, so the pitch stays at 10.8 um. Every
worst node of that layout lay at a rail end that is fed from one side, so a denser grid would add
straps at the rows' ends rather than between them.

The flow's stock final report computes the drop at SS with OpenSTA's default activity, which
derives each net's activity from signal probabilities without data. On the layout of run
``signoff-7`` it gives 324 mW, and 17.35% on VDD and 23.56% on VSS. On release 1.1's layout a solve
at the same corner and activity put 270 mW in the cells, four times the busiest traffic's, and 17
and 21 times its power around the two worst nodes, so the figure does not describe any traffic of
this block (``runs/traffic-1.rst``).

Saturation status
-----------------

From release 1.2, two sticky status bits tell software when the input level or ``SHIFT`` drives
the block to full scale: ``IRQ_STATUS.OUT_SAT`` (bit 3) for the output and ``IRQ_STATUS.TAP_SAT``
(bit 4) for the tap product, with their enables in ``IRQ_ENABLE``. What software sees of them is
in :doc:`interface`, section Saturation status. Phase errors reach ``IRQ_STATUS.PHASE`` by the same
block events.

Block events
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Event in a ``clk`` cycle
     - Block boundary
   * - ``OUT_SAT``
     - ``out_valid`` high, and ``out_i`` or ``out_q`` at 0x7FFF or 0x8000
     - The rate buffer's block load strobe (``mask_load``) in ``fde_output``
   * - ``TAP_SAT``
     - ``product_re`` or ``product_im`` at +16,383 or −16,383, with the tap window open
     - ``inverse_start`` in ``fde_tapmul``, the cycle of a block's first product
   * - ``PHASE``
     - ``phase_error`` in ``fde_input``: a registered ``in_valid`` high in the second cycle of a
       slot after lock
     - ``block_first`` in ``fde_input``, the second cycle of a block's first slot

Each event compares a registered part with the clip value, so a part that lands on it without
clipping counts as well. The tap window opens at the first ``inverse_start`` after the compute
reset and closes with that reset, because the multiply pipeline holds stale spectra until then.

Each bit has a block flag and a toggle flop in ``clk``. The flag ORs the events of a block. At
each boundary the toggle flips if the flag was set, and the flag restarts with the event of the
boundary cycle, which belongs to the new block. A toggle therefore flips at most once per 64
``clk`` cycles (60.2 ns, about six ``pclk`` periods). On the APB side each toggle passes through a
two-flop synchronizer and an edge detector, exactly as for ``UPDATE``, and the edge sets the
status bit. The edge detector needs each toggle level to last at least two ``pclk`` cycles, which
the block rate exceeds three times over. For ``PHASE`` the boundary sets a registered event
(``event_phase``), and the toggle in the register file flips one cycle later.

The time from the ``clk`` cycle of a block's last saturated part to the status bit being readable
is the sum of these worst cases:

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - The part falls in a boundary cycle and waits for the next boundary
     - 64 ``clk`` cycles
   * - Toggle flop
     - 1 ``clk`` cycle
   * - First synchronizer stage takes the new level, one edge later when it resolves to the old one
     - 2 ``pclk`` cycles
   * - Second synchronizer stage
     - 1 ``pclk`` cycle
   * - Edge detector into the status bit
     - 1 ``pclk`` cycle
   * - Total at 941 ps and 10 ns
     - 65 ``clk`` + 4 ``pclk`` cycles, 61.2 + 40 = 101.2 ns

For ``PHASE``, measured from the ``clk`` cycle in which ``in_valid`` is high at the pin, the
input register and the event register add 2 ``clk`` cycles: 67 ``clk`` + 4 ``pclk`` cycles,
63.0 + 40 = 103.0 ns. Two or more errors in one block set the flag once, and errors in
consecutive blocks flip the toggle once per block, so every error is reported within this bound.
The exception is an error in a block that the compute reset cuts short. It is reported within the
same bound counted from the first block start after the next lock (see Resets below).

Resets
~~~~~~

The flags and toggles are cleared by the compute-domain cancel (``presetn`` synchronized into
``clk``), as the ``UPDATE`` toggle is, and the compute reset leaves them alone. One cycle of the
cancel clears them, so the minimum reset lengths do not change. The ``PHASE`` flag follows the
same rules, so a phase error in a block that the compute reset cut short is reported at the first
block start after lock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the saturation status
   * - ``presetn`` alone
     - The status and enable bits return to 0, and the cancel clears the flags and toggles. The
       APB side ignores the toggle edges that reach it while it is in reset, those of the cancel
       included, so no bit is left set when the reset ends. Parts seen while the cancel is high
       are lost, and so is a block whose toggle edge arrives before the APB side leaves reset,
       within 4 ``pclk`` cycles after ``presetn`` rises
   * - ``rst_n`` alone
     - The flags, toggles and APB bits keep their values, and the tap window closes. No sample is
       sent and no product counts until after lock, so the reset sets no bit. A saturated part in
       a block that the reset cut short is reported at the first block boundary after lock
   * - Both
     - The effects of both apply. Nothing from before the resets is reported, and the bits report
       blocks from the first boundary after lock

Layout
~~~~~~

Release 1.2 is laid out by a new run of the flow from this RTL. Run ``signoff-7`` ended with
``SIGNOFF PASS`` on that layout, and every own check of ``make signoff`` passed. A functional ECO that added the
status bits to release 1.1's routed database (``eco/``, ``flow/eco1.tcl``,
``flow/eco1_route.tcl``, ``flow/eco1_hold.tcl``, ``signoff/fde_eco1.toml``) is outside the build
and runs at commit ``a0a9136``. Its steps and results are in ``runs/eco1-route.rst``.

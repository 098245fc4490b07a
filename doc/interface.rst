Bossage-FDE interface
=====================

This is what you see at the ports and registers of ``fde``, release 1.2. It is complete enough to
verify the block from, and it states the outcome wherever two requests can meet on one address or
resource. Release 1.1 does not have bits 3 and 4 of ``IRQ_STATUS`` and ``IRQ_ENABLE``. It also
differs in five behaviours that release 1.2 corrects: the ``PHASE`` report of close errors, a tap
load right after a commit, a ``COUNT`` lowered in mid-count, a ``FLOOR`` written during ``rst_n``
and the ``SHIFT`` of block 0. The README lists them in section Release 1.2. Numerics, schedule and
adaptation rules are in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Compute reset, active low, at least 4 ``clk`` cycles
   * - ``in_i``, ``in_q``
     - in
     - 12 each
     - ``clk``
     - Sample from the capture block, two's complement
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - High for one cycle per sample, in the first cycle of a slot
   * - ``in_train``
     - in
     - 1
     - ``clk``
     - Training flag of the sample, sampled with ``in_valid``
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - ``clk``
     - Equalized sample, held between valid cycles
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - High for one cycle per sample, ``L`` cycles after its ``in_valid``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least 3 ``pclk`` cycles
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB3 PSEL, PENABLE, PWRITE
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - Byte address, word aligned
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32 each
     - ``pclk``
     - APB3 PWDATA, PRDATA
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - ``pclk``
     - APB3 PREADY, PSLVERR
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - Scan shift enable and test mode, both low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk``/``pclk``
     - Scan chains 0 to 7 (chain 7 is clocked by ``pclk``); ``scan_out`` is 0 while
       ``scan_en`` is low

Capture interface
-----------------

The first cycle with ``in_valid`` high after ``STATUS.RUNNING`` rises locks the block to the
input, and a slot starts every second cycle from then on. Offer one sample per slot, in the slot's
first cycle, with ``in_valid`` high for that cycle only. You can leave any number of whole slots
empty. ``in_valid`` in the second cycle of a slot is a phase error: the sample is dropped and
``IRQ_STATUS.PHASE`` is set. From the ``clk`` cycle of an error, the bit is set, and a read returns
it, within 67 ``clk`` cycles plus 4 ``pclk`` cycles, 103.0 ns at the nominal clocks, however
close together the errors come (the specification derives this). An error in a block that
``rst_n`` cuts short is reported within the same bound counted from the first block start after
the next lock, and a read before then finds ``PHASE`` clear. Hold ``in_train`` high on every
sample of a training window. An empty slot ends the window.

Channelizer interface
---------------------

``out_valid`` is high for one cycle exactly ``L`` cycles after each accepted ``in_valid``, with
``out_i`` and ``out_q`` carrying that sample's output. Empty slots give no ``out_valid``. The
channelizer has no way to hold the output back.

``rst_n`` reaches the output stage through its synchronizer and the reset tree, so outputs that
are already scheduled can still leave for up to 5 ``clk`` cycles after ``rst_n`` falls (6 if the
synchronizer takes the fall one edge late). Those outputs are correct. From then until the first
output after lock, ``out_valid`` is low and ``out_i`` and ``out_q`` are undefined.

APB interface
-------------

The register file is an APB3 slave. A transfer has one setup cycle (``apb_sel`` high,
``apb_enable`` low) and then access cycles (``apb_enable`` high) until ``apb_ready`` is high. Local
registers answer in the first access cycle. The tap, gradient, power, training and commit registers
reach the compute domain through the handshake and insert wait states for the request's
synchronizer, up to 64 ``clk`` cycles of service, the acknowledge's synchronizer and the answer
register. With the handshake idle, such an access has at most 10 wait states at the nominal clocks,
or 11 if a synchronizer takes its input one edge late. Right after another compute access the limit
is also 10, or 12 with late synchronizers, because the acknowledge of that access must fall first.
A configuration write queues a transfer of the configuration, and so does the end of ``presetn``.
These transfers go through the handshake ahead of any later access, and up to two can be ahead of
one access, one in flight and one queued. Behind them an access has at most 19 wait states, or 24
with late synchronizers. The worst case is an access right after a configuration write that was the
first transfer after ``presetn`` rose.

A transfer ends with ``apb_slverr`` high, and no effect, in these cases:

* an unmapped offset or an address that is not word aligned;
* any tap, gradient, power, training or commit access while ``STATUS.RUNNING`` is low;
* a tap write or a commit while ``CTRL.ADAPT_EN`` or ``STATUS.BUSY`` is set;
* a gradient or power read while ``CTRL.ADAPT_EN`` or ``STATUS.BUSY`` is set.

Read data is 0 whenever ``apb_slverr`` is high. Writes to the read-only registers (``ID``,
``STATUS``, ``GRAD_I``, ``GRAD_Q``, ``POWER``) are ignored, and a read of ``COMMIT`` returns 0.
Both end without an error in every state, also while ``STATUS.RUNNING`` is low or adaptation is
enabled or busy, so the list above does not apply to them.

A local register takes a write, and a read samples it, at the ``pclk`` edge that raises
``apb_ready``. That is the edge that ends the setup cycle, except in the first cycles after
``presetn`` rises. ``irq`` follows a write to ``IRQ_ENABLE`` or a clear in ``IRQ_STATUS`` at the
next edge, which ends the transfer.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4644_0040
     - Block identifier and transform size
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``ADAPT_EN``: training windows adapt the taps
   * - 0x008
     - ``SHIFT``
     - RW
     - 7
     - [3:0] output left shift
   * - 0x00C
     - ``STEP``
     - RW
     - 4
     - [3:0] step exponent
   * - 0x010
     - ``COUNT``
     - RW
     - 7
     - [7:0] training blocks per update, minus one
   * - 0x014
     - ``DELAY``
     - RW
     - 16
     - [7:0] training delay ``D`` in samples
   * - 0x018
     - ``FLOOR``
     - RW
     - 64
     - [15:0] smoothed-power floor
   * - 0x01C
     - ``STATUS``
     - RO
     - 0 after ``rst_n``
     - [0] ``RUNNING``, [1] ``LOCKED``, [2] ``BUSY``. The bits show the state of the compute
       domain through synchronizers, and ``presetn`` does not change them
   * - 0x020
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``UPDATE``: a trained tap set became active, [1] ``PHASE``: input phase error,
       [2] ``READY``: ``RUNNING`` rose after a compute reset (``presetn`` alone does not set it),
       [3] ``OUT_SAT``: a sent output part at full scale, [4] ``TAP_SAT``: a tap product part at
       full scale (bits 3 and 4 from release 1.2)
   * - 0x024
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0] enables for ``IRQ_STATUS`` ([2:0] in release 1.1). ``irq`` is high while any enabled
       bit is set
   * - 0x028
     - ``COMMIT``
     - WO
     -
     - Any write makes the load bank the newest tap set, active from the tap multiply's next
       block start, or at once until the tap multiply's first block after lock
   * - 0x100 + 4k
     - ``TAP[k]``
     - RW
     -
     - Bin ``k`` (0 to 63). Read: the active tap, I in [15:0] and Q in [31:16], each 14 bits
       sign-extended. Write: I from [13:0] and Q from [29:16] into the load bank
   * - 0x200 + 4k
     - ``GRAD_I[k]``
     - RO
     -
     - Gradient sum I of bin ``k``, 24 bits sign-extended
   * - 0x300 + 4k
     - ``GRAD_Q[k]``
     - RO
     -
     - Gradient sum Q of bin ``k``, 24 bits sign-extended
   * - 0x400 + 4k
     - ``POWER[k]``
     - RO
     -
     - [15:0] smoothed power of bin ``k``
   * - 0x800 + 4a
     - ``TRAIN[a]``
     - RW
     -
     - Training sample ``a`` (0 to 255), I in [15:0] and Q in [31:16], at output scale

Bits that the table does not list read as 0, and writes to them are ignored.

The configuration registers (``CTRL``, ``SHIFT``, ``STEP``, ``COUNT``, ``DELAY``, ``FLOOR``) live
in the APB domain. A write completes at once and queues a transfer of the whole configuration to
the compute domain, where each unit applies it at its next block start. The last cycle of a block
in which a new value still applies to it is given for each register in :doc:`specification`,
section Clock-domain crossing.

Loading taps
~~~~~~~~~~~~

To load a tap set, clear ``CTRL.ADAPT_EN``, wait for ``STATUS.BUSY`` to clear, write all 64 ``TAP``
registers and write ``COMMIT``. ``BUSY`` is set once the configuration with ``CTRL.ADAPT_EN`` = 1
has reached the compute domain. With the handshake idle, a ``STATUS`` read whose setup cycle starts
2 ``pclk`` cycles or more after the ``CTRL`` write's transfer ends shows it (3 if a synchronizer
takes its input one edge late), and an earlier read can still find it clear. ``BUSY`` clears once
the last update of the last block that started with adaptation enabled is active, 342 ``clk``
cycles after the first sample of that block (the specification derives this). Bins that you do not
write keep whatever the load bank held before. The committed set is the ``SOURCE`` of the next
update, so adaptation continues from it. You can load the next set at once: every ``TAP`` write
after a ``COMMIT`` goes to the bank that the next ``COMMIT`` makes active.

Saturation status
~~~~~~~~~~~~~~~~~

From release 1.2, ``IRQ_STATUS.OUT_SAT`` and ``IRQ_STATUS.TAP_SAT`` tell you that the block has
reached full scale, so that you can lower the capture gain or ``SHIFT``.

* ``OUT_SAT`` is set when the I or Q part of a sample sent with ``out_valid`` is 0x7FFF or
  0x8000. Empty slots send nothing and never set it.
* ``TAP_SAT`` is set when the I or Q part of a tap product is +16,383 or −16,383, the saturation
  value of the tap multiply, in a block that started after the compute reset.

The bits compare each part with the clip value, so a part that lands exactly on it without
clipping sets them too. Read them as "at full scale" rather than "clipped". They are sticky and
count nothing, so a bit set by one saturated part reads the same as one set by many. Clear a bit
by writing 1 to it.

The compute side collects the events of each 64-cycle block and reports a block that had any
once, at its end. From the ``clk`` cycle of a block's last saturated part, the bit is set, and a
read returns it, within 65 ``clk`` cycles plus 4 ``pclk`` cycles, 101.2 ns at the nominal clocks
(the specification derives this). ``irq`` is a register and follows an enabled bit one ``pclk``
cycle later.

Each reset acts on the bits as follows:

* ``presetn`` alone clears both bits and their enables, and clears the events that the compute
  side has collected. Saturation before ``presetn`` rises is not reported. Saturation in the
  first 4 ``clk`` cycles after it rises, or in a block that ends within 4 ``pclk`` cycles after
  it rises, may go unreported. The reset leaves no bit set.
* ``rst_n`` alone keeps the bits, the enables and the collected events. A saturated part in a
  block that the reset cut short is reported at the first block boundary after ``fde`` locks to
  the input again, and tap products count again from the first block after lock. The reset sets
  no bit.
* Both resets together act as each does alone. The bits, the enables and the events are
  cleared, and the bits report the blocks that follow lock.

``ID`` is the same in both releases. To tell release 1.2 from 1.1, probe ``IRQ_ENABLE`` with
``irq`` masked, because enabling a bit that is already set raises ``irq`` at once, and ``READY``
is set after every initialization until you clear it:

1. Mask ``irq`` at your interrupt controller.
2. Read ``IRQ_ENABLE``.
3. Write the value back with bits 4 and 3 set.
4. Read ``IRQ_ENABLE`` again. Bits 4 and 3 read 1 on release 1.2 and 0 on release 1.1.
5. Write back the value read in step 2.
6. Unmask ``irq``.

If your interrupt controller latches edges, clear its pending bit for ``irq`` before step 6, since
``irq`` may have risen during the probe.

Ordering and collisions
-----------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A configuration write followed by a tap, gradient, power, training or commit access
     - The configuration reaches the compute domain first
   * - A tap read while updates use every free read cycle of the tap RAM (count 1)
     - Served when the tap multiply next reads that word, within 64 ``clk`` cycles. The value is
       the tap set that is active in that cycle
   * - A tap read while a new tap set becomes active
     - The word is taken from whichever set the tap multiply reads in the capture cycle. Each
       word is one bin pair of one set
   * - A tap write or commit while an update is in flight
     - PSLVERR, no effect (``BUSY`` is set)
   * - A tap write or commit while an earlier commit waits for the tap multiply's next block start
     - Held until that block start and then served, within the wait states of any job. A write goes to
       the bank that the next commit makes active
   * - A commit followed by enabling adaptation
     - The first update reads the committed set
   * - A training write while the error unit reads the training RAM
     - Served in a cycle that the error unit leaves free, within 64 ``clk`` cycles. Counted from
       position 0 of a training block (the cycle in which its first sample is on the pins), the
       error unit reads the block's 32 samples in cycles 162 to 193, and a write that reaches it
       from cycle 160 on waits until they are read. For a block that is not a training block the
       error unit reads nothing, so a training read or write that reaches it in that block's cycles
       160 to 193 does not wait. Outside the read cycles of training blocks such an access has at
       most 4 wait states with the handshake idle at the nominal clocks, or 5 if a synchronizer
       takes its input one edge late. With the handshake idle and at the nominal clocks, a sample
       written by a transfer whose setup cycle begins in ``clk`` cycle 132 of the block or earlier
       is used by that block, and one whose setup cycle begins in cycle 135 or later is not. One
       that begins in cycle 133 or 134 may or may not be used. A configuration transfer ahead of the
       write delays it, so that the block can miss it also when it begins earlier
   * - A gradient or power read while adaptation is enabled or busy
     - PSLVERR, no effect
   * - ``rst_n`` during a transfer to a compute resource
     - If the compute side had already served the job and the APB side sees its acknowledge, the
       transfer ends normally with its data. Otherwise it ends with PSLVERR, and a training write in
       it may or may not have taken effect. Every other effect is undone by the initialization pass
   * - ``presetn`` during a transfer
     - The transfer is abandoned. The compute side cancels a service in progress when it sees the
       synchronized reset, but a job that it has already passed to a unit can finish first, so a
       tap write, training write or commit in the transfer, or a tap write or commit held behind a
       commit, may or may not have taken effect. A configuration write in the transfer can also
       reach the compute domain if ``presetn`` falls less than about two ``clk`` cycles before
       the edge that ends the access cycle. Its values then apply there until the reset
       configuration arrives
   * - An access in the first cycle after ``rst_n`` rises
     - Compute resources answer PSLVERR until ``STATUS.RUNNING`` is set. Local registers answer
       normally
   * - A ``FLOOR`` write while ``rst_n`` is asserted or shortly after it rises
     - The initialization pass writes the new floor if the transfer ends before ``rst_n`` rises,
       and the floor held before it if the transfer starts 9 ``pclk`` cycles or more after
       ``rst_n`` rises. In between it may write either, and always one floor for every bin. A
       floor that misses the pass applies from the first training block after ``RUNNING`` rises
   * - An access in the first cycle after ``presetn`` rises
     - Served, with up to 2 wait states on local registers for about 4 ``pclk`` cycles while the
       reset configuration is queued. A compute resource is served once the synchronized
       acknowledge of any earlier job is low, after the reset configuration
   * - A configuration write while an earlier configuration transfer is in flight
     - The writes merge into one following transfer that carries the values at the time it is sent
   * - An event in the same ``pclk`` cycle as a write of 1 that clears its ``IRQ_STATUS`` bit
       (any of bits 0 to 4)
     - The bit stays set
   * - A write of 1 to ``OUT_SAT`` or ``TAP_SAT`` while a saturated block is still on its way to
       the APB side
     - The bit is set again when that block is reported, within the bound given in Saturation
       status
   * - A write to ``SHIFT`` followed by a write of 1 to ``OUT_SAT``
     - Samples shifted with the old value can still set the bit. The new shift applies from the
       output stage's next block start after the configuration transfer. That block start is
       output 0 of a block, so the 32 outputs of a block share one ``SHIFT``
   * - A write to ``IRQ_ENABLE`` that enables an ``IRQ_STATUS`` bit that is already set
     - ``irq`` rises one ``pclk`` cycle after ``IRQ_ENABLE`` takes the new value, by the end of
       the write transfer

Training accesses outside training blocks
=========================================

Run ``signoff-7`` left mutant 9 of the draw alive: ``training_block`` of the error unit stuck at 1.
The error unit then reads the training words in phases 30 to 61 of its timer in every block, not
only in training blocks, and holds a ``TRAIN`` access off while it reads. The error transform and
the gradient unit stay clock-gated outside training, so the stream and the taps do not change, and
every run passed on the mutant. What changes is the service of a training access that reaches the
error unit in cycles 160 to 193 of a block that is not a training block. It waits up to 32 ``clk``
cycles, 3 wait states more, which stays inside the limit of 12 that the testbench held every
compute access to.

The ``windows`` run now ends with a ``TRAIN`` sweep (the Verification document, section Timing
windows). Unchecked random samples flow in three kinds of block: plain blocks with
``CTRL.ADAPT_EN`` at 1, a training window with ``ADAPT_EN`` at 0, and the same window with
``ADAPT_EN`` set. In each, a ``TRAIN`` read and a ``TRAIN`` write are set up at each of the 64 block
positions with the handshake idle. Outside training blocks no access may take more than 5 wait
states, the figure that the interface now gives (4 at the nominal clocks, 5 with a late
synchronizer). In training blocks some access must take more, so that the sweep is seen to meet the
read window. The run prints, on the RTL of commit ``3bfb134``::

    TRAIN reads in plain blocks at 64 of 64 positions in 70 accesses, wait states 4 at 0-63
    TRAIN writes in flagged blocks at 64 of 64 positions in 67 accesses, wait states 4 at 0-63
    TRAIN reads in training blocks at 64 of 64 positions in 70 accesses, wait states 4 at 0-5, 7 at 6-15, 6 at 16-26, 5 at 27-36, 4 at 37-63
    TRAIN writes in training blocks at 64 of 64 positions in 72 accesses, wait states 4 at 0-5, 7 at 6-13, 6 at 14-24, 5 at 25-34, 4 at 35-63

With the mutation applied by hand to a copy of the RTL (assertions removed, as the mutants check
runs it) and the error limit raised, plain and flagged blocks give the pattern of training blocks,
for example ``TRAIN reads in plain blocks ... wait states 4 at 0-5, 7 at 6-15, 6 at 16-25, 5 at
26-37, 4 at 38-63``, and 78 of their 270 accesses fail::

    ERROR TRAIN[89] read set up at block position 9 in plain blocks took 7 wait states, over 5; outside training blocks the error unit reads no training words, so the access must not wait for its read window

With its assertions kept, the unmutated testbench already stops on this mutant: the assertion in
``fde_adapt`` that the error transform starts with its clock gated fires. The mutants check
removes assertions before it simulates, which is why the mutant survived there until the sweep.

Run ``mutants-9`` is ``signoff run signoff/fde.toml --only lock,design,bench,mutants -j 4``, with
``--only lock,design,bench`` and ``--only lock,design,bench,coverage`` beside it, at commit
``3bfb134``. Every check that it ran passed. The draw is that of ``signoff-7``, and only mutant 9
changed its verdict. The testbench of the commit before (``f65d965``) was run through the same
draw for the first column::

    before: 9,all,survived,,rtl/fde_error.sv:82: adapt.error_unit.training_block stuck at 1
    after:  9,all,caught,test=windows,rtl/fde_error.sv:82: adapt.error_unit.training_block stuck at 1

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``f65d965``)
     - After (``3bfb134``)
   * - Mutants caught, general and control
     - 27 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Survivors
     - 2, 7, 9, 100, 101, 108
     - 2, 7, 100, 101, 108
   * - Simulator wall time of the twelve runs (bench check)
     - 7.5 s
     - 10.7 s
   * - ``windows`` run, simulated time and wall time
     - 74 us, 0.78 s
     - 128 us, 1.51 s
   * - Compute accesses with no configuration transfer ahead
     - 9,884, at most 10 wait states
     - 10,294, at most 10 wait states
   * - Line and branch coverage
     - 99.3%, 98.5%
     - 99.3%, 98.5% (1,409 of 1,419 lines, 636 of 646 branches)

The machine was shared with other jobs, so wall times moved by up to half from run to run with the
same binary (tapload took 2.6 s before and 3.8 s after with no change). Run back to back on the
same load, the two bench binaries took 7.3 and 9.3 s before and 9.2 and 7.6 s after. The sweep
adds 54 us of simulated time to the ``windows`` run, and the twelve runs stay far under 40 s.

Not run: gate-level simulation (``gatesim``) and every layout and timing check, since only the
testbench changed. The limit of 5 rests on the interface's late-synchronizer figure, which RTL
simulation cannot reach, and on one ``pclk`` period (9.966 ns in the ``windows`` run).

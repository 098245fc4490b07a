Reference model
===============

The reference model ``model/fde_model.py`` computes every value that the
equalizer shows at its ports and registers, bit for bit. It works a block of
32 slots at a time, not cycle by cycle, and follows the exact schedule rules
for lock, empty slots, training windows, training blocks, counts, updates,
tap activation, configuration and the compute reset. The vectors in
``tests/cases`` are written from it by ``model/gen_cases.py``, and the
testbench compares the design against them. Both scripts need only Python 3
and numpy.

Arithmetic functions
--------------------

The functions below are the ones that unit tests call. Complex values are
numpy arrays whose last axis holds I and Q. Streams of 64 values are in the
order in which they leave the forward transform, so stream position ``p``
holds bin ``bitrev6(p)``.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``rhe(v, s)``
     - ``v / 2^s`` rounded to nearest, ties to even, on integers or arrays
       (``s`` may be an array)
   * - ``twiddle_table(stage)``, ``TWIDDLES``
     - Q2.12 twiddles ``T1`` to ``T5`` for positions 0 to 63
   * - ``cmul(d, w, shift=12)``
     - Complex product with each part rounded by ``rhe``
   * - ``fft64(u)``
     - Forward transform of 64 natural-order values, stage by stage, as the
       bit-reversed stream
   * - ``ifft_valid(y)``
     - Inverse transform of a bit-reversed stream, the valid half ``z[32..63]``
   * - ``tap_multiply(x, taps)``
     - Stream times taps (indexed by bin), saturated to ±16,383
   * - ``output_stage(z, shift)``
     - Left shift and saturation to 16 bits
   * - ``power_update``, ``gradient_product``, ``tap_update``
     - Smoothed power and leading one, ``conj(X) E`` scaled by 2^-8, new taps
   * - ``tap_word``, ``gradient_word``
     - 64-bit words of the tap and gradient memories

Every butterfly, rotation and transform output is checked against 16 bits,
and the model raises ``RangeFault`` when one leaves it. The twiddle
integers are rounded to nearest, part by part. This puts 16 of the 64
``W64`` magnitudes up to 0.46 LSB above 4096 (for example ``W64^6`` is
(3406, -2276)), so the model holds each twiddle to a magnitude of at most
1 plus half an LSB. The 16-bit checks on the values themselves are what
guard against overflow, and no vector trips them.

Block model
-----------

The class ``Fde`` holds the APB configuration, the training RAM and the
compute state. ``write`` and ``read`` model register accesses and return the
read data and the PSLVERR flag. ``run(slots)`` takes a stream from lock on,
one ``(valid, train, i, q)`` tuple a slot, and returns the valid outputs with
the records of the run: training blocks, updates as pairs of training block
``b`` and first block ``b + 4`` that uses the new taps, the spectra and tap
set of every block, error powers and saturation counts.
``reset_compute`` models a compute reset. It keeps the configuration, the
interrupt status and the training RAM, and clears everything else as the
initialization pass does (taps 1.0, gradient sums 0, powers at the FLOOR in
force).

Note the following points where the model settles what the specification
leaves to timing.

* Configuration and tap loads written before the stream apply from block 0,
  and a COMMIT before lock makes the loaded taps active at block 0.
* A stream is a whole number of blocks and starts with a valid slot. After
  its last slot the testbench must hold ``in_valid`` low, so the design sees
  empty slots, as the model does.
* Tap banks are modelled by their contents, not their numbers. A bank that
  an update has written keeps stale words, so the model refuses a COMMIT
  after a partial tap load once an update has run.
* TAP, STATUS and gradient accesses after a stream are modelled only when no
  update is still in flight. The generator checks this, and every case that
  reads taps afterwards has its last update active inside the stream.

Running the model
-----------------

Run the self-test from the repository root::

    python3 model/fde_model.py --self-test

It prints one line per check and ends with ``SELF-TEST PASS`` (exit 0) or
``SELF-TEST FAIL`` (exit 1). It checks ``rhe`` against its hardware form and
its tie cases, the twiddle integers, ``fft64`` against numpy's FFT divided by
64 (at most 4 LSB, and an RMS error under 1 LSB), ``ifft_valid`` against
numpy's inverse FFT, the round trip ``ifft_valid(fft64(u)) = u / 64``, a
delay of 5 set in the taps, the full-scale carrier and random full-scale
input against 16 bits, the detection of an overflow, and the memory word
layouts. Use ``--blocks`` to change the number of random blocks (2,000 by
default).

Regenerating the vectors
------------------------

Write every case into ``tests/cases``::

    python3 model/gen_cases.py

Use ``--out DIR`` to write somewhere else and ``--only NAME ...`` to build
some cases (the two reset cases are built together as ``reset_pair``, and
the tap sets of the testbench's tap chain as ``tap_chain``). Every
case has its own seed, so two runs give identical files. The generator prints
for each case its training blocks, its updates and which values saturated.
It also checks every update that is active inside the stream. The outputs of
block ``b + 4`` must differ from those that the previous taps would give,
and the outputs of block ``b + 3`` must differ from those that the new taps
would give, so that an exact match shows the switch at ``b + 4`` and not one
block early or late. A case that fails this check is printed as a warning
and the generator exits with status 1.

Vector files
------------

Every file begins with the line
``// generated by model/gen_cases.py; do not edit`` and holds one hex value a
line for ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``NAME.in.hex``
     - One 32-bit word a slot from lock on: [25] valid, [24] train,
       [23:12] I, [11:0] Q. Empty slots carry random I, Q and train bits
   * - ``NAME.out.hex``
     - One 32-bit word a valid output: [31:16] I, [15:0] Q
   * - ``NAME.apb.hex``
     - 64-bit APB operations before the stream, starting with op 5 and
       ending with op 0
   * - ``NAME.post.hex``
     - APB operations after the last output, same format
   * - ``NAME.info.hex``
     - Scalars, each under a comment line that names it
   * - ``eco/NAME.sat.hex``
     - Release 1.2: one word a block from lock on, [0] a sent output part at
       0x7FFF or 0x8000, [1] a tap product part at +16,383 or -16,383. The
       last word is the block after the stream, which the tap multiply still
       forms. ``tests/cases/eco`` also holds the vectors of the cases that only
       the release 1.2 testbench runs

``tap_chain`` is not a case. Its files serve the testbench's tap chain
(:doc:`verification`, Timing windows).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tap_chain.in.hex``
     - Two blocks of 32 slot words, as in ``NAME.in.hex``, that alternate at
       the input
   * - ``tap_chain.taps.hex``
     - 151 tap sets of 64 words in ``TAP`` register format, set 0 the unit
       taps and the others random
   * - ``tap_chain.blocks.hex``
     - For each set, the 32 outputs of the first input block after the
       second, then those of the second after the first, as in
       ``NAME.out.hex``

An APB operation word holds the op in [63:60], the address in [43:32] and the
data in [31:0].

.. list-table::
   :header-rows: 1

   * - Op
     - Action
   * - 0
     - End of the list
   * - 1
     - Write, expect OKAY
   * - 2
     - Read, expect OKAY and compare all 32 bits
   * - 3
     - Write, expect PSLVERR
   * - 4
     - Read, expect PSLVERR (data not compared)
   * - 5
     - Wait until STATUS.RUNNING is 1
   * - 6
     - Idle for [31:0] pclk cycles

``NAME.info.hex`` holds, in this order: the number of slots, the number of
valid outputs, the number of updates, ``update_blocks`` (4), the residual
error power before and after training, the number of training blocks, then
the training block of each update and finally every training block. The
residual error power is the mean of ``e_I^2 + e_Q^2`` over the 32 errors of
the first training block (before) and over the last four training blocks
(after), rounded to an integer. It is 0 in a case without training.

Post operations that stop adaptation write CTRL to 0 and then idle for
100 pclk cycles before the gradient and power reads, so that BUSY has fallen.

Cases
-----

Unless a case says otherwise, adaptation uses a dispersive nine-tap channel
on 16-QAM symbols with peaks near 1,300 (about two thirds of full scale), and
the training RAM holds 16 times a 256-symbol sequence that repeats through
each window from its first active slot. Only the training words that a case
reads are loaded.

.. list-table::
   :header-rows: 1

   * - Case
     - Configuration
     - Coverage
   * - ``workload``
     - COUNT 1, DELAY 16, STEP 0, FLOOR 1
     - 4,480 valid slots of uniform random full-scale I and Q through
       ``x[n] = d[n] + 0.85 d[n-1]``, with blocks 3 to 131 training on a
       random full-scale sequence that holds a tone at bin 8 (129 training
       blocks, 129 updates), then 8 plain blocks. Saturates the tap product
       and the output. Gives the throughput and the activity for power
   * - ``fullscale``
     - Adaptation off
     - Finding R1. Twelve blocks of the clipped fs/8 carrier, ten of random
       I and Q at -2,048 and 2,047, ten of uniform random full-scale input,
       with random train flags that must have no effect. Also reads every
       local register and checks unmapped addresses
   * - ``windows_c8``
     - COUNT 8, DELAY 16, STEP 1
     - Findings R2 and R3. Windows of 1, 7, 1 and 9 training blocks, each
       followed by idle blocks, so every window updates on its last block
   * - ``windows_c2``
     - COUNT 2, DELAY 16, STEP 1
     - Finding R2. Windows of 3, 1 and 4 training blocks
   * - ``windows_long``
     - COUNT 2, DELAY 16, STEP 4
     - Two windows of 700 and 560 samples that start in mid-block and wrap
       the training RAM, at the default STEP
   * - ``converge``
     - COUNT 4, DELAY 16, STEP 0, FLOOR 8
     - Findings R6 and R7. Channel ``x[n] = d[n] + 0.3 (d[n-1] + d[n+1])`` on
       a 256-symbol QPSK sequence, 206 training blocks, then all 64 taps,
       gradient sums and powers read back
   * - ``highgain``
     - COUNT 32, DELAY 16, STEP 0, FLOOR 1
     - Finding R8. Channel ``x[n] = d[n] + 0.85 d[n-1]`` drives taps into
       14-bit saturation, then a full-scale tone at bin 29 drives the
       gradient sums into 24-bit saturation
   * - ``count1``
     - COUNT 1, DELAY 0, STEP 3
     - Finding R9. Ten and three back-to-back training blocks, an update on
       each
   * - ``count2``
     - COUNT 2, DELAY 40, STEP 2
     - Finding R9. Nine back-to-back training blocks, the last one updating
       alone
   * - ``gaps``
     - COUNT 3, DELAY 16, STEP 2
     - Empty slots of one slot to two blocks, inside and outside windows.
       An empty slot ends a window, and the active run after it is a new
       window that needs DELAY slots again
   * - ``edges``
     - COUNT 8, DELAY 16, STEP 1
     - Windows that start at positions 16, 17, 0 and 15 of a block and end
       at positions 19, 31, 14 and 31. Blocks 4 to 6, 14, 15, 23 and 31 train
   * - ``tapload``
     - COUNT 2, DELAY 16, STEP 1
     - 64 TAP writes of a phase-only equalizer and COMMIT with adaptation
       off, then CTRL.ADAPT_EN, TAP write, COMMIT and POWER read ending with
       PSLVERR. Traffic runs on the loaded taps, and the first update adds
       its gradient to them
   * - ``reset_pre``
     - COUNT 4, DELAY 20, STEP 0, SHIFT 6, FLOOR 1,200
     - Finding R5. The stream stops inside a training window, and the
       testbench then pulses ``rst_n``
   * - ``reset_post``
     - Kept from ``reset_pre``
     - Finding R5. Reads the kept configuration, then a stream that is
       active at lock (ignored), goes inactive and starts a new window.
       The training RAM is not loaded again

Run ``reset_pre`` completely (operations, stream and outputs), assert
``rst_n``, and then run ``reset_post`` from its first operation. The
interrupt status lives in the APB domain, so its UPDATE bit from
``reset_pre`` is still set when ``reset_post`` reads it.

The converge case brings the residual error power from 310,638,209 to
1,222,912 (24.0 dB). The taps of the bins near half the sample rate need a
gain of 2.5 and stop at the 14-bit limit, so the residual does not fall
further. The workload case updates on every block of a channel whose
inverse needs taps above 2, and lowers its residual by only 6.4 dB. It is
there for activity, not convergence.

Weaknesses
----------

* The model is block-level. Cycle timing (latency, the phase of
  ``out_valid``, handshake wait states, reset lengths) is the testbench's
  own to check, and no vector exercises a phase error on ``in_valid``.
* No vector reads a tap after a COMMIT and before lock, changes the
  configuration during a stream, or accesses a register while the compute
  domain is in reset.
* The model's arithmetic is checked against numpy within rounding, not
  against a second bit-exact implementation.

Integration notes
=================

``fde`` is delivered as a hard block for the receiver top level. ``make views`` writes the views
of release 1.2, from the final layout of the flow, into ``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fde.gds``
     - Layout, with the macros as empty cells (see below)
   * - ``fde.lef``
     - Abstract with pins and obstructions up to M9
   * - ``fde_func_ss.lib``, ``fde_func_ff.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 °C) and FF (0.77 V, 0 °C), each
       written in a session with only its corner loaded
   * - ``fde_shift_ss.lib``, ``fde_shift_ff.lib``
     - Timing models of the scan shift mode at SS and FF, written in the same way
   * - ``fde.v``
     - Final netlist, with scan and the physical cells (taps, fill and decaps)
   * - ``fde.spef``
     - Parasitics of the final layout
   * - ``fde_func.sdc``, ``fde_shift.sdc``
     - Constraints of the two modes, with port delays for SS
   * - ``fde_func_ff.sdc``, ``fde_shift_ff.sdc``
     - The same constraints with port delays for FF
   * - ``fde_scan_chains.txt``
     - Scan chains, each flop in order from ``scan_in`` to ``scan_out``

The release is named by ``FDE_RELEASE``, 1.2 by default for ``make views``. The name is in the
Liberty library names (``fde_1_2_func_ss``, ``fde_1_2_func_ff``, ``fde_1_2_shift_ss``,
``fde_1_2_shift_ff``) and their ``comment`` attribute, and in the first comment lines of the LEF,
the netlist and the constraint files. The GDS and SPEF carry no release name, so keep them with
the files that do.

``make signoff`` runs ``scripts/check_views.py`` on ``build/views``. It reads the views back in
fresh OpenROAD sessions that have only the kit's LEF and Liberty files, and the macros' views
because the netlist uses them. It fails unless the LEF macro has the size of the GDS top cell and
one pin for each netlist port, with its direction, on the edge and stretch of the table below,
all four models have every port with its direction and clocks, the shift models give each
``scan_in`` setup and hold checks and each ``scan_out`` a clock-to-output arc in the clock of its
chain, and each constraint file reads alone and gives every port a delay in its clock, a clock or
a case value.

Macros in the GDS
-----------------

The GDS holds each of the eight macro instances as an empty cell named after its master
(``fakeregfile_64x64``, ``fakeregfile_32x46``, ``fakeregfile_128x64``, ``fakeram7_256x32``),
placed and oriented as in the layout. The kit provides only LEF abstracts and Liberty views of
these macros, with no layout. Run the top's DRC and LVS with the four cells as black boxes: DRC
must not look inside their LEF outlines, and LVS must take their pins from the LEF abstracts and
compare nothing inside them.

Placement at the top
--------------------

The block is a strip with its long edges north and south. Place it so that the capture block
abuts the south edge and the channelizer the north edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
   * - ``in_i``, ``in_q``, ``in_valid``, ``in_train``
     - South, west third
     - M5
   * - ``clk``
     - South, middle (49% to 51% of the edge)
     - M5
   * - ``out_i``, ``out_q``, ``out_valid``
     - North, east third
     - M5
   * - APB, ``irq``, ``pclk``, ``presetn``, ``rst_n``, scan, ``scan_en`` and ``test_mode``
     - West, from 3% to 97% of the edge
     - M4

Timing at the ports
-------------------

Each mode has its own pair of timing models. Time the top's functional mode with
``fde_func_ss.lib`` and ``fde_func_ff.lib``, and its scan shift mode (``scan_en`` and
``test_mode`` high) with ``fde_shift_ss.lib`` and ``fde_shift_ff.lib``. The functional models
have no arc at the scan ports, because in that mode the paths from ``scan_in`` are cut and
``scan_out`` is held at 0. The shift models have setup and hold checks at every ``scan_in`` and a
clock-to-output arc at every ``scan_out``, in the clock of the port's chain, so that the top's scan
routing to the first and from the last flop of each chain is timed. Neither pair has an arc at
``scan_en`` or ``test_mode``, which each mode holds at a constant.

The timing models are written without the port drivers of the block's own constraints, so the
clock port's driving cell is not counted into every arc. Figures that depend on the SRAM macros
rest on their typical-only views with a 10% derate, and are estimates.

Port budgets are 375 ps for the capture and channelizer interfaces and 5 ns for APB, counted from
the mean clock arrival at the block's registers. The block's own constraints take that reference
from a command of the sign-off tool, which you will not have. Sign-off counts each budget from the
clock pin of one register whose arrival is near the mean, and takes that pin's arrival from the
same side of the analysis as the check, with the 5% derates applied. A setup check, of an input or
an output, sees the late arrival, and a hold check the early one.

The hand-off constraint files replace the reference with numbers, measured on the final layout
with extracted parasitics and the port drivers at the register that sign-off chooses. Each
``-max`` delay is the budget plus the late arrival for an input, or the budget less it for an
output, and each ``-min`` delay is formed in the same way from the early arrival. Each delay is
rounded to 0.1 ps towards the harder check. The delays then count from the clock pins, with
propagated clocks, and give the port slacks of sign-off to within that rounding, never above them.
The arrivals depend on the corner, so use ``fde_func.sdc`` and ``fde_shift.sdc`` at SS and the
``_ff`` files at FF. The comment above the port delays of each file names the reference register
of each clock and gives its early and late arrivals.

``make signoff`` also runs ``scripts/port_slack.py``. It times every port of the views in OpenSTA,
with the kit's Liberty at SS and at FF and each constraint file, and compares each slack with the
one that the sign-off run reports for the same port and endpoint. It fails if any slack from the
views exceeds sign-off's by more than 0.5 ps, or if a report or a port is missing.

The tables give what the top sees at the pins from the models of each mode: setup and hold of
the inputs, clock to output of the outputs at the load that the mode's constraints set, and the
latency from each clock pin to the block's registers. The block meets its budgets only if the top
delivers ``clk`` and ``pclk`` to the pins with that latency in hand, so balance the top's tree
against it. The tables were generated by ``scripts/port_table.py`` from the views of release 1.2
that ``make views`` wrote for run ``signoff-7``. After ``make views``, run
``python3 scripts/port_table.py build/views`` and put its output in place of the tables.

.. Generated by scripts/port_table.py from the hand-off models. Do not edit by hand: run it
   again after make views and put its output here.

.. list-table:: Port timing of fde_1_2_func_ss and fde_1_2_func_ff, functional models (fde release 1.2)
   :header-rows: 1

   * - Ports
     - Figure (ps)
     - SS
     - FF
   * - ``in_*``
     - Setup at the pin
     - -86.8
     - -82.1
   * -
     - Hold at the pin
     - 166.9
     - 119.2
   * - APB inputs
     - Setup at the pin
     - 610.8
     - 316.6
   * -
     - Hold at the pin
     - 54.5
     - 39.7
   * - ``out_*``
     - Clock to output at 4 fF, fastest bit
     - 415.0
     - 240.2
   * -
     - Clock to output at 4 fF, slowest bit
     - 454.4
     - 257.3
   * - APB outputs
     - Clock to output at 10 fF, fastest bit
     - 276.5
     - 160.3
   * -
     - Clock to output at 10 fF, slowest bit
     - 429.0
     - 230.2
   * - ``clk``
     - Pin to register, shortest
     - 249.9
     - 150.6
   * -
     - Pin to register, longest
     - 307.0
     - 190.3
   * - ``pclk``
     - Pin to register, shortest
     - 121.1
     - 76.2
   * -
     - Pin to register, longest
     - 134.7
     - 85.3

.. list-table:: Port timing of fde_1_2_shift_ss and fde_1_2_shift_ff, shift models (fde release 1.2)
   :header-rows: 1

   * - Ports
     - Figure (ps)
     - SS
     - FF
   * - ``scan_in[6:0]``
     - Setup at the pin
     - -93.5
     - -82.6
   * -
     - Hold at the pin
     - 169.1
     - 119.7
   * - ``scan_in[7]``
     - Setup at the pin
     - -19.6
     - -24.2
   * -
     - Hold at the pin
     - 62.7
     - 45.9
   * - ``scan_out[6:0]``
     - Clock to output at 10 fF, fastest bit
     - 468.1
     - 268.6
   * -
     - Clock to output at 10 fF, slowest bit
     - 501.2
     - 290.9
   * - ``scan_out[7]``
     - Clock to output at 10 fF, fastest bit
     - 377.1
     - 207.6
   * -
     - Clock to output at 10 fF, slowest bit
     - 377.3
     - 214.1
   * - ``clk``
     - Pin to register, shortest
     - 249.9
     - 150.6
   * -
     - Pin to register, longest
     - 307.0
     - 190.3
   * - ``pclk``
     - Pin to register, shortest
     - 121.1
     - 76.2
   * -
     - Pin to register, longest
     - 134.7
     - 85.3

.. End of the text generated by scripts/port_table.py.

The APB inputs are ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr`` and ``apb_wdata``,
and the APB outputs ``apb_rdata``, ``apb_ready``, ``apb_slverr`` and ``irq``. ``scan_in[6:0]`` and
``scan_out[6:0]`` are the ports of chains 0 to 6, which are clocked by ``clk``, and ``scan_in[7]``
and ``scan_out[7]`` those of chain 7, clocked by ``pclk``.

Clocks and resets
-----------------

``clk`` (941 ps) and ``pclk`` (10 ns) are asynchronous. All crossings are inside the block. Requests,
acknowledges, status levels and event toggles pass through two-flop synchronizers, and the
configuration and response words are held stable while the other side loads them. ``rst_n`` and ``presetn`` may be asserted and released
asynchronously, for at least 4 ``clk`` and 3 ``pclk`` cycles. Neither reset needs the other.

Power
-----

The power grid has straps on M8 (horizontal) and M9 (vertical), and the block's supply pins are its
M9 straps. Connect the top's M9 grid or bumps to them. The block's static drop was analyzed at the
busiest sustained traffic that its interface allows, the testbench's workload run (a sample in every
slot, random full-scale input and an update in every block), at TT: 121.69 mW in all, of which 66.07
mW in the cells, in run ``signoff-7``. The macros count with 1.5 mW for each two-port macro and 1.0
mW for the training RAM added to their Liberty power, and the M9 pins are ideal supplies. The flow's
stock final report of the same layout, at SS with OpenSTA's default activity (324 mW), reads 17.35%
on VDD and 23.56% on VSS. That activity comes from signal probabilities, not from any traffic of the
block, and is not a sign-off figure (``runs/traffic-1.rst`` shows why on release 1.1's layout). The
limit of 2% of the supply holds for the block's drop and the top's together, because they add, so
the top's grid, bumps and package may drop at most the share in the last column, measured to the
block's M9 pins. The block's figures are the items ``drop/VDD`` and ``drop/VSS`` of the ``ir`` check
in ``build/signoff/fde/report.json``.

.. list-table:: Static drop by rail at the busiest traffic, from run ``signoff-7``
   :header-rows: 1

   * - Rail
     - Block's worst drop (% of supply)
     - Left for the top (% of supply)
   * - VDD
     - 1.22
     - 0.78
   * - VSS
     - 1.16
     - 0.84

Test
----

Scan is full, with eight chains. Each chain is clocked by one clock, so none needs a lockup
latch. ``fde_scan_chains.txt`` lists each chain under a line ``chain N CLOCK LENGTH``, with its
flops in order from ``scan_in[N]`` to ``scan_out[N]``. The lengths below are from that file of
run ``signoff-7``.

.. list-table:: Scan chains of run ``signoff-7``
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
     - Bit shifted through
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - 1,907
     - inverted
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk``
     - 1,907
     - inverted
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``clk``
     - 1,907
     - inverted
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``clk``
     - 1,906
     - as taken in
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - ``clk``
     - 1,907
     - inverted
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - ``clk``
     - 1,907
     - inverted
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - 1,906
     - as taken in
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 205
     - inverted

The ASAP7 scan flop (SDFH) has only an inverted output, which drives the next flop's scan input,
so every flop of a chain inverts. In a chain of L flops, a bit taken in at ``scan_in`` appears
at ``scan_out`` L - 1 shift edges later, inverted when L is odd. The last column gives that
parity for each chain. Counting the flops from 1 at ``scan_in``, flop k holds the bit taken in on
shift edge L - k + 1 of a load, inverted when k is even. After a capture, ``scan_out`` shows flop
L - j after j shift edges, inverted when j is even.

Hold ``test_mode`` high for the whole test, and ``rst_n`` and ``presetn`` high, as the scan flush
simulation (``scripts/scan_flush.py``) does. ``test_mode`` opens the two clock gates through their
test enable, so every flop sees every clock edge.

1. Shift with ``scan_en`` high, pulsing ``clk`` and ``pclk`` together at up to 100 MHz. The shift
   constraints give every scan port a budget of 5 ns in the clock of its chain, and the shift
   models give its setup, hold and clock-to-output figures at the pin.
2. Capture with ``scan_en`` low and ``test_mode`` still high. The crossings between ``clk`` and
   ``pclk`` carry no hold check in either mode, so a capture that pulses both clocks must mask the
   first stage of each synchronizer.
3. Raise ``scan_en`` and unload while the next pattern loads.

``scan_out`` is gated by ``scan_en``. It is 0 while ``scan_en`` is low, and after a capture the
first bit appears once ``scan_en`` rises, ahead of the first shift edge.

Release 1.2
-----------

Release 1.2 adds two sticky status bits, ``OUT_SAT`` and ``TAP_SAT``, which tell software that the
output or the tap product has reached full scale. It also corrects five behaviours of release 1.1
at the ports and registers, as :doc:`interface` now describes them. It is a new layout, made by a
run of the flow from its RTL, and it replaces release 1.1's layout. What changes for the top level:

* ``IRQ_STATUS`` gains bits 3 (``OUT_SAT``) and 4 (``TAP_SAT``), and ``IRQ_ENABLE`` widens to
  [4:0]. ``ID`` does not change, so a driver that must tell the releases apart uses the probe in
  :doc:`interface`, section Saturation status, with ``irq`` masked.
* ``irq`` can now also rise for a saturated block while traffic runs. It stays a level from a
  register in ``pclk``, one ``pclk`` cycle behind the status bits.
* The outline is 346.194 by 69.120 um (run ``signoff-7``), 0.702 um narrower than release 1.1's
  346.896 by 69.120 um, because the flow sizes it from the synthesized cells at 52% starting
  utilization and a 5:1 aspect.
* Every view changes, the GDS and SPEF included, so replace all views of release 1.1 together.
  The views are named 1.2.
* Each mode has its own timing models. Release 1.1's ``fde_ss.lib`` and ``fde_ff.lib`` become
  ``fde_func_ss.lib`` and ``fde_func_ff.lib`` (``fde_1_2_func_ss``, ``fde_1_2_func_ff``), which
  time the functional mode, and the new ``fde_shift_ss.lib`` and ``fde_shift_ff.lib``
  (``fde_1_2_shift_ss``, ``fde_1_2_shift_ff``) time the scan shift mode, with ``scan_en`` and
  ``test_mode`` high (section Timing at the ports).
* The scan chains are stitched anew, so their lengths and the last column of the scan chain table
  change (section Test).

The ports, their directions and the edges, stretches and layers of their pins do not change. The
pins are placed by the same flow script as release 1.1's (``flow/pins.tcl``), which spreads each
group evenly over its stretch of the edge, with the ports of a group sorted by name and bus bits in
index order. On the south edge ``in_i``, ``in_q``, ``in_train`` and ``in_valid`` run from the west,
on the north edge ``out_i``, ``out_q`` and ``out_valid``, and on the west edge, from the south,
``scan_en`` and ``test_mode``, ``scan_in``, ``scan_out``, ``pclk``, ``presetn`` and ``rst_n``, then
the APB ports sorted by name and ``irq``. The 163 signal pins of the LEF of run ``signoff-7`` lie in
this order, each on the edge, stretch and layer of the table in section Placement at the top. The
stretches are fractions of the edge length, so the pins of the south and north edges move with the
narrower outline. Release 1.1's pin positions are not recorded in these notes, so take every pin
position from the new LEF.

The M9 supply pins follow the rule of release 1.1's grid (``runs/traffic-1.rst``), VDD straps at x =
10.08 + 10.8k um and VSS straps at x = 4.68 + 10.8k um. The LEF of run ``signoff-7`` has 32 of each,
the last VDD strap at 344.88 um.

Clocks, resets and their minimum lengths, and the scan ports are unchanged.

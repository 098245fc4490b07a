Integration notes
=================

``fde`` is delivered as a hard block for the receiver top level. ``make views`` writes its views
into ``build/views``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fde.gds``
     - Layout, with the macros as the kit's abstract cells
   * - ``fde.lef``
     - Abstract with pins and obstructions up to M9
   * - ``fde_ss.lib``, ``fde_ff.lib``
     - Timing models at SS (0.63 V, 100 °C) and FF, each written in a session with only its
       corner loaded
   * - ``fde.v``
     - Final netlist, with scan
   * - ``fde.spef``
     - Parasitics of the final layout
   * - ``fde_func.sdc``, ``fde_shift.sdc``
     - Constraints of the two modes

The timing models are written without the port drivers of the block's own constraints, so the
clock port's driving cell is not counted into every arc. Figures that depend on the SRAM macros
rest on their typical-only views with a 10% derate, and are estimates.

Placement at the top
--------------------

The block is a strip with its long edges north and south. Place it so that the capture block
abuts the south edge and the channelizer the north edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``in_i``, ``in_q``, ``in_valid``, ``in_train``
     - South, west third
   * - ``clk``
     - South, middle
   * - ``out_i``, ``out_q``, ``out_valid``
     - North, east third
   * - APB, ``pclk``, ``presetn``, ``rst_n``, ``irq``, scan and ``test_mode``
     - West

Port budgets are 375 ps for the capture and channelizer interfaces, counted from the mean clock
arrival at the block's registers, and 5 ns for APB. The block meets its budgets only if the top
delivers ``clk`` to the pin with the latency that the models give, so balance the top's tree
against the ``clk`` pin latency of ``fde_ss.lib``.

Clocks and resets
-----------------

``clk`` (941 ps) and ``pclk`` (10 ns) are asynchronous. All crossings are inside the block. Requests,
acknowledges, status levels and event toggles pass through two-flop synchronizers, and the
configuration and response words are held stable while the other side loads them. ``rst_n`` and ``presetn`` may be asserted and released
asynchronously, for at least 4 ``clk`` and 3 ``pclk`` cycles. Neither reset needs the other.

Power
-----

The power grid has straps on M8 (horizontal) and M9 (vertical), and the block's supply pins are
its M9 straps. Connect the top's M9 grid or bumps to them. The block's static drop was analyzed
against 2% of the supply, with 1.5 mW for each two-port macro and 1.0 mW for the training RAM.
The top's own drop adds to it, so the top must keep its share of the budget.

Test
----

Scan is full, with eight chains. Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``pclk``.
Hold ``test_mode`` and ``scan_en`` high to shift, at 100 MHz on both clocks. The ASAP7 scan flop
has only an inverted output, so a chain inverts at every flop. Its length and parity are in the
chain file that the flow writes (``scan_chains.txt`` beside the placed database). ``scan_out`` is
gated by ``scan_en``: it is 0 while ``scan_en`` is low, and after capture the first bit appears
once ``scan_en`` rises, ahead of the first shift edge.

Power and static drop at the busiest traffic
============================================

Run ``traffic-1`` measured power and static IR drop at the busiest sustained traffic, the present
``workload`` run, on the final layout of release 1.0. The layout was built again from commit
``bf72343``, whose flow inputs are those of release 1.0 (``e299f58``). With the earlier workload
it gave 88.30 mW and drops of 1.12% on VDD and 0.97% on VSS, the figures of run ``release-1.0``.

The sign-off command's power and IR checks ran on it twice, each with its own ``--out``: with the
earlier workload from commit ``bf72343``, and with the present one from commit ``241ec6b``
(``signoff run signoff/fde.toml --only power,ir``). The present workload also ran on the
synthesized and the final netlist from three random starts and from all ones
(``--only gatesim``), and passed all 24 items.

Power at TT
-----------

.. list-table::
   :header-rows: 1

   * - Figure (mW)
     - Earlier workload
     - Busiest traffic
   * - Power window
     - whole run, 31,925 ns
     - ``busy_start_ns`` to ``busy_end_ns``, 7,466 ns
   * - Total
     - 88.30
     - 121.54
   * - Standard cells
     - 32.84
     - 65.93
   * - of which the clock tree
     - 10.21
     - 15.18
   * - of which registers
     - 15.38
     - 29.20
   * - of which logic
     - 7.25
     - 21.55
   * - Macros (Liberty and the limits' 11.5 mW)
     - 55.46
     - 55.62
   * - Leakage
     - 1.13
     - 1.12

The Verification document (Workload activity) gives the cell power of each unit from the same two
checks. The error transform and the gradient unit draw 7.7 and 7.2 times as much as before.

Static drop
-----------

.. list-table::
   :header-rows: 1

   * - Activity
     - Net
     - Worst drop
     - Node
   * - Earlier workload, TT, 0.70 V
     - VDD
     - 7.84 mV, 1.12%
     - as in run ``release-1.0``
   * - Earlier workload, TT, 0.70 V
     - VSS
     - 6.82 mV, 0.97%
     - as in run ``release-1.0``
   * - Busiest traffic, TT, 0.70 V
     - VDD
     - 8.90 mV, 1.27%
     - ``hold7011``, M1 (125.63, 7.29) um
   * - Busiest traffic, TT, 0.70 V
     - VSS
     - 7.83 mV, 1.12%
     - ``hold3235``, M1 (191.51, 12.42) um
   * - OpenSTA default, SS, 0.63 V
     - VDD
     - 77.9 mV, 12.36%
     - ``_113340_``, M1 (144.26, 5.67) um
   * - OpenSTA default, SS, 0.63 V
     - VSS
     - 123.6 mV, 19.62%
     - ``_111382_``, M1 (159.33, 35.10) um

Both rails meet the limit of 2% at the busiest traffic, with 5.1 mV left on VDD and 6.2 mV on
VSS, so the grid stays as it is. ``scripts/ir_locate.tcl``, given the power check's instance table
and the 1.5 and 1.0 mW that the limits add to the macros, gave the same two worst nodes and
figures as the command. The picture ``doc/ir_drop.png`` shows the worst drop in each 2.16 um bin
of VDD (above) and VSS (below) at the busiest traffic, with red at the 14 mV limit, the macros
outlined and the worst node of each net crossed (``make ir-picture``).

.. figure:: ../doc/ir_drop.png

   Static drop of run ``traffic-1``, VDD above VSS, as ``doc/ir_drop.png`` held it up to commit
   ``9c60057``. The file now holds the map of run ``release-1.2`` (``runs/release-1.2.rst``). Colour scale, blended linearly between the
   stops: dark blue 0 mV, light blue 4.9 mV, green 8.4 mV, yellow 11.2 mV, red 14.0 mV (the 2%
   limit at 0.7 V); magenta above 14.0 mV (no bin reaches it); grey where a 2.16 um bin holds no
   node of the net. Black outlines are the macros, white crosses the worst node of each net.

``scripts/ir_map.py`` on the busiest traffic::

    ir_map: VDD: worst drop 8.90 mV (1.27%) at M1 (125.469, 7.290) um, terminal of place1666
    ir_map: VDD:   nearest VDD M9 straps: west at 118.08 um (7.39 um away), east at 128.88 um (3.41 um away)
    ir_map: VDD:   its rail runs from x 1.08 to 125.87 um, fed by 11 VDD straps, 11 west and 0 east of the node
    ir_map: VDD:   macro adapt.spectra.gen_128x64.ram (fakeregfile_128x64) 1.92 um away
    ir_map: VDD:   8.0 by 4.32 um around it: 210 cells, 0.082 mW, 0.9 times the die's mean density
    ir_map: VSS: worst drop 7.83 mV (1.12%) at M1 (191.511, 12.420) um, terminal of hold3235
    ir_map: VSS:   nearest VSS M9 straps: west at 188.28 um (3.23 um away), east at 199.08 um (7.57 um away)
    ir_map: VSS:   its rail runs from x 191.27 to 266.27 um, fed by 7 VSS straps, 0 west and 7 east of the node
    ir_map: VSS:   macro adapt.gradients.gen_64x64.ram (fakeregfile_64x64) 1.76 um away
    ir_map: VSS:   8.0 by 4.32 um around it: 222 cells, 0.111 mW, 1.2 times the die's mean density

Where the drop comes from
-------------------------

Every worst node lies at the end of a row, where a rail stops at a macro's keep-out. The M9 straps
of VDD stand at x = 10.08 + 10.8k um and those of VSS at 4.68 + 10.8k um, and a strap over a macro
does not reach the rails beside it. A rail's last stretch between its last strap and the row's end
is therefore fed from one side only. The rows start at the die's west edge and at the east
keep-outs of the macros and end at their west keep-outs and the east edge, and these ends lie 0.9
to 9.0 um from the nearest strap of each net. At five of the nine row starts (x = 50.87, 137.27,
158.87, 191.27 and 277.67 um) the first VSS strap is 7.81 um in and the first VDD strap 2.41 um,
and at five of the nine row ends the last VDD strap is 7.79 um back.
With a current of j per micron of rail and the rail's 27.9 ohm/um (M1 and M2 in parallel), such
an end of length c drops j·27.9·c²/2 below its stack, 2.1 times the j·27.9·p²/8 at the middle of a
p = 10.8 um span between two straps.

At the busiest traffic, the VDD rail at y = 7.29 um ends at the west keep-out of the spectra RAM
(x = 125.87 um). Its last stack, at x = 118.08 um, feeds 5.4 um of span to the west and the 7.8 um
end, and carries 72.7 uA, against 26.6 uA for the mean of the 3,539 VDD stacks. The stack's node
is 4.2 mV down, and the end adds 4.7 mV. The cells near the node draw 0.9 times the die's mean
density, with 11 to 17 uW clock buffers (BUFx12) within 10.8 um. The VSS rail at y = 12.42 um starts
at the east keep-out of the gradient RAM (x = 191.27 um) and is fed from x = 199.08 um, 7.8 um
east, where the stack carries 77.0 uA. Neither node sits in a hot cluster: the drop there is set by
the length of the one-sided rail end and by the stack that feeds it.

The flow's stock final report
-----------------------------

The flow's stock final report reads 13.69% on VDD and 23.29% on VSS for release 1.0, at SS
(0.63 V) with OpenSTA's default activity and 325 mW. ``scripts/ir_locate.tcl`` with
``FDE_IR_POWER=default`` loads the same corner, constraints and parasitics and gave 315 mW,
12.36% and 19.62%, with the VDD worst node at the stock report's place. The default gives the
logic its activity from signal probabilities alone, with no data. It puts 270 mW in the cells at
SS, 4.1 times the 65.93 mW that the busiest traffic draws at TT, and far more than that in the
adder and compressor trees. Around its two worst nodes (8 by 4.32 um) the cells draw:

.. list-table::
   :header-rows: 1

   * - Worst node of the default activity
     - Default activity
     - Busiest traffic
     - Earlier workload
   * - VDD, (144.26, 5.67) um, gradient unit (XNOR2, XOR2, MAJ cells)
     - 1.743 mW
     - 0.103 mW
     - 0.014 mW
   * - VSS, (159.33, 35.10) um, tap multiply beside the taps RAM
     - 0.988 mW
     - 0.046 mW
     - 0.006 mW

The VDD node lies in the middle of a span, 4.6 um from the strap to its west, in a cluster that
draws 4.5 times the die's mean at that activity. The VSS node lies at the west end of the rail that
starts at the taps RAM's east keep-out (x = 158.87 um) and is fed only from the VSS strap at
x = 166.68 um, 7.8 um east. That one-sided end is why VSS reads almost twice VDD: at equal current
per micron its rail drops 2.1 times as much as a span between two straps, and the default activity
puts one of its hottest clusters against it. The busiest traffic draws 17 and 21 times less power
around these two nodes, so the stock report's figure does not describe any traffic that the
specification allows.

Strap pitch at the busiest traffic
----------------------------------

``scripts/ir_locate.tcl`` with ``FDE_IR_PDN=flow/pdn.tcl`` and ``FDE_IR_M9_PITCH`` rebuilt the grid
on the same final layout and solved it at the busiest traffic's power. The cells stay where they
are, so those under a new stack column are counted at their places, and the layouts were not
placed or routed again. At 10.8 um the rebuilt grid gives the figures of the layout's own grid.

.. list-table::
   :header-rows: 1

   * - M9 pitch (um)
     - VDD
     - VSS
     - Worst node
   * - 5.4
     - 0.97%
     - 0.69%
     - supply pins of the inverse transform's delay RAM
   * - 7.2
     - 1.10%
     - 0.87%
     - VDD pin of the inverse transform's delay RAM
   * - 10.8
     - 1.27%
     - 1.12%
     - rail ends beside the spectra and gradient RAMs
   * - 14.4
     - no figure
     - no figure
     - the rebuilt grid leaves the VDD pins of two 32x46 RAMs unconnected (PSM-0069)

Halving the pitch gains 0.30 points on VDD and doubles the stack columns that block the M3 to M7
tracks and the rows under them. The 10.8 um pitch leaves 36% of the limit unused at the busiest
traffic, so it stays.

Not run or not checked
----------------------

* The drop is static, at the power averaged over the 7,466 ns window. Cycle-to-cycle current and
  dynamic drop were not analysed.
* The macros' power is an estimate (their Liberty views and the limits' figures).
* The pitches other than 10.8 um were solved on a rebuilt grid only, not placed, routed or
  timed.

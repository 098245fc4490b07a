M9 strap pitch
==============

The grid has rails on M1 and M2, upright M9 straps joined to the M2 rails by via stacks of at
most four cuts across, and horizontal M8 straps over each macro that meet the M9 straps above
it. The M9 pitch has an upper bound from the macros: the shortest macro (``fakeregfile_32x46``,
16.8 um along the edge) must be crossed by one strap of each net, which holds for pitches up to
15.6 um with 1.2 um straps. Within that bound the pitch was set by static IR analysis.

Method
------

Both runs start from the same synthesized netlist and go through floorplan, placement and the
clock tree, so that the clock buffers carry their own current. ``analyze_power_grid`` ran at
the typical corner (0.70 V) with every M9 shape as a source, as the block's pins are fed from
above. Each two-port macro draws 1.5 mW and the training RAM 1.0 mW, as specified. The cells'
power comes from a uniform switching activity of 0.1 per cycle on every net at 1.0625 GHz,
which gave 33.9 mW for the cells and 44.4 mW in all. The limit is 2% of the supply, 14 mV.

Results
-------

.. list-table::
   :header-rows: 1

   * - M9 pitch (um)
     - Net
     - Average drop (mV)
     - 99.9th percentile (mV)
     - Worst drop (mV)
     - Worst drop (% of supply)
   * - 14.4
     - VDD
     - 1.14
     - 8.1
     - 13.3
     - 1.90
   * - 14.4
     - VSS
     - 1.09
     - 8.2
     - 13.8
     - 1.96
   * - 10.8
     - VDD
     - 0.74
     - 5.4
     - 11.6
     - 1.66
   * - 10.8
     - VSS
     - 0.73
     - 5.1
     - 8.1
     - 1.15

The worst nodes at both pitches are the supply pins of the three ``fakeregfile_32x46`` delay
RAMs, which take 1.5 mW through the one or two straps that cross them::

    forward_transform.sdf\[0\].ram_delay.delay_ram.gen_32x46.ram,VDD,M1,88.9320,61.4900,0.686739
    inverse_transform.delay_ram.gen_32x46.ram,VDD,M1,196.5000,61.4900,0.687993

At 14.4 um both rails end within 0.1 point of the limit, so the pitch was set to 10.8 um.

Notes
-----

* These figures are estimates. The activity is uniform and not the testbench workload, the
  parasitics are placement estimates, and the macros' power is the specified figure, since
  their views are typical-only abstracts.
* Before the clock tree the analysis is not meaningful for the gated clocks. At placement each
  of the two clock gates drives about 2,000 clock pins on one net, and the drop under them
  read 108 mV at 14.4 um.
* Regenerating the grid on a placed database to sweep more pitches gave disconnected rails at
  the top row, so only the two pitches above, each built by the flow, are compared.

At the busiest traffic
----------------------

The workload run has since become the busiest sustained traffic that the interface allows, and
run ``traffic-1`` solved the final layout of release 1.0 at its power from the sign-off power check
(121.54 mW at TT, 65.93 mW in the cells), with the grid rebuilt at each pitch on the placed and
routed cells. At 10.8 um this gives the figures of sign-off itself.

.. list-table::
   :header-rows: 1

   * - M9 pitch (um)
     - VDD worst drop (% of supply)
     - VSS worst drop (% of supply)
   * - 5.4
     - 0.97
     - 0.69
   * - 7.2
     - 1.10
     - 0.87
   * - 10.8
     - 1.27
     - 1.12
   * - 14.4
     - no figure: the rebuilt grid leaves the VDD pins of two delay RAMs unconnected
     - no figure

The worst nodes at 10.8 um are rail ends beside the spectra and gradient RAMs, fed from one side
over 7.8 um. The Power section of the specification derives the pitch from these currents, and
the pitch stays at 10.8 um.

Second layout and its sign-off run
==================================

The layout was built again from synthesis at commit ``bca8f10`` (``make final``, eight threads),
with four changes aimed at the misses of ``signoff-1``:

* The upright macro grid's M5-to-M8 via stacks are held to four rows of cuts
  (``add_pdn_connect -max_rows 4``). On the tap-cell database, pdngen then drew no M6 pad over
  396 nm high, where it had drawn 591 pads of 1,194 nm against the deck's maximum of 640 nm.
* Scan stitching puts a buffer behind each ``scan_in``, and an AND gate with ``scan_en`` and a
  buffer ahead of each ``scan_out``.
* Each macro gets a clock buffer of its own beside the nearest leaf buffer. In ``signoff-1`` the
  leaf that broke the clock slew limit also carried the clock pins of the inverse transform's
  delay RAM, 14 um away. With placement parasitics at TT, the worst clock-pin slew was 70.9 ps
  at that leaf's far flop with the macro pins on the leaf, and 31.5 ps with the macro buffers.
  Fixed clusters of 20 sinks and 25 um were tried in the same session and gave 41.6 ps, so the
  tree builder's own clustering was kept.
* Clock buffers that stand between a row's end and the first M9 strap of either supply are moved
  just past that strap. The two worst VSS drops of ``signoff-1`` were leaf buffers of about
  38 uW each at such rail ends beside macros, fed from one side over 8 to 9 um of M1 and M2 rail.

Hold was repaired at the tree with 15 ps of margin, up from 10 ps.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cell area (um2)
     - Note
   * - Placement
     - +64.0
     - -12.3
     - 11,192.1
     - before the tree
   * - Clock tree
     - +36.2
     - +14.0
     - 12,002.8
     - 190 clock buffers moved off rail ends
   * - Global route
     - +11.6
     - +7.8
     - 12,021.0
     - no overflow
   * - Detailed route
     -
     -
     -
     - 9 markers at iteration 7, all M3 spacing to VSS stacks
   * - ECO and final
     - +50.2
     - +5.8 (func), +6.4 (shift)
     - 12,021.0
     - 9 supply stacks taken out, extracted parasitics

Routing took 45 minutes at eight threads. The nine markers are the kind that ``signoff-1`` met
(31 then), and the ECO stage cleared each by taking out its stack.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` then ran on this database, with the four misses of
``signoff-1`` still listed in ``signoff/pending``. It ended ``SIGNOFF FAIL``, with 23 checks
passed. The figures it wrote were not kept, since the run was not the one to record.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-1``
     - This run
   * - clocks, slew at TT
     - 73.7 ps on 16 pins (limit 60)
     - 27.6 ps worst, no pin over
   * - electrical, port buffers
     - 7 scan ports unbuffered
     - pass
   * - drc
     - 24 ``M6.W.2`` markers
     - pass (49 windows, and a second draw of 49 with ``--seed 2``)
   * - ir, VSS
     - 2.02%
     - 1.54%
   * - ir, VDD
     - 1.95%
     - 2.02%, at ``clkbuf_macro_6`` (202.3, 66.7) um
   * - exceptions
     - pass
     - ``set_false_path -to scan_out*`` in func matched no path
   * - slack
     - hold +4.3 ps (func), +2.0 ps (shift) at FF
     - setup +50.2 ps at SS, hold +5.8 ps at FF in both modes

The four rows in ``signoff/pending`` failed as stale::

    fail pending/slew/*: nothing fails under the pending row fde:clocks:slew/*: remove the row

The VDD miss came from a macro clock buffer (28 uW) that detailed placement had put at the rail
end beside its macro. It started on the macro's clock pin, outside every row, so the rail-end
move passed it over. Away from the eight macro buffers, the worst drop of the run was 1.12% on
VDD and 1.20% on VSS. The false path had stood for the path from the last flop to ``scan_out``,
which the new gate holds at 0 while ``scan_en`` is low.

The project's own checks ran after the command. The scan flush passed through the gated scan
outputs, and failed as required on the damaged chain file (chains 0 and 1). The four-state
simulation of the final netlist passed (200 valid outputs, no unknown control output). Fanout,
spread and SLVT passed. The floorplan check failed:

.. code-block:: text

    check_floorplan: FAIL macro adapt.error_transform.sdf\[0\].ram_delay.delay_ram.gen_32x46.ram
    (fakeregfile_32x46, R0) 0.02 um from the south edge, pins on its west edge, wanted east
    (toward its address logic at x 324.8 um)

On the placed database the same logic stood at x 329.3 um, so the check in continuous integration
would have failed as well.

Fixes that followed
-------------------

* The macro clock buffers are legalized before the rail-end move. Run alone on the placed
  database, the move then took ``clkbuf_macro_6`` from x 202.3 to 192.6 um.
* The false path to ``scan_out`` is gone from the func constraints.
* The error transform's delay-line RAM stands mirrored, with its pins east, toward its logic at
  the east end of the strip.
* ``signoff/pending`` is empty.

These changes took the flow back to the floorplan, in run ``signoff-3``.

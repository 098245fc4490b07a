Global route stopped on macro pin access
========================================

Two builds of the full design with ``make grt`` passed placement and the clock tree, then
stopped in the global route stage, where the router's pin access runs first::

    [ERROR DRT-0073] No access point for adapt.error_unit.training.gen_256x32.ram/rd_out[0] (fakeram7_256x32).
    [ERROR DRT-0073] No access point for adapt.spectra.gen_128x64.ram/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for tap_multiply.taps.gen_128x64.ram/rdata_out[0] (fakeregfile_128x64).

First build
-----------

The router also warned of 911 macro pins with no track through their centre (``DRT-0419``)
and 456 with no shape on the routing grid (``DRT-0418``). ``flow/macros.tcl`` had snapped each
macro to the 54 nm site grid, and the turned pins of the macros lie on a 48 nm grid of their
own. The script now moves each macro by less than one track pitch, away from the core edge,
so that its signal pins sit on the M5 and M4 tracks. The second build had no such warnings,
and every signal pin of the eight macros was found on both grids.

Second build
------------

The same three errors remained. Pin access was then run alone on the database after the tree
with the three macros moved by 24 nm and 48 nm, turned to the other orientations that face the
middle of the strip, with the power grid removed and with via-in-pin allowed on M4 and M5. All
of these still failed. With the spectra RAM upright (``R0``) its ``rdata_out[0]`` was reached.

In ``fakeregfile_128x64`` and ``fakeram7_256x32`` the first read data pin lies 48 nm from the
end of the macro and 24 nm from the macro's own VSS strip on M4. Upright, the router reaches it
with a plain M4 wire from the side. Turned by 90 degrees, M4 runs along the pin edge, and the
only way in is a via to M5, whose M4 pad then falls within the end-of-line window of that VSS
strip. The other two macros have this pin 72 nm from their strip and are reached.

This is not fixed. The ways out are to stand these three macros upright, to leave bit 0 of
the two macro types unused in the RAM wrappers (the tap words have eight spare bits, the
spectra and training words none), or to route the three nets by hand before the router runs.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Build
     - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - First
     - Placement
     - 71,479
     - 11,201
     - 55.90%
     - +70.8
     - -10.6
   * - First
     - Clock tree
     - 77,322
     - 11,842
     - 58.66%
     - +41.0
     - +9.6
   * - Second
     - Placement
     - 71,218
     - 11,181
     - 56.11%
     - -35.7
     - -10.9
   * - Second
     - Clock tree
     - 77,380
     - 11,844
     - 58.99%
     - +0.4
     - +9.5

The RTL changed between the two builds, so the figures do not compare the floorplan change
alone. In the second build three bits of the gradient product
(``adapt.gradient_unit.product.p_im``) missed setup by up to 36 ps at placement, and the
repair after the tree recovered them. The clock tree stages inserted 3,890 and 4,206 hold
buffers, with a hold margin of 10 ps.

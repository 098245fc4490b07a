Upright macros for pin access
=============================

The router's pin access found no access point for the first read data pin of both
``fakeregfile_128x64`` and of ``fakeram7_256x32`` when they were turned by 90 degrees (see
Global route stopped on macro pin access). The pin lies 24 nm from the macro's own VSS strip on
M4. Turned, M4 runs along the pin edge, and the only way in is a via to M5 whose M4 pad breaks
the end-of-line rule against that strip. Upright, the router reaches the pin with a plain M4
wire from the side.

Change
------

The taps and spectra RAMs (``fakeregfile_128x64``) and the training RAM (``fakeram7_256x32``)
now stand upright (``R0``) against their long edge, with their pin edge to the west, where the
logic that drives their addresses is placed. The other five macros stay turned with their pins
toward the middle of the strip::

    macros: spectra   fakeregfile_128x64  south R0    pins west   x 127.392 to 135.752
    macros: taps      fakeregfile_128x64  north R0    pins west   x 148.992 to 157.352
    macros: training  fakeram7_256x32     south R0    pins west   x 267.792 to 276.152

The taps RAM sits on the north edge and the spectra RAM on the south edge, 13 um apart along
the strip, so that half of the strip height is free at every point along it. Each upright macro
is centred between a VDD and a VSS M9 strap. Its M4 supply stripes run east to west, so it has
its own macro grid of upright M5 straps (0.216 um on a 2.16 um pitch) joined by M8 straps, across
the macro and its keep-out, to both M9 straps. ``flow/report.tcl`` now accepts an upright macro
whose pins all lie on its west or east edge, and ``scripts/check_floorplan.py`` requires the pin
edge of an upright macro to face the mean position of the cells that drive its address pins.

Results
-------

Pin access ran alone on the database placed with the new floorplan, from the synthesis before the
last register fanout change::

    #macroGenAp            = 1005
    #macroValidPlanarAp    = 333
    #macroValidViaAp       = 672
    #macroNoAp             = 0
    [INFO DRT-0166] Complete pin access.

The supply of every macro reaches M9 on both nets: the upright macros get 12 to 16 M8 to M9 vias
a net. The floorplan check was run on the placed database as built and on a copy with the
training RAM mirrored (``MY``, pins east, away from its address logic at x 252.8 um). It passed
on the first and failed on the second::

    check_floorplan: FAIL macro adapt.error_unit.training.gen_256x32.ram (fakeram7_256x32, MY) 0.02 um
    from the south edge, pins on its east edge, wanted west (toward its address logic at x 252.8 um)

Note that the upright macros leave the plan's statement that all eight macros lie along the long
edges. They still stand against a long edge, and only their orientation differs.

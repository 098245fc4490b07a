Detailed route stalled at the turned macros' pins
=================================================

This build took the new RTL (register fanout fixed in five units) from synthesis through
global route with the upright taps, spectra and training RAMs (see Upright macros for pin
access), eight threads. Global route passed and timing was met, so detailed routing was
started.

Global route
------------

Pin access found an access point for every macro pin (``#macroNoAp = 0``), and global routing
ended with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              533651        208872           39.14%             0 /  0 /  0
    M3              738621        180476           24.43%             0 /  0 /  0
    M4              598959        102917           17.18%             0 /  0 /  0
    M5              570021         16299            2.86%             0 /  0 /  0
    Total          3280336        529220           16.13%             0 /  0 /  0

Detailed route
--------------

The router's violation count fell quickly and then stopped falling::

    [INFO DRT-0199]   Number of violations = 26914.     (iteration 0, 12 minutes)
    [INFO DRT-0199]   Number of violations = 6652.      (iteration 1)
    [INFO DRT-0199]   Number of violations = 3664.      (iteration 4)
    [INFO DRT-0199]   Number of violations = 3598.      (iterations 7 and 8)

    Viol/Layer          M3     M4     M5
    EOL                  0    707      0
    Metal Spacing        5    707     30
    Min Area             0     25      0
    eolKeepOut           0   2124      0

The run was stopped after iteration 8, 53 minutes in. Every violation in the report of iteration
5 lies on the pin row of one of the five turned macros (ring, forward and inverse delay RAMs,
gradient RAM, error delay RAM), and none at the three upright ones. They are M4 spacing and
end-of-line markers between neighbouring read data pins, for example::

    violation type: Metal Spacing
        srcs: net:adapt.gradient_read_data\[44\] net:adapt.gradient_read_data\[45\]
        bbox = (174.2170, 9.4560) - (174.3250, 9.4800) on Layer M4

A turned macro has its M4 pins in a row 48 nm apart along the M4 direction. Each can only be
reached by a via to its own M5 track, and the M4 pads of these vias at a 48 nm pitch break the
M4 spacing and end-of-line rules against each other. Upright, each pin gets its own M4 track and
is reached from the side, which is how the upright macros routed.

Next step
---------

Stand the remaining five macros upright as well (``R0`` or ``MY``, still against their long edge,
pin edge toward the logic that drives their address), with the upright macro grid and the
centring between M9 straps that the three upright macros use. The shorter macros (16.8 and
28 um) leave more of the strip height free than the 33.6 um ones already upright. A floorplan
with all eight macros upright and their pins to the west was built alone on the synthesized
database: every macro was placed legally, and the power grid reached each of them on both nets
(6 to 16 M8 to M9 vias a net and macro). It has not been placed or routed. Detailed
routing, fill, the final report and the GDS were not reached, so no routed timing, DRC count
or layout exists from this build.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Synthesis
     - 72,655
     - 10,317
     - (no core)
     - +153.9
     - -18.2
   * - Placement
     - 71,233
     - 11,190
     - 56.16%
     - +82.3
     - -12.2
   * - Clock tree
     - 77,054
     - 11,836
     - 58.96%
     - +57.1
     - +8.7
   * - Global route
     - 77,331
     - 11,856
     - 59.04%
     - +8.2
     - +8.0

Timing is mode ``func`` at the slow corner for setup and the fast corner for hold, with
placement parasitics up to the clock tree and global route parasitics after it. The tree has
1,139 clock buffers, and 3,811 hold buffers were added after it and 276 after global route.
At global route the worst arithmetic stage slacks were 22.5 ps (inverse transform), 54.2 ps
(forward transform) and 88.5 ps (tap multiply), a spread of 66 ps against the 90 ps limit.

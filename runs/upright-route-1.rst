Detailed route of the upright floorplan ran out of memory
=========================================================

This run took the all-upright floorplan from global route (``upright-grt-1``: no overflow,
setup +16.9 ps at SS, hold +9.9 ps at FF) into detailed routing with the stock iteration limit,
eight threads, on a machine with 47 GB.

What happened
-------------

The violation count fell to a few dozen in the first eight iterations, far below the
3,598 markers at which the turned macros had stalled (``base-route-1``)::

    [INFO DRT-0199]   Number of violations = 23397.    (iteration 0, 11 minutes)
    [INFO DRT-0199]   Number of violations = 2948.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 2095.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 88.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 31.       (iterations 6 and 7)

    Viol/Layer          M2     M3
    Metal Spacing        0     20
    Recheck              2      1
    Short                0      8

The router then started its stubborn-tile passes, in which each worker routes a much larger
window. Memory rose from 23 GB to 46 GB within five minutes, and the kernel stopped the
router 44 minutes into the run::

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
        Completing 60% with 31 violations.
        elapsed time = 00:04:52, memory = 46318.20 (MB).
    Out of memory: Killed process 8173 (openroad.bin) ... anon-rss:49002812kB

No routed database was written.

Diagnosis
---------

The report of iteration 5 lists 32 markers on 23 signal nets. Every spacing marker is between a
signal wire on M3 and the M3 landing pad of a supply via stack, on the edge of the pad, for
example::

    violation type: Metal Spacing
        srcs: net:net2223 net:VSS
        bbox = (317.8080, 29.6690) - (317.8260, 29.6830) on Layer M3

The stack at that place joins the M2 rail at y = 29.70 um to the M9 strap above it, and its M3
pad covers x = 317.689 to 318.071 um. The marked nets are mostly scan-enable buffer nets with
about 50 loads each, whose pins lie under the stack columns. The stubborn-tile passes are meant
for such leftovers, but at this size they cannot run in the machine's memory.

Second and third runs
---------------------

With ``-droute_end_iter 8`` the router still started the stubborn-tile pass (its iteration
count includes the last number), so that run was stopped by hand at the start of it. The
limit is now 7. The third run ended iteration 7 with the same 31 markers and then ripped up
the 28 marked nets and routed them again, twice (``flow/route_fix.tcl``). Both rounds put the
same markers back in the same places (33 and 35 markers), so rerouting cannot clear them.
The stage took 79 minutes and 24.7 GB.

Fix in the ECO stage
--------------------

The markers are all where a pin's own via to M3 lands next to the M3 pad of a supply stack.
The ECO stage (``flow/stack_fix.tcl``) reads the route stage's last marker report and takes
out the stack at each crossing that a supply marker touches: its vias from V2 to V8 and its
pads on M3 to M8. This removed 28 stacks (280 vias and pads) of the several thousand in the
grid, and the rails there are fed by the stacks on the neighbouring straps. The first try left
12 pads on M6 and M8 floating, which the final report's connectivity check of VDD found
(PSM-0069). Pads are now taken out with their vias.

A fresh ``drt::check_drc`` of the whole block, planned as the check after the fix, ran out of
memory at 47 GB, so the flow's own count after the fix is not available. The sign-off routing
and DRC checks give it.

A timing ECO was also tried once: with hold at +2.8 ps against a 5 ps margin, repair changed 4
cells and 8 nets, but the incremental global route in a fresh session replaced the guides of
about 3,000 untouched nets, and detailed routing reported broken connectivity on them and
crashed (exit 139). The first whole sign-off run then showed that the ECO session had also
written the database after ``extract_parasitics``, which drops the router's patches: the
routing check found 26,809 M2 minimum-area markers, and no wire had a patch. The ECO stage now
writes the database right after the stack fix, then extracts and reports timing only. It has
no timing repair, since the routed slacks were positive.

Figures
-------

Flow extraction of the routed database (``eco:`` lines, flow constraints with both modes):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router markers
   * - Global route (``upright-grt-1``, estimate)
     - +16.9
     - +9.9
     - (none)
   * - Detailed route, extracted
     - +51.7
     - +2.8
     - 35

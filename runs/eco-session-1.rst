Timing ECO in a new session routed every net again
===================================================

This run tried the first timing ECO stage on a routed and filled database of the earlier layout
(the run before ``signoff-3``, with the old power grid), in an OpenROAD session of its own at six
threads. The stage read that database, extracted it, and repaired against the flow constraints
with the new SRAM hold margin, which gave it work to do.

What happened
-------------

The repair itself behaved::

    eco: before: setup WNS 50.2 ps at slow, hold WNS -5.6 ps at fast, SRAM input hold -5.6 ps at fast
    [INFO RSZ-0046] Found 37 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    eco: 111 nets rerouted

With only new cells free to move, detailed placement moved nothing else, and the global router
gave new guides to the 111 nets on the new buffers. The wires of those nets were destroyed.
The detailed router in this new session then took every net's guide as work: track assignment
handled 300,000 vertical wires, as in a full route, and iteration 0 laid new wires for all 79,368
nets over the ones already in the database::

    Completing 100% with 1610205 violations.
    elapsed time = 00:11:00, memory = 27552.23 (MB).

The process then stopped on a segmentation fault. No database was written.

A first attempt had already stopped earlier, in setup repair: with extracted parasitics,
removing a buffer crashed the resizer (``rsz::Resizer::stitchTrees``). The stage now skips
buffer removal and gate cloning in setup repair.

Fix
---

The detailed router routes only the nets that changed when it is called a second time in the
session that routed the block, since it still holds the routed design there. The repair
therefore moved into the detailed routing stage, after the router (``flow/route_eco.tcl``), and
the stage after fill only opens the stack columns, fills them and reports timing
(``flow/eco.tcl``).

The run also showed the router's memory on the old grid. Iteration 0 of this run climbed from
4.8 GB to 23 GB within two minutes, with 2.3 million V1 shapes in the region query, nearly all
of them the cuts that join the M1 and M2 rails.

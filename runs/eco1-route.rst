Routing the saturation status ECO in a new session
==================================================

These runs worked out how ``flow/eco1.tcl`` routes the new and changed nets of the saturation
status ECO on release 1.1's final database (SHA-256 ``54963f1d…``), in an OpenROAD session of its
own, while every other wire stays as it is. Each run read the same start database. None of them
wrote a final database; the run that did is recorded in ``runs/eco1-1.rst``.

Probe on the rebuilt database
-----------------------------

Before any ECO cell was added, a probe session destroyed the wires of 39 routed signal nets (every
2,000th), ran the global router over all nets and then the detailed router with the flow's
settings, and compared the wires of every net before and after (count and length of each wire's
encoding, and the DEF text of the nets that differed)::

    probe: 39 wires destroyed
    [INFO DRT-0199]   Number of violations = 89.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 60.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 3)
    probe: 40 nets changed, 23 of them not destroyed

The router takes a net that still has its wires as routed, so iterations 0 to 2 laid wires only on
the 39 nets. Their 60 remaining markers were then cleared in iteration 3, which rips up whatever
net a marker names: 23 nets that the probe had not touched got new wires, clock nets among them
(``clknet_0_clk``, ``clknet_leaf_91_clk_regs``). Routing the ECO this way would reroute nets
outside the ECO. The script therefore copies every other routed net's wire with the FIXED type
before routing (the same shapes, checked op by op on all 79,172 wires), which the router never rips
up, and copies them back as ROUTED afterwards. It then compares every net's wire with the start and
stops if any net outside the new and changed ones differs.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Outcome
   * - 1
     - Route the 256 new and changed nets, others held FIXED
     - Iteration 0: 817 markers, iteration 1: 44, then ``[ERROR DRT-1231] Pin
       adapt.gradient_unit.stage_position\[20\]$_DFF_P_/SE does not have access point`` in
       iteration 2
   * - 2
     - Fill cells taken out while routing and put back afterwards
     - The same error on the same pin
   * - 3
     - New flops' scan enable from a buffer of their own at ``scan_en``, so that no enable net
       with many pins is rerouted; more access points a pin
     - The same error on the same pin, whose net the ECO no longer touched
   * - 4
     - Routing grid moved by half a gcell (285 database units)
     - Iteration 2 passed. Four shorts on M2 remained at 4 markers from iteration 6 on, each
       between a new net and a held wire that runs over a new cell's pin
   * - 5
     - New cells only where their pins keep a clear M2 track beside the held wires
     - ``DRT-1231`` again in iteration 2, on ``inverse_transform.sdf\[4\].line_re\[219\]$_DFF_P_/SE``
   * - 6, 7
     - Grid origins 142 and 427, side by side
     - Both passed iteration 2, and stayed at 10 and 6 markers: shorts where new nets meet held
       wires at two AND3 cells in the crowded APB read logic, and an M1 spacing marker beside a
       held net's pin stub
   * - 8, 9
     - Two clear M2 tracks a pin, no held M1 shape under a new cell, and at most 60% of a row's
       M2 tracks taken by held wires beside a new cell; grid origins 142 and 427
     - Stopped without a route. Their logs end with ``invalid command name "findITerm"``:
       ``flow/eco1.tcl`` had been edited while they ran, and OpenROAD reads its script as it goes,
       so both met a half-changed line. The placement rules themselves were fine (attempts 10 and
       11)
   * - 10, 11
     - The ECO split into two stages, placement (``flow/eco1.tcl``, writing
       ``5_5_eco1_placed.odb``) and route (``flow/eco1_route.tcl``), so that a route starts from
       the saved placement; the rules of attempts 8 and 9; no flop between a synchronizer's first
       and second stage; grid origins 285 and 142 on the same placement
     - Both passed iteration 2 without ``DRT-1231`` (markers 683, 42, 11, 4 and 745, 24, 14, 4,
       4 in iterations 0 to 3 and 0 to 4), and both ended at the same 4 shorts, all on M2 within 2 um of (88, 29.5) in the APB logic, where 31 new
       cells stand in about 6 by 5 um: two where a new net's pin meets a held wire
       (``eco1_status3_keep_net``, ``eco1_apb_word8_n_net``) and two where a changed net with 25
       and 10 pins (``net444``, ``net447``, buffered address and control nets that gained the new
       decode's inputs) crosses a held wire. Stopped by hand with the markers unchanged
   * - 12
     - Attempt 10's scripts with the replica copies that the RTL names (see below); grid origin
       285, 7 threads
     - Clean: markers 764, 48, 15, then 4 through iteration 9, 15, 11, 10, 10, 4, 4 and 0 in
       iteration 16. 254 nets had new wires, all of them new or changed, and no other net was
       touched. The four shorts of attempts 10 and 11 were cleared by the router's later
       iterations, which those attempts did not reach. Its final report missed setup by 151.4 ps
       at SS on one path (``output_stage.out_q[11]`` to ``output_stage.saturation_flag$eco1``) and
       hold by 0.8 ps in func and 1.6 ps in shift: the placement had put the output stage's
       ``eco1_out_flag_next`` and ``eco1_out_toggle_next`` at (114.7, 37.9), 170 um from the rest
       of their logic, because their target was the centre of all pins of their nets, and the
       cancel net's pins spread over the die; five repair buffers then drove the event net there
       and back
   * - 13
     - New cells kept 0.5 um apart in a row and 0.2 um across rows
     - Stopped: attempt 12 had routed clean without it
   * - 14
     - Placement targets leave out nets with more than 8 other pins and count ECO cells already
       placed; ``repair_timing`` for setup (20 ps margin) and hold (10 ps margin) after
       ``repair_design``, other nets and cells don't-touch (34 buffers in all); 8 threads
     - ``DRT-1231`` in iteration 2 (markers 677, 33) on
       ``inverse_transform.sdf\[4\].line_re\[219\]$_DFF_P_/SE``, the pin of attempt 5, a held net
       (``net2305``, 54 scan enable pins). The script's error handler found no pin name in the
       error's text, which holds only the message number; it now keeps the router's messages
   * - 15, 16
     - Attempt 14's placement; grid origin 142 (15), and origin 285 with ``net2305`` released
       (16); 7 threads
     - Both clean: 15 in iteration 19 (markers 649, 20, 9, 6, 6, 3, 3, 2 ... 3, 2, 0), 265 nets
       with new wires and no other net touched; 16 in iteration 17, 266 nets, the released one
       among them. Attempt 15's database went through the final report (setup +50.9 ps at SS,
       hold -0.9 ps at FF) and a full ``fde_eco1`` sign-off run, which passed 23 checks (equiv,
       gatesim, bench, coverage, mutants, power 121.58 mW, IR 1.27%, goals among them) and failed
       7: ``frozen`` (the scan successors had moved with the placement), ``routing`` and ``lvs``
       (16 M2 shorts between held wires and the M2 obstructions inside eight new scan flops,
       which the router does not report because both shapes are fixed, two M2 shorts between
       held and changed nets at (88.74, 28.31) and (88.84, 28.27) that the router's last
       iteration did not report either, and two M2 corner spacings), ``drc`` (one of those
       corner spacings, M2.S.6), ``slack`` (hold -0.9 ps at FF on the scan hop
       ``regs.apb.apb_rdata[27]`` to ``regs.apb.job_write_data[20]``, whose capture clock
       arrives 16 ps later since its leaf, ``clknet_4_14_0_pclk``, was routed again with ten
       more sinks), ``clocks`` (159.6 ps of slew at TT on that leaf: placed by its data nets,
       ``regs.out_saturation_sync.stage[0]`` stood at (300.6, 67.7), 200 um from the rest of its
       leaf) and ``record`` (no row yet)
   * - 17
     - Flops placed at the centre of their clock leaf's registers; no held M2 wire across a new
       cell's M2 obstructions, and the router's generated vias and patches counted among the
       held M1 and M2 shapes
     - Placement stopped in ``repair_design`` with ``RSZ-3006`` (no buffer could be put before
       the loads of ``_013064_``, a changed net of release 1.1 whose new load stood far away)
   * - 18
     - ``repair_design`` on new nets only
     - Placement stopped in ``repair_timing -hold`` with ``RSZ-3009`` on the net of
       ``tap_multiply.saturation_window$eco1/QN``, whose loads outside the ECO are don't-touch
   * - Hold stage
     - On attempt 15's routed database: ``flow/eco1_hold.tcl`` in two sessions, since
       extraction encodes every wire anew (with junctions and pin references that the held-wire
       copy cannot repeat): the first extracts and lists the endpoints under 3 ps of hold at FF,
       the second reads the routed database again and puts a BUFx2 before each; then the route
       stage routes only the nets that they split (4), holding the other 79,331 wires
     - Two endpoints listed (``regs.apb.job_write_data[20]/SI`` at -0.9 ps and
       ``regs.apb.job_write_data[16]/SI`` at 2.3 ps), two buffers placed. The route of the four
       nets took 12 minutes for iteration 0 (4 markers), since the router sets up every held
       wire, and was clean in iteration 1: 269 nets with new wires against release 1.1, all new
       or changed, and none outside the four differing from attempt 15's routed database. A new
       analysis of the result found no endpoint under 3 ps of hold slack at FF
   * - 19
     - Attempt 18 without hold repair in the placement stage; hold is left to the hold stage.
       Run as ``make eco1-final`` from the placed database, the committed chain: route, hold
       stage, final report and GDS
     - Placement: 126 cells, the scan enable buffer and 8 repair buffers (135); frozen (24 logic
       and 15 clock-tree changes, each listed) and equiv passed on the placed database. Route
       clean in iteration 14 (markers 571, 6, 2 ... 7, 2, 2, 2, 2, 0), 237 nets with new wires,
       all new or changed. The hold stage found no endpoint under 3 ps at FF and passed the
       database on unchanged. Final report: setup +50.9 ps at SS, hold +5.7 ps (func) and
       +6.8 ps (shift) at FF, 79,728 cells. The full ``fde_eco1`` run on it passed 28 checks
       (slack, clocks, frozen, equiv, gatesim, bench, coverage, mutants, power 121.57 mW, IR
       1.27%, drc on its draw, goals: 135 cells added, 237 nets rerouted, none moved) and failed
       three: ``electrical`` (slew up to 540 ps at SS on the inputs of
       ``eco1_out_flag_next`` and ``eco1_out_toggle_next``: the cancel net of release 1.1, which
       the placement stage may not buffer, now runs 200 um to the output stage), ``routing`` and
       ``lvs`` (three M2 shorts at (88.61 to 88.75, 28.23 to 28.31) between held nets
       ``_002137_``, ``_036600_``, ``_036607_`` and the address nets ``net445``, ``net446``,
       ``net448`` that gained the new decode's inputs, which the router's last iterations did not
       report), beside ``record``, which has no row yet
   * - 20
     - Attempt 19, with the cancel taken to each group through a BUFx2 of the ECO's own placed at
       the cancel register (its long wire is then a new net, which ``repair_design`` buffered), and
       gates placed only where they have as many clear M2 tracks over their width as signal pins.
       The same chain, run stage by stage in a scratch folder
     - Placement 139 cells (10 repair buffers); route clean, 241 nets with new wires, all new or
       changed; no hold endpoint under 3 ps. Sign-off checks run on it: electrical, slack,
       clocks, frozen and equiv passed; routing and lvs failed on two of the three shorts of
       attempt 19, at the same places: ``_036600_`` to ``net445`` at (88.74, 28.31) and
       ``_036607_`` to ``net448`` at (88.84, 28.27). ``eco1_apb_middle`` (OR4x1) stands at
       (88.80, 28.21) in attempts 14, 19 and 20, and release 1.1's ``_036600_`` runs on M2 at
       y = 28.305 from x = 88.425 to 89.181 across it: the clear-track rule found enough other
       clear tracks and passed, and the router then reaches its inputs on the held wire's track. The
       other checks (bench, gatesim, power, IR, DRC, mutants, goals) were not run on this
       database

The error comes from the router's worker set-up: a worker that holds part of a pin takes only the
access points inside its box, and stops when there are none. The access points themselves were
the same as the routing stage's (checked on both pins with ``pin_access``, with and without the
held wires). The scan flops' ``SE`` pins run most of the cell's width with their preferred access
point at one end, so a box edge across one leaves it without any. In the routing stage iterations
1 and 2 ran on fewer boxes; here the held nets make the router run its first three iterations over
every box that holds a net to route, which is where the error struck. Moving the grid moves every
box edge, and which pins the edges cut then depends on where the ECO's nets run.

Where it stands
---------------

The committed chain (attempt 20's scripts) gives a database that meets timing as release 1.1 did,
with no net outside the new and changed ones touched, and that passed every sign-off check run on
it but routing and lvs: two M2 shorts between held wires and the address nets at the inputs of
``eco1_apb_middle``. The router reports them in its middle iterations and not at its end, and
sign-off's checker finds them. The next attempt should keep every held M2 wire off each new
gate's signal pins over their whole height (not only a count of clear tracks), and check the
routed database with the router's own checker (``drt::check_drc``) around the ECO's cells in the
route stage, so that a short it leaves unreported stops the stage.

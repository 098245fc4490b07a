Place-stage checks on a damaged database
========================================

``flow/report.tcl`` stops the place stage on a constraint that matches nothing, an endpoint
that neither mode times, an illegal macro and an unconnected supply. To see each of these fail,
the checks were run on a copy of the first placed database and on copies of the two SDCs, each
damaged on purpose:

* ``func.sdc`` loads ``{out_* output_*}``, a pattern that matches no port;
* both SDCs lose the input delay of ``rst_n``, so that the bound on its synchronizer no longer
  applies in either mode;
* the forward delay RAM is moved into the standard cells at (100, 30) um and turned to face the
  south edge;
* one buffer is taken off its VSS net.

The run used ``make run RUN_SCRIPT=flow/report.tcl`` with ``FDE_STRICT=1`` and the damaged
files in ``FDE_FUNC_SDC`` and ``FDE_SHIFT_SDC``. Both passes stopped with an error::

    report:   get_ports output_*
    report: FAIL build/flow/func_bad.sdc has queries that match nothing
    report: FAIL macro forward_transform.sdf\[0\].ram_delay.delay_ram.gen_32x46.ram has 152 of 152 pins away from the middle
    report: FAIL check_placement: DPL-0033
    report: FAIL VDD grid: PSM-0069
    report: FAIL VSS grid: PSM-0069
    report: FAIL 1 supply pins are on no net
    [ERROR FLW-0899] report: 6 checks failed at 3_place_bad in mode func

    report: FAIL 1 endpoints are timed in no mode, such as reset_sync.stage[0]$_DFF_P_/D
    [ERROR FLW-0899] report: 1 checks failed at 3_place_bad in mode shift

The same checks pass on the undamaged database and SDCs (see First placement of the full
design).

Two failures were met while the flow was written, and led to changes. Cells that placement
adds came without supply nets, so ``flow/connect_supplies.tcl`` now runs ``global_connect``
after detailed placement. The reset pins had a ``set_max_delay`` but no input delay, so the
bound timed nothing and the synchronizers' first stages were untimed in both modes. Each reset
pin now has an input delay in its own clock.

The macro check looks at each macro's pin direction, its place inside the core and its overlap
with other macros, but not at its distance from the planned edge. The project's floorplan check
covers the edges.

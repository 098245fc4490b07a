First layout with the saturation status in the RTL
==================================================

``make final`` ran on commit ``7a6d160`` with an empty ``build/`` and eight threads. That commit
folds the saturation status of release 1.2 into ``rtl/`` and ``tb/``, before the fixes of
release 1.2, to see whether a new run of the flow closes with the added logic before committing
to one.

The flow ran from synthesis to GDS in about 55 minutes. Global routing had no overflow, and the
detailed router reached zero markers. A sign-off run of the layout and timing checks alone
(``signoff run signoff/fde.toml --only lock,structure,crossings,placement,macros,grid,routing,
antenna,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,equiv,drc,lvs``)
passed all 18 that it ran. The function checks were left out, because the RTL in the working
tree already held the fixes and would not match this netlist.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Placement
     - +28.6
     - −12.6 (repaired later)
   * - Clock tree
     - +2.3
     - +14.4
   * - Global route
     - +0.1
     - +14.9
   * - Final, extracted
     - +22.9
     - +7.8

The synthesized netlist failed the register fanout target: ``adapt.gradient_unit.product_held_im[23]``,
``[24]`` and ``product_sign_im`` drove 26 loads. The gradient unit is unchanged since release 1.1,
whose synthesis had at most 23, so the count moves with the rest of the netlist. No figure of
this run was recorded in ``runs/signoff.csv``.

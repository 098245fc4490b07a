First layout of release 1.2's RTL
=================================

``make final`` ran on a fresh clone of commit ``f6b5ae8`` (the saturation status and the fixes
of release 1.2) with an empty ``build/`` and eight threads. Its flow inputs equal those of commit
``31729e3``, which adds the shift-mode timing models and the new testbench checks, so
``make signoff SIGNOFF_ARGS=--record`` then ran at ``31729e3`` on that build, without rebuilding
any stage.

The flow ran to GDS in about 60 minutes. Global routing had no overflow, and the detailed router
went through 18,332, 1,434, 532, 4 and 0 markers in iterations 0 to 4 (24.8 minutes, 18.2 GB at
peak). The command ended ``SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with setup +24.0 ps at SS and hold +5.7 ps at FF, and every own check
passed except the register fanout check::

    check_fanout: 13386 clk registers, largest fanout 25 (output_stage.equalized_re\[14\]$_DFF_P_), limit 24, scan-in pins not counted
    check_fanout: FAIL: 1 clk registers drive more than 24 loads

Bit 14 of ``equalized_re`` fed the 16 rate-buffer entries and the error unit. The RTL now copies
bits 15 and 14 for the rate buffer (commit ``ec4c0fe``), and the next layout is run
``signoff-7``. The ``runs/signoff.csv`` that this run wrote was not kept.

Worst paths, printed by ``scripts/path_summary.py``::

    timing/func/SS/setup.rpt: 15 paths, worst slack 24.0 ps (clk)
      start adapt.gradient_unit.product.tree[0].reduce[5].counter[0].y[11]$_DFF_P_
      end   adapt.gradient_unit.product.p_re[21]$_DFF_P_
      data path 848.1 ps in 23 stages
    timing/func/FF/hold.rpt: 10 paths, worst slack 5.7 ps (clk)
      start tap_multiply.host_held[12]$_DFF_P_
      end   adapt.gradient_unit.stage_position[51]$_DFF_P_
      data path 38.6 ps in 2 stages (a scan-chain hop)

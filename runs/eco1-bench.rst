Release 1.2 testbench on the patched RTL
========================================

Run ``eco1-bench`` ran the release 1.2 testbench (``tb/fde_tb.sv`` with ``eco/tb.patch``) on the
patched RTL (``eco/rtl.patch``), both applied by ``make eco-src``:
``signoff run signoff/fde_eco1.toml --only design,bench,coverage,mutants -j 4``. Every check that
it ran passed, and all twelve runs ended with ``BENCH PASS``. The Verification document (section
Saturation status, release 1.2) says which run covers which new case.

Before the patch, the frozen testbench on the patched RTL failed five runs, as it should, on reads
of ``IRQ_STATUS`` and ``IRQ_ENABLE`` that now carry bits 3 and 4::

    fail run/test=workload: ... ERROR read of 0x020 gave 0x0000001d, expected 0x00000005
    fail run/test=resets_both: ... ERROR read of 0x024 gave 0x0000001f, expected 0x00000007

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``fde``)
     - Release 1.2 (``fde_eco1``)
   * - Simulator time of the twelve runs
     - 2.6 s
     - 4.0 s
   * - Latency
     - 166 cycles in every run
     - 166 cycles in every run
   * - Line and branch coverage
     - 99.1%, 98.4%
     - 99.3%, 98.6%
   * - Drawn mutants caught
     - 28 of 30, 17 of 20 in control logic
     - 28 of 30, 17 of 20 in control logic
   * - Hand mutants of the new logic caught
     - 
     - 28 of 30

The command's draw held no mutant of the new logic, and the same five mutants as in release 1.1
survive. Thirty one-at-a-time changes of the new logic were therefore run through the twelve runs
as well: each comparison constant, the ``out_valid`` and window terms, the flag restart and the
toggle condition of both units, both cancels, and the APB side's edge detectors, clear, enables,
read data and ``irq``. The two that survive both open the tap window before the first block after
``rst_n``::

    T5 survived assign saturation_event = product_clipped;
    T7 survived       saturation_window <= 1'b1;

No input that the testbench found leaves a product at ±16,383 in the multiply pipeline after a
compute reset by the time of lock, so a window that opens early goes unnoticed. This stays open,
with the testbench's other gaps in the Verification document. Gate-level runs of the patched
design were not made in this run; the ``gatesim`` check of the ECO's sign-off runs them.

``make ci`` runs the patched bench and its coverage beside release 1.1's (``make ci-eco-bench``):
on this machine they took 5 minutes with two threads while two routing sessions ran.

# Bossage-FDE

Bossage-FDE is the adaptive fiber-dispersion equalizer of one optical receiver of an analog
fronthaul remote unit. It takes one complex sample every second cycle of a 1.0625 GHz clock,
removes the dispersion response with 64-point overlap-save blocks in the frequency domain, adapts
its 64 complex taps by block LMS during training windows, and hands the samples to the channelizer
after a constant 166 cycles. It is hardened flat on ASAP7 as the block `fde`, with eight SRAM
macros.

![Layout of fde](doc/layout.png)

The picture shows the final layout, drawn by `scripts/layout_picture.py` from the GDS of run
`signoff-1` (see `runs/`). The eight macros stand upright against the north and south edges and
appear as their pin abstracts.

## Status

The block is **not signed off**. The RTL is frozen at commit `5bcc858`, with the die outline
346.896 x 69.120 um (die_area_um2 23,977.45) that 52% starting utilization gives at 5:1. The
layout has been taken to GDS, and one `make signoff` run (`runs/signoff-1.rst`) reached the
verdict `SIGNOFF FAIL`: 24 checks passed, including setup and hold in both modes at SS, TT and
FF with extracted parasitics, routing with no marker, LVS, equivalence, gate-level simulation,
crossings, power and coverage. The open items stand in `signoff/pending`, each with its figure
and cause:

- DRC: 24 markers of the M6 maximum width, at the via stacks of the upright macros' power grid.
- Clock slew: 73.7 ps against 60 ps at TT on 16 clock pins behind one leaf buffer.
- Port buffers: the seven scan ports that stitching adds after placement have none.
- Static IR drop: VSS 2.02% against 2%.
- Four-state simulation: the scan outputs are unknown after reset on the final netlist.

The DRC row was added after that run. A run of only the four failing checks on the same
database showed each of them as open, but a whole run with the new list has not been made. The flow has no timing repair on the routed database:
its one trial broke the routing guides and crashed (`runs/upright-route-1.rst`). Continuous
integration runs `signoff` lock, design, bench, goals, coverage and mutants, and `--early` on
the placed database, which all pass.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +51.7 ps (extracted) | signoff-1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +4.3 ps in func, +2.0 ps in shift (extracted) | signoff-1 |
| Throughput | 2 cycles per sample, no backpressure | 2.0 | bench `workload` |
| Latency | constant, at most 240 cycles | 166 in every run | bench, all runs |
| Update bound | taps in force by the 5th block | 4 blocks (goal passes) | bench `windows`, `workload` |
| Register fanout, compute domain | at most 24 loads | 23 (synthesized netlist), passes on the final netlist | signoff-1 `check_fanout` (first database) |
| Stage slack spread | within 90 ps | 19.9 ps with extracted parasitics | signoff-1 `check_spread` (first database) |
| SLVT share | at most 35% | 9.0% synthesized, 5.7% final | signoff-1 `check_slvt` |
| Starting utilization, outline | 52%, 5:1 | 52.0%, 5.02:1 | signoff-1 `check_floorplan` |
| Static IR drop | 2% per rail | VDD 1.95%, VSS 2.02% (workload activity; macro power as specified) | signoff-1 |
| Signal and grid layers | M1 to M7, grid M8 and M9 | M2 to M7, grid M1, M2, M5 (over macros), M8 and M9 | signoff-1 `check_floorplan` |
| Power | (no target) | 88.1 mW at TT on the workload | signoff-1 |
| Cells | about 50,000 (ceiling 100,000) | 72,655 synthesized, 77,403 final | signoff-1 |

Figures that involve the SRAM macros rest on their typical-only views and are estimates.

## Using the repository

You need the installed tools of this machine: the `signoff` command (the project's sign-off),
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database and the floorplan, fanout and SLVT checks |
| `make bench` | The testbench on the RTL through `signoff` |
| `make vectors` | Regenerates `tests/cases` from the reference model |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow up to each stage, in `build/flow` |
| `make views` | Hand-off views in `build/views`: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

`build/` is the only output folder. Every result is rebuilt from committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the SRAM macros |
| `model/` | Bit-exact reference model and vector generator |
| `tb/`, `tests/cases/` | Top-level testbench and its vectors |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own |
| `flow/` | Tcl flow on OpenROAD-flow-scripts, by stage |
| `scripts/` | The project's own checks, the layout picture |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, verification, design review, model |
| `runs/` | Run table and records |

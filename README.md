# Bossage-FDE

Bossage-FDE is the adaptive fiber-dispersion equalizer of one optical receiver of an analog
fronthaul remote unit. It takes one complex sample every second cycle of a 1.0625 GHz clock,
removes the dispersion response with 64-point overlap-save blocks in the frequency domain, adapts
its 64 complex taps by block LMS during training windows, and hands the samples to the channelizer
after a constant 166 cycles. It is hardened flat on ASAP7 as the block `fde`, with eight SRAM
macros.

![Layout of fde](doc/layout.png)

The picture shows the final layout, drawn by `scripts/layout_picture.py` from the GDS of run
`signoff-3` (see `runs/`), with M2 to M7 in solid colours and the M8 and M9 straps hatched over
them. The eight macros stand upright against the north and south edges and appear as their pin
abstracts.

## Status

The block is **signed off**. One `make signoff` run from a clean checkout of commit `2e0e715`
(`runs/signoff-3.rst`) ended `SIGNOFF PASS`, with all 28 applicable checks passed and nothing
listed in `signoff/pending`, and the project's own checks passed in the same run. The RTL is
frozen at commit `5bcc858`, with the die outline 346.896 x 69.120 um (die_area_um2 23,977.45)
that 52% starting utilization gives at 5:1.

Figures that involve the SRAM macros rest on their typical-only views and stated power, and are
estimates. The DRC deck checks a draw of one fifth of the die's windows in each run. Three draws
passed on the signed-off GDS, which still leaves some windows unchecked. Hold at FF has 4.3 ps
of margin, on a path into the training RAM, and the flow has no timing repair on the routed
database.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +29.8 ps (extracted) | signoff-3 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +4.3 ps in func and in shift (extracted) | signoff-3 |
| Throughput | 2 cycles per sample, no backpressure | 2.0 | bench `workload` |
| Latency | constant, at most 240 cycles | 166 in every run | bench, all runs |
| Update bound | taps in force by the 5th block | 4 blocks (goal passes) | bench `windows`, `workload` |
| Register fanout, compute domain | at most 24 loads | 23 on the synthesized and on the final netlist | signoff-3 `check_fanout` |
| Stage slack spread | within 90 ps | 15.1 ps with extracted parasitics | signoff-3 `check_spread` |
| SLVT share | at most 35% | 9.0% synthesized (`make ci`), 5.5% final | signoff-3 `check_slvt` |
| Starting utilization, outline | 52%, 5:1 | 52.0%, 5.02:1 | signoff-3 `check_floorplan` |
| Static IR drop | 2% per rail | VDD 1.12%, VSS 1.16% (workload activity; macro power as specified) | signoff-3 |
| Clock slew at TT | at most 60 ps | 39.6 ps | signoff-3 |
| Signal and grid layers | M1 to M7, grid M8 and M9 | M2 to M7, grid M1, M2, M5 (over macros), M8 and M9 | signoff-3 `check_floorplan` |
| Power | (no target) | 88.25 mW at TT on the workload, 55.46 mW of it in the macros | signoff-3 |
| Cells | about 50,000 (ceiling 100,000) | 72,655 synthesized, 80,020 placed | signoff-3 |

## Using the repository

You need the installed tools of this machine: the `signoff` command (the project's sign-off),
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database, the floorplan, fanout and SLVT checks, and `make check-bad` |
| `make check-bad` | Each of the project's own checks on its bad input from `tests/cases`, each required to fail |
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

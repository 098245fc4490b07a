# Bossage-FDE

Bossage-FDE is the adaptive fiber-dispersion equalizer of one optical receiver of an analog
fronthaul remote unit. It takes one complex sample every second cycle of a 1.0625 GHz clock,
removes the dispersion response with 64-point overlap-save blocks in the frequency domain, adapts
its 64 complex taps by block LMS during training windows, and hands the samples to the channelizer
after a constant 166 cycles. It is hardened flat on ASAP7 as the block `fde`, with eight SRAM
macros.

![Layout of fde](doc/layout.png)

The picture shows the block after global route, drawn by `scripts/layout_picture.py` from the
database of run `upright-grt-1` (see `runs/`). The eight macros stand upright against the north
and south edges, and the M2 rails fill the rest.

## Status

The block is **not signed off**. The RTL is frozen at commit `5bcc858`, with the die outline
346.896 x 69.120 um (die_area_um2 23,977.45) that 52% starting utilization gives at 5:1. The
RTL passes its testbench bit-exact against the reference model, with coverage and mutants, and
the layout has been taken through the clock tree and global route at 941 ps, with no overflow and
setup and hold met on the flow's parasitics. Detailed route has not been run on the current
floorplan (the previous one, with five macros turned along the edges, stalled on their pin rows).
No whole `signoff run` has been made, so every check after placement (extracted timing, power,
IR, DRC, LVS, gate-level simulation, equivalence, crossings) is still open, and nothing is yet in
`signoff/pending`. Continuous integration runs `signoff` lock, design, bench, goals, coverage and
mutants, and `--early` on the placed database, which all pass. The run records are in `runs/`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +16.9 ps after global route (flow parasitics), not yet extracted | upright-grt-1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +9.9 ps after global route (flow parasitics) | upright-grt-1 |
| Throughput | 2 cycles per sample, no backpressure | 2.0 | bench `workload` |
| Latency | constant, at most 240 cycles | 166 in every run | bench, all runs |
| Update bound | taps in force by the 5th block | 4 blocks (goal passes) | bench `windows`, `workload` |
| Register fanout, compute domain | at most 24 loads | 23 (synthesized netlist) | CI `check_fanout` |
| Stage slack spread | within 90 ps | 66 ps after global route (estimate) | `check_spread`, base-grt-3 |
| SLVT share | at most 35% | 9.0% (synthesized netlist) | CI `check_slvt` |
| Starting utilization, outline | 52%, 5:1 | 52.0%, 5.02:1 | CI `check_floorplan` |
| Static IR drop | 2% per rail | 1.66% (estimate, uniform activity) | pdn-pitch |
| Signal and grid layers | M1 to M7, grid M8 and M9 | M2 to M7, grid M1, M2, M5 (over macros), M8 and M9 | CI `check_floorplan` |
| Cells | about 50,000 (ceiling 100,000) | 72,655 synthesized, 77,142 after global route | upright-grt-1 |

## Using the repository

You need the installed tools of this machine: the `signoff` command (the project's sign-off),
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database and the floorplan, fanout and SLVT checks |
| `make bench` | The testbench on the RTL through `signoff` |
| `make vectors` | Regenerates `tests/cases` from the reference model |
| `make place`, `make cts`, `make route`, `make final` | The flow up to each stage, in `build/flow` |
| `make views` | Hand-off views in `build/views`: GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` and the project's own checks |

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

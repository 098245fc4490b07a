# Bossage-FDE

Bossage-FDE is the adaptive fiber-dispersion equalizer of one optical receiver of an analog
fronthaul remote unit. It takes one complex sample every second cycle of a 1.0625 GHz clock,
removes the dispersion response with 64-point overlap-save blocks in the frequency domain, adapts
its 64 complex taps by block LMS during training windows, and hands the samples to the channelizer
after a constant 166 cycles. It is hardened flat on ASAP7 as the block `fde`, with eight SRAM
macros.

![Layout of fde](doc/layout.png)

The picture shows the final layout of release 1.0, drawn by `scripts/layout_picture.py` from the
GDS of run `release-1.0` (`runs/release-1.0.rst`), with M2 to M7 in solid colours and the M8 and
M9 straps hatched over them. The eight macros stand upright against the north and south edges
and appear as their pin abstracts.

The targets, as run `release-1.0` measured them (the `check_*` entries are the project's own
checks in the same run):

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +50.9 ps (extracted) | release-1.0 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +5.7 ps in func and in shift (extracted) | release-1.0 |
| SRAM input hold at FF | 13 ps beyond the 8 ps uncertainty (specification) | 17.0 ps beyond the uncertainty in func and in shift | release-1.0 `check_sram_hold` |
| Throughput | 2 cycles per sample, no backpressure | 2.0 | bench `workload` |
| Latency | constant, at most 240 cycles | 166 in every run | bench, all runs |
| Update bound | taps in force by the 5th block | 4 blocks (goal passes) | bench `windows`, `workload` |
| Register fanout, compute domain | at most 24 loads | 23 on the synthesized and on the final netlist | release-1.0 `check_fanout` |
| Stage slack spread | within 90 ps | 21.5 ps with extracted parasitics | release-1.0 `check_spread` |
| SLVT share | at most 35% | 9.0% synthesized (`make ci`), 5.5% final | release-1.0 `check_slvt` |
| Starting utilization, outline | 52%, 5:1 | 52.0%, 5.02:1 | release-1.0 `check_floorplan` |
| Static IR drop | 2% per rail | VDD 1.12%, VSS 0.97% (workload activity; macros at 55.46 mW, their Liberty power plus the 11.5 mW of the limits) | release-1.0 |
| Clock slew at TT, register clock pins | at most 60 ps | 50.3 ps | release-1.0 |
| Clock-path slew, every tree pin, SS, TT and FF | at most 75 ps (specification) | 69.1 ps at SS, 64.1 at TT, 64.3 at FF (89.8 ps at SS in run signoff-4) | release-1.0 `check_clock_slew` |
| Signal and grid layers | M1 to M7, grid M8 and M9 | M2 to M7, grid M1, M2, M5 (over macros), M8 and M9 | release-1.0 `check_floorplan` |
| Detailed routing | no markers | 0 markers at iteration 4, no limit, 18.4 GB | release-1.0 |
| Power | (no target) | 88.30 mW at TT on the workload, 55.46 mW of it in the macros (an estimate: 43.96 mW from their Liberty views plus 11.5 mW from the sign-off limits) | release-1.0 |
| Cells | about 50,000 (ceiling 100,000) | 72,655 synthesized, 79,593 placed (by unit in the specification's sizing section) | release-1.0 |

## Release 1.0

Release 1.0 is commit `e299f58`, tagged `v1.0`. Its release run `release-1.0` was one
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of that commit with an empty `build/`
(record: `runs/release-1.0.rst`). `signoff run signoff/fde.toml --release` ended
`SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with
nothing open in `signoff/pending`. Its record check held all 23 recorded figures to
`runs/signoff.csv` (written by run `signoff-5`), and every one of the project's own checks passed
in the same run, the views check included. The drc check passed on its own draw of windows and,
beside the run on the same GDS, on the draws of seeds 2 to 30, which covered 232 of the die's
245 windows.

Closed in this release: every check of the sign-off command; every target in the table above; the
scan flush through all eight chains of the final netlist; the four-state reset simulation; the
views check, which reads every hand-off view back in fresh OpenROAD sessions with only the kit's
libraries.

Open, and listed in the run records:

- The DRC deck draws a fifth of the die's 245 windows in each run. Thirty draws on the release
  GDS passed and covered 232 windows (counted by `scripts/drc_windows.py`); the 13 never drawn,
  12 of them mostly over SRAM macros, are unchecked.
- Hold at FF has 5.7 ps of margin, and the timing ECO repairs only to 3 ps.
- Clock skew is 62.0 ps.
- Figures that involve the SRAMs rest on their typical-only views. The macros' power is what
  their Liberty views state (43.96 mW on the workload, mostly a flat clock-pin energy charged in
  every cycle) plus the 11.5 mW that the sign-off limits give them (1.5 mW for each two-port
  macro, 1.0 mW for the training RAM).
- The static drop is measured on the workload's activity. The flow's stock final report, at SS
  with OpenSTA's default activity (325 mW against 88.30 mW), reads 13.69% on VDD and 23.29% on
  VSS; it is not a sign-off figure, but a use with much more activity than the workload would
  need a new analysis.
- The hand-off SDCs give 10 to 22 ps more port slack than sign-off's reference-pin budgets, by
  the tree's on-chip variation (see the integration notes).
- In OpenSTA, shift mode leaves the registers behind the two clock gates untimed. Sign-off times
  them itself.
- Five mutants survive; the Verification document gives the reason for each (Surviving mutants).

### Hand-off views

`make views` builds them in `build/views` from the final layout (`make signoff` builds them as
well, and checks them). `FDE_RELEASE` (1.1 by default) names the release in the LEF and netlist
headers, the Liberty library names and the SDC headers. The sizes are those of run `release-1.0`:

| File | Contents | Size |
|---|---|---|
| `fde.gds` | Layout; the macros are empty cells named after their masters | 95.0 MB |
| `fde.lef` | Abstract: outline, pins on their edges, obstructions | 27.5 kB |
| `fde.v` | Sign-off netlist | 14.5 MB |
| `fde.spef` | Extracted parasitics of the final layout | 101.1 MB |
| `fde_ss.lib`, `fde_ff.lib` | Timing models at SS and FF (libraries `fde_1_0_ss`, `fde_1_0_ff`) | 121.8 kB, 121.4 kB |
| `fde_func.sdc`, `fde_shift.sdc` | Constraints of each mode at SS, port budgets as figures | 4.3 kB, 3.4 kB |
| `fde_func_ff.sdc`, `fde_shift_ff.sdc` | The same at FF | 4.3 kB, 3.4 kB |
| `fde_scan_chains.txt` | Scan chains, flops in shift order | 0.8 MB |

`doc/integration.rst` tells chip integration how to use them: the macros as black boxes, the
port timing that the top sees, the share of the IR-drop limit left for the top, and the scan
chains.

## History

Run `signoff-5`, on commit `eb2ef32`, was the first whole run in which the sign-off command and
all of the project's own checks passed, and it wrote `runs/signoff.csv`. The RTL is frozen at
commit `5bcc858`, with the die outline 346.896 x 69.120 um (die_area_um2 23,977.45) that 52%
starting utilization gives at 5:1. The detailed router reaches zero markers by itself, with no
iteration limit, in 18.4 GB. A timing ECO stage repairs setup and hold on the routed database, in
the routing session, and routes only the nets that it changed. Own checks hold every pin of both
clock trees to 75 ps of slew at SS, TT and FF, and every SRAM input to 13 ps of hold slack beyond
the 8 ps uncertainty at FF. Run `signoff-4` missed the slew limit at 11 leaf-buffer inputs (up to
89.8 ps) on upper tree nets laid on M2 to M4, which now run on M5 to M7. `runs/` holds every
run's record and `runs/runs.csv` the table of runs.

## Using the repository

You need the installed tools of this machine: the `signoff` command (the project's sign-off),
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, and Python 3 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test, `signoff` lock, design, bench, coverage and mutants, the flow through placement, the placement check and the goals (frozen outline included) on the placed database, `signoff --early` on it, the floorplan, fanout and SLVT checks, and `make check-bad` |
| `make check-bad` | Each of the project's own checks on its bad input from `tests/cases`, each required to fail |
| `make bench` | The testbench on the RTL through `signoff` |
| `make vectors` | Regenerates `tests/cases` from the reference model |
| `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow up to each stage, in `build/flow` |
| `make views` | Hand-off views in `build/views`: GDS, LEF, SS and FF Liberty, netlist, SPEF, and the SDC of each mode with its port budgets as figures at SS and at FF, each named for the release (`FDE_RELEASE`, 1.1 by default) |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, then `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` holds the release bars and the record check, as the release run did) |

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
| `scripts/` | The project's own checks, the layout picture, the sizing table and port table generators, the DRC window count |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, verification, design review, model |
| `runs/` | Run table and records |

# Bossage-FDE

Bossage-FDE is the adaptive fiber-dispersion equalizer of one optical receiver of an analog
fronthaul remote unit. It takes one complex sample every second cycle of a 1.0625 GHz clock,
removes the dispersion response with 64-point overlap-save blocks in the frequency domain, adapts
its 64 complex taps by block LMS during training windows, and hands the samples to the channelizer
after a constant 166 cycles. It is hardened flat on ASAP7 as the block `fde`, with eight SRAM
macros.

![Layout of fde](doc/layout.png)

The picture shows the final layout of release 1.1, drawn by `scripts/layout_picture.py` from the
GDS of run `release-1.1` (`runs/release-1.1.rst`), with M2 to M7 in solid colours and the M8 and
M9 straps hatched over them. The eight macros stand upright against the north and south edges
and appear as their pin abstracts. The layout is the one of release 1.0.

The targets, as run `release-1.1` measured them (the `check_*` entries are the project's own
checks in the same run):

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +50.9 ps (extracted) | release-1.1 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +5.7 ps in func and in shift (extracted) | release-1.1 |
| SRAM input hold at FF | 13 ps beyond the 8 ps uncertainty (specification) | 17.0 ps beyond the uncertainty in func and in shift | release-1.1 `check_sram_hold` |
| Throughput | 2 cycles per sample, no backpressure | 2.0 | bench `workload` |
| Latency | constant, at most 240 cycles | 166 in every run | bench, all runs |
| Update bound | taps in force by the 5th block | 4 blocks (goal passes) | bench, all runs |
| Register fanout, compute domain | at most 24 loads | 23 on the synthesized and on the final netlist | release-1.1 `check_fanout` |
| Stage slack spread | within 90 ps | 21.5 ps with extracted parasitics | release-1.1 `check_spread` |
| SLVT share | at most 35% | 9.0% synthesized (`make ci`), 5.5% final | release-1.1 `check_slvt` |
| Starting utilization, outline | 52%, 5:1 | 52.0%, 5.02:1 | release-1.1 `check_floorplan` |
| Static IR drop | 2% per rail | VDD 1.27%, VSS 1.12% at the busiest sustained traffic (the workload run: a sample in every slot, random full-scale input, an update in every block; macros at 55.62 mW, their Liberty power plus the 11.5 mW of the limits) | release-1.1 |
| Clock slew at TT, register clock pins | at most 60 ps | 50.3 ps | release-1.1 |
| Clock-path slew, every tree pin, SS, TT and FF | at most 75 ps (specification) | 69.1 ps at SS, 64.1 at TT, 64.3 at FF | release-1.1 `check_clock_slew` |
| Signal and grid layers | M1 to M7, grid M8 and M9 | M2 to M7, grid M1, M2, M5 (over macros), M8 and M9 | release-1.1 `check_floorplan` |
| Detailed routing | no markers | 0 markers at iteration 4, no limit, 18.5 GB | release-1.1 |
| Power | (no target) | 121.54 mW at TT at the busiest traffic, 65.93 mW of it in the cells and 55.62 mW in the macros (an estimate: 44.12 mW from their Liberty views plus 11.5 mW from the sign-off limits) | release-1.1 |
| Cells | about 50,000 (ceiling 100,000) | 72,655 synthesized, 79,593 placed (by unit in the specification's sizing section) | release-1.1 |

## Releases

Each release is a commit of `main`, signed off by one release run on a fresh clone of that commit
with an empty `build/`:

| Release | Commit | Release run | Date |
|---|---|---|---|
| 1.1 | `6d333e7` | `release-1.1` (`runs/release-1.1.rst`) | 2026-12-26 |
| 1.0 | `e299f58` | `release-1.0` (`runs/release-1.0.rst`) | 2026-12-25 |

To rebuild a release, clone the repository, run `git checkout COMMIT`, make `build/` empty, and run
`make signoff` (`make signoff SIGNOFF_ARGS=--release` holds the release bars and the record check,
as the release run did). The views name the release that `FDE_RELEASE` gives, 1.1 by default from
release 1.1 on.

## Release 1.2, in progress

Release 1.2 adds two sticky status bits, `IRQ_STATUS.OUT_SAT` and `IRQ_STATUS.TAP_SAT`, with their
enables in `IRQ_ENABLE[4:3]`, so that software can see when the output or the tap product reaches
full scale and lower the capture gain or `SHIFT` (`doc/interface.rst`, section Saturation status).
It is made as a functional ECO on release 1.1's routed database. The frozen RTL, testbench and
flow scripts stay as they are, and `make` rebuilds release 1.1's database from them first.

| Part | Where | State |
|---|---|---|
| RTL change | `eco/rtl.patch`, applied to a copy in `build/eco/src` | Done; resynthesized with release 1.1's settings for equivalence (`make eco-synth`) |
| Testbench and model | `eco/tb.patch`, `model/`, `tests/cases/eco` | Done; the twelve runs of the patched bench pass, coverage 99.3% lines and 98.6% branches, the same five drawn mutants survive, 28 of 30 hand mutants of the new logic caught |
| ECO placement | `flow/eco1.tcl` (`make eco1-place`) | Adds 126 cells by query on release 1.1's register names, places them on fill sites outside the supply stack columns and clear of the held wires, stitches the 15 new flops into the chains, and repairs the new nets (setup, hold, slew) with every other net and cell don't-touch |
| ECO route | `flow/eco1_route.tcl` (`make eco1`) | Routes only the new and changed nets, every other wire held FIXED, then compares every net's wires with release 1.1's; clean in attempts 12, 15, 16, 19 and 20, no other net touched |
| Hold stage | `flow/eco1_hold.tcl`, then `flow/eco1_route.tcl` again | A buffer before each endpoint under 3 ps of hold at FF on the extracted routed database, then a route of only the nets it splits, every other wire held |
| Sign-off | `signoff/fde_eco1.toml`, `make signoff` | Not passed: M2 shorts at one new gate remain (see below) |

Where it stands: `make eco1-final` with the scripts of route attempt 19 gave a database with
setup +50.9 ps at SS and hold +5.7 ps at FF, as release 1.1, 135 added cells and 237 rerouted
nets, all of them new or changed. The full `fde_eco1` run on it (not recorded in
`runs/signoff.csv`) ended `SIGNOFF FAIL` with 28 checks passed, among them equivalence against
the resynthesized patched RTL, the gate-level bench, coverage, mutants, frozen, slack, clocks,
power (121.57 mW), IR drop (1.27%), DRC on its draw and the goals, and three failed:

- `electrical`: up to 540 ps of slew at SS on two new gates of the output stage, fed by release
  1.1's cancel net over 200 um; the placement stage buffers only new nets.
- `routing` and `lvs`: three M2 shorts at (88.6 to 88.8, 28.2 to 28.3) between held wires and the
  address nets at the inputs of the new OR4 `eco1_apb_middle`, which the router did not report at
  its end.

The committed scripts (attempt 20) take the cancel to each group through a buffer of the ECO's
own placed at the cancel register. On their database, run stage by stage, electrical, slack,
clocks, frozen and equiv passed, and routing and lvs still failed on two of the three shorts; the
other checks were not run on it.

The record check has no row for `fde_eco1` yet, so `make signoff` ends with `signoff: FAIL` until
those are closed. Of the project's own checks, the stack column check, the floorplan check and
the scan flush through all eight chains passed on that database, run by hand; the others, the
views of 1.2, the record run and the release run have not run. Every attempt and the next steps
are in `runs/eco1-route.rst`. Release 1.1 stays the signed-off release until `fde_eco1` signs
off.

## Release 1.1

Release 1.1 is commit `6d333e7`. Its release run `release-1.1` was one
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of that commit with an empty `build/`
(record: `runs/release-1.1.rst`). `signoff run signoff/fde.toml --release` ended
`SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with
nothing open in `signoff/pending`. Its record check held all 23 recorded figures to
`runs/signoff.csv` (written by run `signoff-6`), and every one of the project's own checks passed
in the same run, the views check and the port slack check included. Beside it, DRC draws of seeds
2 to 6 passed on its GDS.

Release 1.1 keeps the RTL, the flow and the layout of release 1.0: its final database and netlist
have the same SHA-256 as those built again from release 1.0's flow inputs in run `traffic-1`. It
changes what the block is signed off against, and the hand-off constraints.

- The workload run is now the busiest sustained traffic that the interface allows: a sample in
  every slot, uniform random full-scale input through a channel whose inverse needs taps above 2,
  training and an update in every block of a 129-block window, saturation at the tap product and
  the output, and APB reads beside the stream. Power and static drop are taken over its sustained
  part. Release 1.0 took them from a workload with two training windows. The earlier workload's
  one setting that no other run had (STEP 4) is kept in the `windows` run.
- At that traffic the cells draw twice the power (65.93 against 32.84 mW), and the drop grows to
  1.27% on VDD and 1.12% on VSS, within the 2% limit, so the grid stays. Both worst nodes are
  rail ends fed from one side beside a macro. The flow's stock final report, which reads 13.69%
  and 23.29% at OpenSTA's default activity, gives the adder trees 17 to 21 times the power of the
  busiest traffic and does not describe any traffic of the block (`runs/traffic-1.rst`).
- The hand-off SDCs count the port budgets from the reference register's late arrival for setup
  and its early arrival for hold, as sign-off does. In release 1.0 they used the underated mean
  arrival and gave 6 to 27 ps more port slack than sign-off. `scripts/port_slack.py`, run by
  `make signoff`, now holds every port's slack from the views to sign-off's.
- Run records that reach the final layout give the worst setup path at SS and the worst hold path
  at FF (`scripts/path_summary.py`).

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Workload for power and drop | two training windows, 16-QAM at about two thirds of full scale | busiest sustained traffic |
| Power at TT | 88.30 mW (cells 32.84 mW) | 121.54 mW (cells 65.93 mW) |
| Static drop, VDD and VSS | 1.12%, 0.97% | 1.27%, 1.12% |
| Hand-off port slack against sign-off's | up to 27 ps more | at most 0.1 ps less, never more |
| Setup at SS, hold at FF | +50.9 ps, +5.7 ps | +50.9 ps, +5.7 ps |

Closed in this release: every check of the sign-off command; every target in the table above; the
scan flush through all eight chains of the final netlist; the four-state reset simulation; the
views check; the hand-off port slack check.

Open, and listed in the run records:

- The DRC deck draws a fifth of the die's 245 windows in each run. The layout is release 1.0's,
  on whose GDS thirty draws passed and covered 232 windows; the 13 never drawn, 12 of them mostly
  over SRAM macros, are unchecked.
- Hold at FF has 5.7 ps of margin, and the timing ECO repairs only to 3 ps. The worst hold path
  is a scan-chain hop from one flop's output to the next one's scan input.
- Clock skew is 62.0 ps.
- Figures that involve the SRAMs rest on their typical-only views. The macros' power is what
  their Liberty views state (44.12 mW on the workload, mostly a flat clock-pin energy charged in
  every cycle) plus the 11.5 mW that the sign-off limits give them.
- The drop is static, at the power averaged over the workload's sustained part; dynamic drop was
  not analysed.
- In OpenSTA, shift mode leaves the registers behind the two clock gates untimed. Sign-off times
  them itself, and the hand-off shift constraints take their reference arrivals from mode func.
- Five mutants survive; the Verification document gives the reason for each (Surviving mutants).

### Hand-off views

`make views` builds them in `build/views` from the final layout (`make signoff` builds them as
well, and checks them). `FDE_RELEASE` (1.1 by default) names the release in the LEF and netlist
headers, the Liberty library names and the SDC headers. The sizes are those of run `release-1.1`.
The timing models of each mode are to be measured in the release run of 1.2, which is the first
to write them:

| File | Contents | Size |
|---|---|---|
| `fde.gds` | Layout; the macros are empty cells named after their masters | 95.0 MB |
| `fde.lef` | Abstract: outline, pins on their edges, obstructions | 27.5 kB |
| `fde.v` | Sign-off netlist | 14.5 MB |
| `fde.spef` | Extracted parasitics of the final layout | 101.1 MB |
| `fde_func_ss.lib`, `fde_func_ff.lib` | Timing models of the functional mode at SS and FF (libraries `fde_1_2_func_ss`, `fde_1_2_func_ff`) | to be measured |
| `fde_shift_ss.lib`, `fde_shift_ff.lib` | Timing models of the scan shift mode at SS and FF, with setup and hold at `scan_in` and clock to output at `scan_out` (libraries `fde_1_2_shift_ss`, `fde_1_2_shift_ff`) | to be measured |
| `fde_func.sdc`, `fde_shift.sdc` | Constraints of each mode at SS, port delays from the reference register's late and early arrivals | 4.9 kB, 4.0 kB |
| `fde_func_ff.sdc`, `fde_shift_ff.sdc` | The same at FF | 4.8 kB, 3.9 kB |
| `fde_scan_chains.txt` | Scan chains, flops in shift order | 0.8 MB |

`doc/integration.rst` tells chip integration how to use them: the macros as black boxes, the
port timing that the top sees, the share of the IR-drop limit left for the top, and the scan
chains.

## Release 1.0

Release 1.0 is commit `e299f58`. Its release run `release-1.0` was one
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of that commit with an empty `build/`
(record: `runs/release-1.0.rst`), and ended `SIGNOFF PASS fde: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` with nothing open. It signed off the static drop on the earlier
workload, and its hand-off constraints were easier than sign-off's at the ports; release 1.1
replaces both.

## History

Run `signoff-5`, on commit `eb2ef32`, was the first whole run in which the sign-off command and
all of the project's own checks passed, and it wrote `runs/signoff.csv`. The RTL is frozen at
commit `5bcc858`, with the die outline 346.896 x 69.120 um (die_area_um2 23,977.45) that 52%
starting utilization gives at 5:1. The detailed router reaches zero markers by itself, with no
iteration limit, in 18.4 GB. A timing ECO stage repairs setup and hold on the routed database, in
the routing session, and routes only the nets that it changed. Own checks hold every pin of both
clock trees to 75 ps of slew at SS, TT and FF, and every SRAM input to 13 ps of hold slack beyond
the 8 ps uncertainty at FF. Run `signoff-4` missed the slew limit at 11 leaf-buffer inputs (up to
89.8 ps) on upper tree nets laid on M2 to M4, which now run on M5 to M7. Run `signoff-6` renewed
`runs/signoff.csv` for the busiest-traffic workload of release 1.1. `runs/` holds every run's
record and `runs/runs.csv` the table of runs.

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
| `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow up to each stage, in `build/flow` (`make eco` is the flow's timing repair on the routed database) |
| `make views` | Hand-off views in `build/views`: GDS, LEF, SS and FF Liberty of each mode, netlist, SPEF, and the SDC of each mode with its port budgets as figures at SS and at FF, each named for the release (`FDE_RELEASE`, 1.2 by default) |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, then `signoff run` and the project's own checks, the views check and the hand-off port slack check among them (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`; `SIGNOFF_ARGS=--release` holds the release bars and the record check, as the release runs did) |
| `make ir-picture` | After `make signoff`: the static drop of both nets at the workload's power, solved again on the final layout, drawn into `doc/ir_drop.png` with the worst nodes listed |

`build/` is the only output folder. Every result is rebuilt from committed files.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | Simulation models of the SRAM macros |
| `model/` | Bit-exact reference model and vector generator |
| `tb/`, `tests/cases/` | Top-level testbench and its vectors (`tests/cases/sat`: the saturation status cases) |
| `eco/` | The functional ECO that first added the saturation status to release 1.1's routed database, with `flow/eco1*.tcl` and `signoff/fde_eco1.toml`. Outside the build and CI; it runs at commit `a0a9136` |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's own |
| `flow/` | Tcl flow on OpenROAD-flow-scripts, by stage |
| `scripts/` | The project's own checks, the layout picture and drop map, the sizing, unit power and port table generators, the worst-path summary, the DRC window count |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, integration notes, verification, design review, model |
| `runs/` | Run table and records |

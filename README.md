# Bossage-FDE

Bossage-FDE is the adaptive fiber-dispersion equalizer of one optical receiver of an analog
fronthaul remote unit. It takes one complex sample every second cycle of a 1.0625 GHz clock,
removes the dispersion response with 64-point overlap-save blocks in the frequency domain, adapts
its 64 complex taps by block LMS during training windows, and hands the samples to the channelizer
after a constant 166 cycles. It is hardened flat on ASAP7 as the block `fde`, with eight SRAM
macros.

![Layout of fde](doc/layout.png)

The picture shows the final layout of release 1.2, drawn by `scripts/layout_picture.py` from the
GDS of the release run `release-1.2` (`runs/release-1.2.rst`), with M2 to M7 in solid colours and the M8 and M9
straps hatched over them. The eight macros stand upright against the north and south edges and
appear as their pin abstracts.

The targets, as the release run `release-1.2` measured them on commit `1334a28` (the `check_*`
entries are the project's own checks in the same run):

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Compute clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, slack >= 0 | +21.1 ps (extracted) | release-1.2 |
| Hold at FF, 8 ps uncertainty | slack >= 0 | +10.3 ps in func and in shift (extracted) | release-1.2 |
| SRAM input hold at FF | 13 ps beyond the 8 ps uncertainty (specification) | 16.3 ps beyond the uncertainty in func and in shift | release-1.2 `check_sram_hold` |
| Throughput | 2 cycles per sample, no backpressure | 2.0 | bench `workload` |
| Latency | constant, at most 240 cycles | 166 in every run | bench, all runs |
| Update bound | taps in force by the 5th block | 4 blocks (goal passes) | bench, all runs |
| Register fanout, compute domain | at most 24 loads | 23 on the synthesized and on the final netlist | release-1.2 `check_fanout` |
| Stage slack spread | within 90 ps | 32.8 ps with extracted parasitics | release-1.2 `check_spread` |
| SLVT share | at most 35% | 5.3% final | release-1.2 `check_slvt` |
| Starting utilization, outline | 52%, 5:1 | 52.0%, 5.01:1 (346.194 x 69.120 um) | release-1.2 `check_floorplan` |
| Static IR drop | 2% per rail | VDD 1.22%, VSS 1.16% at the busiest sustained traffic (the workload run: a sample in every slot, random full-scale input, an update in every block; macros at 55.62 mW, their Liberty power plus the 11.5 mW of the limits) | release-1.2 |
| Clock slew at TT, register clock pins | at most 60 ps | 40.2 ps | release-1.2 |
| Clock-path slew, every tree pin, SS, TT and FF | at most 75 ps (specification) | 66.3 ps at SS, 63.9 at TT, 64.7 at FF | release-1.2 `check_clock_slew` |
| Signal and grid layers | M1 to M7, grid M8 and M9 | M2 to M7, grid M1, M2, M5 (over macros), M8 and M9 | release-1.2 `check_floorplan` |
| Detailed routing | no markers | 0 markers at iteration 7, no limit, 19.7 GB at peak | release-1.2 |
| Power | (no target) | 121.69 mW at TT at the busiest traffic, 66.07 mW of it in the cells and 55.62 mW in the macros (an estimate: 44.12 mW from their Liberty views plus 11.5 mW from the sign-off limits) | release-1.2 |
| Cells | about 50,000 (ceiling 100,000) | 72,460 synthesized, 79,549 placed | release-1.2 |

## Releases

Each release is a commit of `main`, signed off by one release run on a fresh clone of that commit
with an empty `build/`:

| Release | Commit | Release run | Date |
|---|---|---|---|
| 1.2 | `1334a28` | `release-1.2` (`runs/release-1.2.rst`) | 2026-12-27 |
| 1.1 | `6d333e7` | `release-1.1` (`runs/release-1.1.rst`) | 2026-12-26 |
| 1.0 | `e299f58` | `release-1.0` (`runs/release-1.0.rst`) | 2026-12-25 |

The release run of 1.2 repeated run `signoff-7`, which wrote `runs/signoff.csv`: the same final
database, netlist and figures, and a GDS that differs only in its timestamps. Commits after
`1334a28` add testbench checks and documents only.

To rebuild a release, clone the repository, run `git checkout COMMIT`, make `build/` empty, and run
`make signoff` (`make signoff SIGNOFF_ARGS=--release` holds the release bars and the record check,
as the release run did). The views name the release that `FDE_RELEASE` gives, 1.2 by default.

## Release 1.2

Release 1.2 adds two sticky status bits, `IRQ_STATUS.OUT_SAT` and `IRQ_STATUS.TAP_SAT`, with their
enables in `IRQ_ENABLE[4:3]`, so that software can see when the output or the tap product reaches
full scale and lower the capture gain or `SHIFT` (`doc/interface.rst`, section Saturation
status). It also mends five defects that a user meets at the ports, and gives chip integration
timing models of the scan shift mode:

| Defect in release 1.1 | Release 1.2 | Testbench check |
|---|---|---|
| Two phase errors 1 to 4 slots apart flipped the event toggle twice within one `pclk` period, and `IRQ_STATUS.PHASE` stayed clear | Phase errors set a block flag, and the toggle flips once per block, as for the saturation bits (specification, Block events) | `gaps` run: pairs 1 to 5 slots apart |
| A `TAP` write served after a `COMMIT` and before its block start went to a third bank, so one word of the next set was stale | A `TAP` write or `COMMIT` waits while a commit waits for its block start (specification, Tap banks) | `tapload` run: back-to-back sets with the `COMMIT` at all 64 block positions |
| Lowering `COUNT` in mid-count stopped the updates until an 8-bit counter wrapped | A count ends with an update at its first block whose position is at least C − 1 (specification, Counts and updates) | `count1` run: `COUNT` 15 to 1 at training block 24 |
| A `FLOOR` written while `rst_n` was asserted missed the initialization pass | The compute domain asks for the configuration after `rst_n` rises, and only that transfer starts the pass (specification, Clocks, resets and modes) | `reset_compute` run: eight write times within the reset |
| A `SHIFT` transfer arriving as block 0's first sample passed the shifter split block 0 | `SHIFT` is held from that cycle, so the 32 outputs of a block share one value | `fullscale` run: arrival swept across the cycle |
| The hand-off timing models had no arc at any scan port | Timing models of mode `shift` at SS and FF beside the functional ones; the views check requires setup and hold at `scan_in` and clock to output at `scan_out` | views check, and its bad input (a functional model given as a shift model) |

The interface and the specification also give what a verifier from the ports needs: the wait
states of a compute access with the handshake idle and behind queued configuration transfers,
the cycle of a block up to which each configuration register applies, when `STATUS.BUSY` is set,
the bank that initialization makes active, and the training-write window. The testbench holds
each compute access to the wait-state bound of its class.

Release 1.2 is laid out by a new run of the flow from this RTL, not by an ECO on release 1.1's
database. The functional ECO that first added the status bits (`eco/`, `flow/eco1*.tcl`,
`signoff/fde_eco1.toml`, `runs/eco1-route.rst`) stays in the tree, outside the build and CI, and
runs at commit `a0a9136`. The outline follows the synthesized area at 52% starting utilization,
so it is 346.194 x 69.120 um, 0.702 um narrower than release 1.1's: every view changes, and the
top must take the new LEF. The first layout of this RTL (run `mends-1`) signed off but drove 25
loads from one output-stage register, so the rate buffer now takes bits 15 and 14 from a copy
register.

| Figure | Release 1.1 (`release-1.1`) | Release 1.2 (`release-1.2`) |
|---|---|---|
| Setup at SS, hold at FF | +50.9 ps, +5.7 ps | +21.1 ps, +10.3 ps |
| SRAM input hold at FF, beyond the uncertainty | 17.0 ps | 16.3 ps |
| Power at TT, busiest traffic | 121.54 mW (cells 65.93 mW) | 121.69 mW (cells 66.07 mW) |
| Static drop, VDD and VSS | 1.27%, 1.12% | 1.22%, 1.16% |
| Clock skew, clock slew at TT | 62.0 ps, 50.3 ps | 46.6 ps, 40.2 ps |
| Cells synthesized, placed | 72,655, 79,593 | 72,460, 79,549 |
| Wire, vias | 310,546 um, 718,117 | 313,650 um, 719,874 |
| Die | 346.896 x 69.120 um | 346.194 x 69.120 um |

Closed in this release: every check of the sign-off command under the release bars (`SIGNOFF
PASS` in the release run `release-1.2`, with the record check against the `runs/signoff.csv`
that run `signoff-7` renewed); every target in the table at the top; every own check (scan
flush through all eight chains, four-state reset simulation, fanout, spread, SLVT, floorplan and
chain balance, clock slew, SRAM hold, views, hand-off port slack), each also seen to fail on its
bad input in the same run.

Open:

- The DRC deck draws 49 of the die's 245 windows a run. The release run's draw and the draws of
  seeds 2 to 24 (`signoff run signoff/fde.toml --only drc --seed N`, each with its own `--out`,
  on the GDS of `signoff-7`, whose geometry the release run repeated) passed and covered 230
  windows (`scripts/drc_windows.py`); the other 15 are unchecked.
- Hold at FF has 10.3 ps of margin, and the timing ECO repairs only to 3 ps. The worst hold path
  is a short register-to-register hop in the forward transform's delay line.
- Figures that involve the SRAMs rest on their typical-only views, and the macros' power on their
  Liberty views plus the 11.5 mW of the limits.
- The drop is static, at the power averaged over the workload's sustained part; dynamic drop was
  not analysed.
- In OpenSTA, shift mode leaves the registers behind the two clock gates untimed. Sign-off times
  them itself. The shift timing models are written with `test_mode` left free so that these
  registers stay in them, and the view script stops if `test_mode` reaches anything but a clock
  gate's test enable.
- Five mutants survive, the five of release 1.1: the release run caught 28 of 30 general and 17
  of 20 control mutants, as run `mutants-9` (`runs/mutants-9.rst`) did. The sixth survivor of
  run `signoff-7`, `training_block` of the error unit stuck at 1, is caught by the `TRAIN` sweep
  of the `windows` run, which holds a training access outside training blocks to 5 wait states.
  The Verification document gives each reason (Surviving mutants) and lists the testbench's
  weaknesses (What is not covered).
- The wait-state limits of the testbench are the document's late-synchronizer figures; no run
  reaches them, since the simulation has no metastability.

### Hand-off views

`make views` builds them in `build/views` from the final layout (`make signoff` builds them as
well, and checks them). `FDE_RELEASE` (1.2 by default) names the release in the LEF and netlist
headers, the Liberty library names and the SDC headers. The sizes are those of the release run `release-1.2`:

| File | Contents | Size |
|---|---|---|
| `fde.gds` | Layout; the macros are empty cells named after their masters | 95.1 MB |
| `fde.lef` | Abstract: outline, pins on their edges, obstructions | 27.5 kB |
| `fde.v` | Sign-off netlist | 14.4 MB |
| `fde.spef` | Extracted parasitics of the final layout | 101.6 MB |
| `fde_func_ss.lib`, `fde_func_ff.lib` | Timing models of the functional mode at SS and FF (libraries `fde_1_2_func_ss`, `fde_1_2_func_ff`) | 121.8 kB, 121.5 kB |
| `fde_shift_ss.lib`, `fde_shift_ff.lib` | Timing models of the scan shift mode at SS and FF, with setup and hold at `scan_in` and clock to output at `scan_out` (libraries `fde_1_2_shift_ss`, `fde_1_2_shift_ff`) | 133.6 kB, 133.3 kB |
| `fde_func.sdc`, `fde_shift.sdc` | Constraints of each mode at SS, port delays from the reference register's late and early arrivals | 4.8 kB, 3.9 kB |
| `fde_func_ff.sdc`, `fde_shift_ff.sdc` | The same at FF | 4.8 kB, 3.9 kB |
| `fde_scan_chains.txt` | Scan chains, flops in shift order | 0.8 MB |

`doc/integration.rst` tells chip integration how to use them: the macros as black boxes, which
timing model serves which mode, the port timing that the top sees, the share of the IR-drop limit
left for the top, and the scan chains.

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

## Release 1.0

Release 1.0 is commit `e299f58`. Its release run `release-1.0` was one
`make signoff SIGNOFF_ARGS=--release` on a fresh clone of that commit with an empty `build/`
(record: `runs/release-1.0.rst`), and ended `SIGNOFF PASS fde: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` with nothing open. It signed off the static drop on the earlier
workload, and its hand-off constraints were easier than sign-off's at the ports; release 1.1
replaces both.

## History

Run `signoff-5`, on commit `eb2ef32`, was the first whole run in which the sign-off command and
all of the project's own checks passed, and it wrote `runs/signoff.csv`. Releases 1.0 and 1.1
share the RTL of commit `5bcc858`, with the die outline 346.896 x 69.120 um (die_area_um2
23,977.45) that 52% starting utilization gives at 5:1; release 1.2's RTL gives 346.194 x 69.120
um by the same rule, within the locked outline goal. The detailed router reaches zero markers by itself, with no
iteration limit, in 18.4 GB. A timing ECO stage repairs setup and hold on the routed database, in
the routing session, and routes only the nets that it changed. Own checks hold every pin of both
clock trees to 75 ps of slew at SS, TT and FF, and every SRAM input to 13 ps of hold slack beyond
the 8 ps uncertainty at FF. Run `signoff-4` missed the slew limit at 11 leaf-buffer inputs (up to
89.8 ps) on upper tree nets laid on M2 to M4, which now run on M5 to M7. Run `signoff-6` renewed
`runs/signoff.csv` for the busiest-traffic workload of release 1.1, and run `signoff-7` for
release 1.2's layout, which the release run `release-1.2` repeated exactly. `runs/` holds every run's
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

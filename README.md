# Bossage-FDE

Bossage-FDE is the adaptive fiber-dispersion equalizer of one optical receiver of an analog
fronthaul remote unit. It takes one complex sample every second cycle of a 1.0625 GHz clock,
removes the dispersion response with 64-point overlap-save blocks in the frequency domain, adapts
its 64 complex taps by block LMS during training windows, and hands the samples to the channelizer
after a constant 166 cycles. It is hardened flat on ASAP7 as the block `fde`, with eight SRAM
macros.

![Layout of fde](doc/layout.png)

LAYOUT_CAPTION

## Status

STATUS_TEXT

| Target | Requirement | Measured | Run |
|---|---|---|---|
TARGET_ROWS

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

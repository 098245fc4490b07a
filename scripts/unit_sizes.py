#!/usr/bin/env python3
# Cells by unit

# Generates the table of cells and flops by unit in the Sizing section of doc/specification.rst.
# The flow synthesizes flat, so its synthesis (flow/config.mk, flow/dont_use.mk) is run again here
# with the units kept as modules, and the cells under each unit are counted.

import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAT_REPORT = ROOT / "build/flow/reports/asap7/fde/base/synth_stat.txt"

# Units by instance path, where "" is the top level
UNITS = [
    ("Input stage", ["input_stage"]),
    ("Forward transform", ["forward_transform"]),
    ("Tap multiply", ["tap_multiply"]),
    ("Inverse transform", ["inverse_transform"]),
    ("Output stage", ["output_stage"]),
    ("Adaptation engine, error unit", ["adapt.error_unit"]),
    ("Adaptation engine, error transform", ["adapt.error_transform"]),
    ("Adaptation engine, gradient unit", ["adapt.gradient_unit"]),
    ("Adaptation engine, control", ["adapt"]),
    ("Register file and handshake", ["regs", "host"]),
    ("Reset tree and initialization", ["", "init"]),
]

MACRO = re.compile(r"^fake(ram|regfile)")
FLOP = re.compile(r"^(S?DFF|DHL|DLL)")


def say(message):
    print(f"unit_sizes: {message}", flush=True)


def fail(message):
    print(f"unit_sizes: FAIL: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def run(command, log):
    with open(log, "w") as out:
        result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        fail(f"{command[0]} ended with {result.returncode}, see {log}")


def tool(name):
    path = shutil.which(name)
    if path is None:
        fail(f"{name} not found")
    return path


def main():
    work = Path(os.environ.get("UNIT_SIZES_WORK", ROOT / "build/unit_sizes")).resolve()
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")

    # Read the flow's dont-use list
    dont_use = subprocess.run(
        ["make", "-s", "-f", "flow/dont_use.mk", "--eval", "show: ; @echo $(FLOW_DONT_USE)", "show"],
        cwd=ROOT, capture_output=True, text=True, check=True).stdout.strip()
    if not dont_use:
        fail("empty dont-use list from flow/dont_use.mk")
    say(f"dont-use list: {dont_use}")

    # Read the flow's flat synthesis
    if not FLAT_REPORT.exists():
        fail(f"no flat synthesis report at {FLAT_REPORT.relative_to(ROOT)}, run make synth first")
    report = FLAT_REPORT.read_text()
    match = re.search(r"^\s+(\d+)\s+\S+\s+cells$", report, re.MULTILINE)
    if match is None:
        fail(f"no cell count in {FLAT_REPORT}")
    macros = sum(int(count) for count in
                 re.findall(r"^\s+(\d+)\s+\S+\s+fake\S+$", report, re.MULTILINE))
    flat = int(match.group(1)) - macros
    say(f"flat synthesis: {flat} cells and {macros} macros")

    # Read the RTL as the flow does
    say(f"reading the RTL in {work}")
    started = time.monotonic()
    orfs = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile",
            "DESIGN_CONFIG=flow/config.mk", f"WORK_HOME={work}", "FLOW_VARIANT=units",
            "NUM_CORES=4", f"DONT_USE_CELLS={dont_use}", f"YOSYS_EXE={tool('yosys')}",
            f"OPENROAD_EXE={tool('openroad')}", f"OPENSTA_EXE={tool('sta')}"]
    run(orfs + ["do-yosys-canonicalize"], work / "canonicalize.log")

    # Keep the units and their complex multipliers
    # The elaborated modules are named after their instance (fde_fft$fde.forward_transform).
    # Smaller modules (replicas, synchronizers, timers) are flattened into their unit, because a
    # boundary at each of them keeps an inverter on many QN flop outputs that the flat synthesis
    # absorbs into the logic.
    rtlil = (work / "results/asap7/fde/units/1_1_yosys_canonicalize.rtlil").read_text()
    elaborated = {path: module for module, path in
                  re.findall(r"^module \\(\S+?\$fde\.(\S+))$", rtlil, re.MULTILINE)}
    keep = [module for module in elaborated.values() if module.startswith("fde_cmul$")]
    for _, paths in UNITS:
        for path in filter(None, paths):
            if path not in elaborated:
                fail(f"no module for instance {path} in the elaborated RTL")
            keep.append(elaborated[path])
    say(f"keeping {len(keep)} modules")

    # Synthesize with the units kept
    # A minimum keep size above the design's own size keeps no other module.
    keep_list = " ".join(keep).replace("$", "$$")
    run(orfs + ["SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=1000000000",
                f"SYNTH_KEEP_MODULES={keep_list}", "do-yosys"], work / "synth.log")
    say(f"synthesis done in {time.monotonic() - started:.0f} s")

    # Read the netlist back as JSON
    netlist = work / "results/asap7/fde/units/1_2_yosys.v"
    netlist_json = work / "netlist.json"
    run([tool("yosys"), "-q", "-p", f"read_verilog {netlist}; write_json {netlist_json}"],
        work / "json.log")
    modules = json.loads(netlist_json.read_text())["modules"]
    if "fde" not in modules:
        fail("no module fde in the netlist")

    # Count each module's own cells and list its instances
    own = {}
    children = {}
    for name, module in modules.items():
        cells = flops = 0
        children[name] = []
        for instance, cell in module["cells"].items():
            kind = cell["type"]
            if kind in modules:
                children[name].append((instance.lstrip("\\"), kind))
            elif not MACRO.match(kind):
                cells += 1
                flops += bool(FLOP.match(kind))
        own[name] = (cells, flops)

    # Give every kept module to the unit of its nearest listed instance
    unit_of = {path: unit for unit, paths in UNITS for path in paths}
    totals = {unit: [0, 0, 0] for unit, _ in UNITS}
    found = set()
    stack = [("", "fde", None)]
    while stack:
        path, module, unit = stack.pop()
        if path in unit_of:
            unit = unit_of[path]
            found.add(path)
        cells, flops = own[module]
        totals[unit][0] += cells
        totals[unit][1] += flops
        if module.startswith("fde_cmul"):
            totals[unit][2] += cells
        for instance, kind in children[module]:
            stack.append((f"{path}.{instance}" if path else instance, kind, unit))
    if found != set(unit_of):
        fail(f"instances missing from the netlist: {sorted(set(unit_of) - found)}")
    rows = [(unit, *totals[unit]) for unit, _ in UNITS]
    total_cells = sum(row[1] for row in rows)
    total_flops = sum(row[2] for row in rows)
    total_multiplier = sum(row[3] for row in rows)
    say(f"hierarchical synthesis: {total_cells} cells, {total_flops} flops")

    # Write the table
    difference = total_cells - flat
    lines = [
        ".. list-table:: Cells by unit (``scripts/unit_sizes.py``)",
        "   :header-rows: 1",
        "",
        "   * - Unit",
        "     - Cells",
        "     - In the complex multiplier",
        "     - Flops",
        "     - Share of cells",
    ]
    for unit, cells, flops, multiplier in rows + [
            ("Total", total_cells, total_flops, total_multiplier)]:
        lines += [f"   * - {unit}",
                  f"     - {cells:,}",
                  f"     - {multiplier:,}" if multiplier else "     -",
                  f"     - {flops:,}",
                  f"     - {100 * cells / total_cells:.1f}%"]
    lines += [
        "",
        "``scripts/unit_sizes.py`` made this table from a synthesis of the same RTL with the flow's",
        "settings that keeps each unit and each complex multiplier as a module. Its total of",
        f"{total_cells:,} cells is {abs(difference):,} ({100 * abs(difference) / flat:.1f}%) "
        f"{'above' if difference >= 0 else 'below'} the {flat:,} of the flat synthesis.",
    ]
    table = "\n".join(lines) + "\n"
    (work / "unit_sizes.rst").write_text(table)
    print(table)
    say(f"table written to {work / 'unit_sizes.rst'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Cell power by unit

# Reads the sign-off power check's instance table for one or more workloads and sums the cell
# power of each unit. The flow synthesizes flat, so most logic cells have no hierarchical name: each
# of them is counted in the unit of the first named instance that its outputs reach, found breadth
# first through the final netlist. Clock tree buffers are counted apart, and macros are left out.

import argparse
import collections
import csv
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import unit_sizes  # noqa: E402

# Units as the sizing table has them, with the top level's own instances named
UNITS = [(unit, [prefix for path in paths for prefix in (["reset_tree", "reset_sync"] if path == "" else [path])])
         for unit, paths in unit_sizes.UNITS]
CLOCK_TREE = "Clock tree"
UNREACHED = "Ports and unattributed"
PHYSICAL = "Taps, end caps and fill"
PHYSICAL_NAME = re.compile(r"^(PHY_EDGE_ROW|TAP_|FILLER_|TAPCELL)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO = re.compile(r"^fake(ram|regfile)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"unit_power: FAIL: {message}")
    sys.exit(1)


def clean(name):
    return name.strip().lstrip("\\")


def unit_of(name):
    """The unit of a hierarchical instance name, longest prefix first."""
    best = None
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix + ".") and (best is None or len(prefix) > len(best[1])):
                best = (unit, prefix)
    return best[0] if best else None


def read_netlist(path):
    """Each instance's master, and the instances that each of its output nets drives."""
    text = path.read_text()
    body = text[text.find(");") + 2:]
    masters = {}
    drives = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for master, name, pins in STATEMENT.findall(body):
        if master in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = clean(name)
        masters[name] = master
        for pin, net in PIN.findall(pins):
            net = clean(net)
            if pin in OUTPUTS:
                drives[name].append(net)
            else:
                sinks[net].append(name)
    if len(masters) < 1000:
        fail(f"{path} gave only {len(masters)} instances")
    return masters, drives, sinks


def attribute(masters, drives, sinks):
    units = {}
    for name, master in masters.items():
        if name.startswith("clkbuf_") or name.startswith("clkload") or master.startswith("BUFx16f"):
            units[name] = CLOCK_TREE
        elif "." in name:
            units[name] = unit_of(name) or UNREACHED
    for name in masters:
        if name in units:
            continue
        seen = {name}
        frontier = [name]
        found = None
        while frontier and found is None:
            following = []
            for current in frontier:
                for net in drives.get(current, []):
                    for sink in sinks.get(net, []):
                        if sink in seen:
                            continue
                        seen.add(sink)
                        if "." in sink and unit_of(sink):
                            found = unit_of(sink)
                            break
                        following.append(sink)
                    if found:
                        break
                if found:
                    break
            frontier = following
        units[name] = found or UNREACHED
    return units


def read_power(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        fail(f"{path} has no total_w column")
    return {row["instance"]: (row["cell"], float(row["total_w"])) for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Sum cell power by unit for one or more workloads.")
    parser.add_argument("netlist", help="final netlist (6_final.v)")
    parser.add_argument("tables", nargs="+", help="LABEL=power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    masters, drives, sinks = read_netlist(pathlib.Path(args.netlist))
    print(f"unit_power: {len(masters)} instances in {args.netlist}", file=sys.stderr)
    units = attribute(masters, drives, sinks)
    labels = []
    sums = collections.defaultdict(dict)
    for entry in args.tables:
        label, _, path = entry.partition("=")
        labels.append(label)
        power = read_power(pathlib.Path(path))
        missing = [name for name, (cell, _) in power.items()
                   if not MACRO.match(cell) and name not in units and not PHYSICAL_NAME.match(name)]
        if len(missing) > len(power) * 0.001:
            fail(f"{len(missing)} instances of {path} are not in the netlist, such as {missing[:3]}")
        for name, (cell, watts) in power.items():
            if MACRO.match(cell):
                continue
            unit = PHYSICAL if PHYSICAL_NAME.match(name) and name not in units else units.get(name, UNREACHED)
            sums[unit][label] = sums[unit].get(label, 0.0) + watts
        print(f"unit_power: {label}: {sum(w for c, w in power.values() if not MACRO.match(c)) * 1e3:.2f} mW in cells",
              file=sys.stderr)

    # Print an RST table, units in the order of the data flow
    order = [unit for unit, _ in UNITS] + [CLOCK_TREE, UNREACHED, PHYSICAL]
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Unit")
    for label in labels:
        print(f"     - {label}, mW")
    if len(labels) == 2:
        print("     - Ratio")
    totals = [0.0] * len(labels)
    for unit in order:
        if unit not in sums:
            continue
        print(f"   * - {unit}")
        for index, label in enumerate(labels):
            value = sums[unit].get(label, 0.0) * 1e3
            totals[index] += value
            print(f"     - {value:.2f}")
        if len(labels) == 2:
            first, second = (sums[unit].get(label, 0.0) for label in labels)
            print(f"     - {second / first:.2f}" if first > 0 else "     - ")
    print("   * - Cells in all")
    for total in totals:
        print(f"     - {total:.2f}")
    if len(labels) == 2:
        print(f"     - {totals[1] / totals[0]:.2f}")


if __name__ == "__main__":
    main()

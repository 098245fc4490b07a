#!/usr/bin/env python3
# Port timing table from the hand-off models

import argparse
import bisect
import fnmatch
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Rows of each mode's table: label, ports and the figures taken from the model. The registers
# take the rising edge, so a clock pin's latency is that of its rising edge.
ROWS = {
    "func": [
        ("``in_*``", ["in_*"], "inputs"),
        ("APB inputs", ["apb_sel", "apb_enable", "apb_write", "apb_addr*", "apb_wdata*"], "inputs"),
        ("``out_*``", ["out_*"], "outputs"),
        ("APB outputs", ["apb_rdata*", "apb_ready", "apb_slverr", "irq"], "outputs"),
        ("``clk``", ["clk"], "clock"),
        ("``pclk``", ["pclk"], "clock"),
    ],
    "shift": [
        ("``scan_in[6:0]``", [f"scan_in[{chain}]" for chain in range(7)], "inputs"),
        ("``scan_in[7]``", ["scan_in[7]"], "inputs"),
        ("``scan_out[6:0]``", [f"scan_out[{chain}]" for chain in range(7)], "outputs"),
        ("``scan_out[7]``", ["scan_out[7]"], "outputs"),
        ("``clk``", ["clk"], "clock"),
        ("``pclk``", ["pclk"], "clock"),
    ],
}
MODE_NAMES = {"func": "functional", "shift": "shift"}
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|"((?:[^"\\]|\\.)*)"|([{}();:,])|([^\s{}();:,"]+))', re.S)


def fail(message):
    print(f"port table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def parse_liberty(text):
    # Groups as {"type", "args", "attributes", "groups"}, attribute values as lists of strings
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"cannot read the Liberty near '{text[position:position + 40]}'")
            break
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2):
            tokens.append(("mark", match.group(2)))
        elif match.group(3):
            tokens.append(("word", match.group(3)))
    index = 0

    def group(kind, args):
        nonlocal index
        node = {"type": kind, "args": args, "attributes": {}, "groups": []}
        while index < len(tokens):
            token = tokens[index]
            if token == ("mark", "}"):
                index += 1
                return node
            name = token[1]
            index += 1
            if tokens[index] == ("mark", ":"):
                index += 1
                value = []
                while tokens[index] != ("mark", ";"):
                    value.append(tokens[index][1])
                    index += 1
                index += 1
                node["attributes"][name] = value
            elif tokens[index] == ("mark", "("):
                index += 1
                values = []
                while tokens[index] != ("mark", ")"):
                    if tokens[index] != ("mark", ","):
                        values.append(tokens[index][1])
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index] == ("mark", "{"):
                    index += 1
                    node["groups"].append(group(name, values))
                else:
                    if index < len(tokens) and tokens[index] == ("mark", ";"):
                        index += 1
                    node["attributes"].setdefault(name, []).append(values)
            else:
                fail(f"unexpected '{tokens[index][1]}' after '{name}' in the Liberty")
        return node

    root = group("file", [])
    libraries = [node for node in root["groups"] if node["type"] == "library"]
    if len(libraries) != 1:
        fail("the file holds no single library group")
    return libraries[0]


def numbers(values):
    return [float(item) for text in values for item in text.replace(",", " ").split()]


def table_value(timing, kinds, load):
    # Every table of the given kinds, at the load for a table indexed by load
    found = []
    for table in timing["groups"]:
        if table["type"] not in kinds:
            continue
        values = numbers(table["attributes"]["values"][0])
        if "index_1" not in table["attributes"]:
            found.extend(values)
            continue
        loads = numbers(table["attributes"]["index_1"][0])
        if load is None or not loads[0] <= load <= loads[-1]:
            fail(f"load {load} fF is outside the model's table, {loads[0]} to {loads[-1]} fF")
        right = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
        fraction = (load - loads[right - 1]) / (loads[right] - loads[right - 1])
        found.append(values[right - 1] + fraction * (values[right] - values[right - 1]))
    return found


def pins_of(cell):
    pins = {}
    for node in cell["groups"]:
        if node["type"] == "pin":
            pins[node["args"][0]] = node
        elif node["type"] == "bus":
            for member in node["groups"]:
                if member["type"] == "pin":
                    pins[member["args"][0]] = member
    return pins


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def figures(path, rows, loads):
    library = parse_liberty(path.read_text())
    unit = library["attributes"].get("time_unit", ["1ps"])[0]
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        fail(f"{path} has time unit {unit}")
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = pins_of(cells[0])
    result = {"name": library["args"][0], "comment": " ".join(library["attributes"].get("comment", [""]))}
    for label, patterns, kind in rows:
        members = [name for name in pins if matches(name, patterns)]
        if not members:
            fail(f"{path} has no pin for {label}")
        setup, hold, delay, latency = [], [], [], {}
        for name in members:
            for timing in (node for node in pins[name]["groups"] if node["type"] == "timing"):
                timing_type = timing["attributes"].get("timing_type", [""])[0]
                if timing_type.startswith("setup"):
                    setup += table_value(timing, {"rise_constraint", "fall_constraint"}, None)
                elif timing_type.startswith("hold"):
                    hold += table_value(timing, {"rise_constraint", "fall_constraint"}, None)
                elif timing_type in ("rising_edge", "falling_edge"):
                    delay += table_value(timing, {"cell_rise", "cell_fall"}, loads.get(name))
                elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                    latency[timing_type] = table_value(timing, {"cell_rise"}, None)
        if kind == "inputs":
            if not setup or not hold:
                fail(f"{path} has no setup or hold for {label}")
            result[label] = [max(setup) * scale, max(hold) * scale]
        elif kind == "outputs":
            if not delay:
                fail(f"{path} has no clock-to-output for {label}")
            member_loads = sorted({loads[name] for name in members if name in loads})
            if len(member_loads) != 1:
                fail(f"the outputs of {label} have loads {member_loads} fF, not one load")
            result[label] = [min(delay) * scale, max(delay) * scale, member_loads[0]]
        else:
            if set(latency) != {"min_clock_tree_path", "max_clock_tree_path"}:
                fail(f"{path} has no tree latency for {label}")
            result[label] = [min(latency["min_clock_tree_path"]) * scale, max(latency["max_clock_tree_path"]) * scale]
    return result


def output_loads(sdc_path, ports):
    # Output loads as the mode's constraints set them
    loads = {}
    for line in sdc_path.read_text().splitlines():
        match = re.match(r"set_load (\S+) (?:\[get_ports \{(.+)\}\]|\[all_outputs\])$", line)
        if match:
            patterns = match.group(2).split() if match.group(2) else ["*"]
            for name in ports:
                if matches(name, patterns):
                    loads[name] = float(match.group(1))
    return loads


def print_table(mode, found):
    ss, ff = found["ss"], found["ff"]
    print(f".. list-table:: Port timing of {ss['name']} and {ff['name']}, {MODE_NAMES[mode]} models "
          f"({ss['comment'].split(',')[0]})")
    print("   :header-rows: 1")
    print()
    print("   * - Ports")
    print("     - Figure (ps)")
    print("     - SS")
    print("     - FF")
    for label, _, kind in ROWS[mode]:
        if kind == "outputs":
            load = f"{ss[label][2]:g} fF"
            names = [f"Clock to output at {load}, fastest bit", f"Clock to output at {load}, slowest bit"]
        else:
            names = {"inputs": ["Setup at the pin", "Hold at the pin"],
                     "clock": ["Pin to register, shortest", "Pin to register, longest"]}[kind]
        for index, name in enumerate(names):
            print(f"   * - {label if index == 0 else ''}".rstrip())
            print(f"     - {name}")
            for corner in ("ss", "ff"):
                print(f"     - {found[corner][label][index]:.1f}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Print the port timing of the hand-off models as reStructuredText tables.")
    parser.add_argument("views", nargs="?", default=str(ROOT / "build" / "views"), help="views folder")
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    paths = {(mode, corner): views / f"fde_{mode}_{corner}.lib" for mode in ROWS for corner in ("ss", "ff")}
    sdc_paths = {mode: views / f"fde_{mode}.sdc" for mode in ROWS}
    for path in [*paths.values(), *sdc_paths.values()]:
        if not path.is_file():
            fail(f"missing view {path}")

    # Read the models of each mode
    found = {}
    for mode in ROWS:
        outputs = set()
        for corner in ("ss", "ff"):
            cell = [node for node in parse_liberty(paths[(mode, corner)].read_text())["groups"] if node["type"] == "cell"][0]
            outputs |= {name for name, pin in pins_of(cell).items() if pin["attributes"].get("direction") == ["output"]}
        loads = output_loads(sdc_paths[mode], outputs)
        found[mode] = {corner: figures(paths[(mode, corner)], ROWS[mode], loads) for corner in ("ss", "ff")}

    # Print one table for each mode
    print(".. Generated by scripts/port_table.py from the hand-off models. Do not edit by hand: run it")
    print("   again after make views and put its output here.")
    print()
    for mode in ROWS:
        print_table(mode, found[mode])
    print(".. End of the text generated by scripts/port_table.py.")


if __name__ == "__main__":
    main()

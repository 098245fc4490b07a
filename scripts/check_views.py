#!/usr/bin/env python3
# Hand-off views check

import argparse
import collections
import fnmatch
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORKER = ROOT / "scripts" / "check_views.tcl"
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CORNERS = {"ss": "SS", "ff": "FF"}
TOLERANCE_UM = 0.5

# Arcs that a scan port needs in the shift models, by OpenSTA's role names
SETUP_HOLD = ("setup and hold checks", {"setup", "hold"})
CLOCK_TO_OUTPUT = ("clock-to-output arc", {"Reg_Clk_to_Q"})

# Every signal port by name, first match wins: the edge and stretch of it that flow/pins.tcl
# gives the pin (fractions of the edge from its south or west end) and the pin layer, the clock
# of the port's delays in both mode constraints ("clock" for a clock source, "case" for a pin
# held by case analysis), the clocks of its arcs in the functional and the shift timing models,
# and the arcs that the shift models must give it.
Port = collections.namedtuple("Port", "pattern edge start end layer constraint func shift shift_arcs")
PORTS = [
    Port("in_*", "south", 0.0, 1 / 3, "M5", "clk", {"clk"}, {"clk"}, None),
    Port("clk", "south", 0.49, 0.51, "M5", "clock", "clock", "clock", None),
    Port("out_*", "north", 2 / 3, 1.0, "M5", "clk", {"clk"}, {"clk"}, None),
    Port("apb_*", "west", 0.03, 0.97, "M4", "pclk", {"pclk"}, {"pclk"}, None),
    Port("irq", "west", 0.03, 0.97, "M4", "pclk", {"pclk"}, {"pclk"}, None),
    Port("pclk", "west", 0.03, 0.97, "M4", "clock", "clock", "clock", None),
    Port("rst_n", "west", 0.03, 0.97, "M4", "clk", {"clk"}, {"clk"}, None),
    Port("presetn", "west", 0.03, 0.97, "M4", "pclk", {"pclk", "clk"}, {"pclk", "clk"}, None),
    Port("scan_in[7]", "west", 0.03, 0.97, "M4", "pclk", set(), {"pclk"}, SETUP_HOLD),
    Port("scan_out[7]", "west", 0.03, 0.97, "M4", "pclk", set(), {"pclk"}, CLOCK_TO_OUTPUT),
    Port("scan_in*", "west", 0.03, 0.97, "M4", "clk", set(), {"clk"}, SETUP_HOLD),
    Port("scan_out*", "west", 0.03, 0.97, "M4", "clk", set(), {"clk"}, CLOCK_TO_OUTPUT),
    Port("scan_en", "west", 0.03, 0.97, "M4", "case", set(), set(), None),
    Port("test_mode", "west", 0.03, 0.97, "M4", "case", set(), set(), None),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

problems = []


def say(message):
    print(f"check_views: {message}", flush=True)


def problem(message):
    problems.append(message)
    say(f"FAIL: {message}")


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def expectation(port):
    for row in PORTS:
        if fnmatch.fnmatchcase(port, row.pattern.replace("[", "[[]")):
            return row
    return None


def run_worker(label, environment, out, timeout):
    log_path = out / f"{label}.log"
    say(f"{label}: openroad, log in {log_path}")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(WORKER)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp", **environment))
    except subprocess.TimeoutExpired:
        stop(f"{label}: openroad timed out after {timeout} s")
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors or f"fact done {environment['FDE_CHECK_STEP']}" not in text:
        print("\n".join(text.splitlines()[-20:]))
        stop(f"{label}: openroad exited with {result.returncode}" + (f", first error: {errors[0]}" if errors else ""))
    return [line.split()[1:] for line in text.splitlines() if line.startswith("fact ")]


def kit_files(kit, corner, netlist_text):
    lef_dir = kit / "lef"
    lib_dir = kit / "lib" / "NLDM"
    tech = sorted(lef_dir.glob("asap7_tech_1x_*.lef"))
    if len(tech) != 1:
        stop(f"expected one technology LEF in {lef_dir}, found {len(tech)}")
    flavors = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", netlist_text)))
    macros = sorted(set(re.findall(r"^\s*(fake\w+)\s", netlist_text, re.M)))
    if not flavors:
        stop("the netlist uses no ASAP7 standard cell")
    lefs = []
    libs = []
    for flavor in flavors:
        found = sorted(lef_dir.glob(f"asap7sc7p5t_28_{flavor}_1x_*.lef"))
        if not found:
            stop(f"no standard cell LEF for flavor {flavor} in {lef_dir}")
        lefs.append(found[0])
        for group in KIT_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}VT_{CORNERS[corner]}_nldm_*.lib*"))
            if not found:
                stop(f"no {CORNERS[corner]} Liberty for {group} {flavor}VT in {lib_dir}")
            libs.append(found[0])
    for macro in macros:
        for path in [lef_dir / f"{macro}.lef", lib_dir / f"{macro}.lib"]:
            if not path.is_file():
                stop(f"the netlist uses macro {macro}, but the kit has no {path}")
        lefs.append(lef_dir / f"{macro}.lef")
        libs.append(lib_dir / f"{macro}.lib")
    say(f"kit at {CORNERS[corner]}: {len(flavors)} flavors ({', '.join(flavors)}), macros {', '.join(macros) or 'none'}")
    return tech[0], lefs, libs


def release_of(path):
    # The release is named in the comment lines that open a view
    with open(path, errors="replace") as stream:
        for line in stream:
            if not line.startswith(("#", "//")):
                break
            match = re.match(r"(?:#|//) fde release ([^\s,]+)", line)
            if match:
                return match.group(1)
    return None


def check_release(files, release):
    found = {path.name: release_of(path) for path in [files["lef"], files["netlist"], *files["sdc"].values()]}
    missing = [name for name, value in found.items() if value is None]
    if missing:
        problem(f"no release name in {', '.join(missing)}")
    names = {value for value in found.values() if value is not None}
    if release:
        names.add(release)
    if len(names) > 1:
        problem(f"the views name different releases: {found}" + (f", expected {release}" if release else ""))
    elif names:
        release = next(iter(names))
        say(f"release: {release} in the LEF, netlist and constraints")
    return release


def check_abstract(facts, netlist_ports, gds_size):
    macros = [fact for fact in facts if fact[0] == "macro"]
    if len(macros) != 1 or macros[0][1] != "fde" or macros[0][2] != "BLOCK":
        problem(f"the LEF must hold one macro fde of class BLOCK, it holds {[m[1:3] for m in macros]}")
        return
    width, height = float(macros[0][3]), float(macros[0][4])
    say(f"LEF: macro fde, {width} x {height} um")
    if gds_size is not None and (abs(width - gds_size[0]) > 0.001 or abs(height - gds_size[1]) > 0.001):
        problem(f"the LEF macro is {width} x {height} um, the GDS top cell {gds_size[0]} x {gds_size[1]} um")

    # Gather the shapes of each pin
    pins = {}
    for fact in facts:
        if fact[0] == "pin":
            name, direction, use, layer = fact[1:5]
            box = [float(value) for value in fact[5:9]]
            pin = pins.setdefault(name, {"direction": direction, "use": use, "boxes": []})
            pin["boxes"].append((layer, box))

    # Supplies
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use:
            problem(f"the LEF has no {use} pin {name}")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # Pins against the netlist
    for name in sorted(set(netlist_ports) - set(signals)):
        problem(f"netlist port {name} has no pin in the LEF")
    for name in sorted(set(signals) - set(netlist_ports)):
        problem(f"LEF pin {name} is no port of the netlist")
    for name in sorted(set(signals) & set(netlist_ports)):
        if signals[name]["direction"] != netlist_ports[name]:
            problem(f"LEF pin {name} is {signals[name]['direction']}, the netlist port {netlist_ports[name]}")

    # Pins against the floorplan's edges
    placed = 0
    for name, pin in sorted(signals.items()):
        row = expectation(name)
        if row is None:
            problem(f"LEF pin {name} has no expected edge")
            continue
        edge, start, end, layer = row.edge, row.start, row.end, row.layer
        edges = set()
        for pin_layer, (x_min, y_min, x_max, y_max) in pin["boxes"]:
            if pin_layer != layer:
                problem(f"pin {name} is on {pin_layer}, not {layer}")
            edges |= {side for side, touches in [("west", x_min <= 0.0), ("east", x_max >= width),
                                                  ("south", y_min <= 0.0), ("north", y_max >= height)] if touches}
        if edges != {edge}:
            where = f"on the {' and '.join(sorted(edges))} edge" if edges else "on no edge"
            problem(f"pin {name} is {where}, not the {edge} edge")
            continue
        layer_box = pin["boxes"][0][1]
        along = (layer_box[1] + layer_box[3]) / 2 if edge in ("west", "east") else (layer_box[0] + layer_box[2]) / 2
        span = height if edge in ("west", "east") else width
        if not (start * span - TOLERANCE_UM <= along <= end * span + TOLERANCE_UM):
            problem(f"pin {name} is at {along:.3f} um along the {edge} edge, outside {start * span:.3f} to {end * span:.3f} um")
            continue
        placed += 1
    say(f"LEF: {len(signals)} signal pins against {len(netlist_ports)} netlist ports, {placed} on their edge and stretch")


def check_models(facts, netlist_ports, release, models):
    libraries = {fact[1]: fact[2] for fact in facts if fact[0] == "library"}
    for (mode, corner), model in models.items():
        path = str(model)
        label = model.name
        if path not in libraries:
            problem(f"{label} holds no library that OpenSTA could read")
            continue
        expected_name = f"fde_{re.sub(r'[.-]', '_', release)}_{mode}_{corner}" if release else None
        if expected_name and libraries[path] != expected_name:
            problem(f"{label} is library {libraries[path]}, not {expected_name}")
        cells = [fact[2] for fact in facts if fact[0] == "cell" and fact[1] == path]
        if cells != ["fde"]:
            problem(f"{label} holds cells {cells}, not fde alone")
            continue
        ports = {fact[2]: (fact[3], fact[4] == "1") for fact in facts if fact[0] == "model" and fact[1] == path}
        roles = {}
        tree_paths = {}
        for fact in facts:
            if fact[0] == "arc" and fact[1] == path:
                source, target, role = fact[2:5]
                if source == "-":
                    tree_paths.setdefault(target, set()).add(role)
                else:
                    roles.setdefault(target, {}).setdefault(source, set()).add(role)

        # Every netlist port, with its direction and clocks
        checked = 0
        scan_ports = 0
        scan_arcs = 0
        for name, direction in sorted(netlist_ports.items()):
            if name not in ports:
                problem(f"{label} has no port {name}")
                continue
            model_direction, is_clock = ports[name]
            if model_direction.upper() != direction:
                problem(f"{label} has {name} as {model_direction}, the netlist as {direction}")
                continue
            row = expectation(name)
            if row is None:
                problem(f"port {name} has no expected clock")
                continue
            clocks = row.func if mode == "func" else row.shift
            found = roles.get(name, {})
            if mode == "shift" and row.shift_arcs:
                scan_ports += 1
                what, needed = row.shift_arcs
                missing = [clock for clock in sorted(clocks) if not needed <= found.get(clock, set())]
                if missing:
                    have = "; ".join(f"{clock}: {', '.join(sorted(arcs))}" for clock, arcs in sorted(found.items())) or "none"
                    problem(f"{label} has no {what} at {name} in {', '.join(missing)} (arcs found: {have})")
                    continue
                scan_arcs += 1
            if clocks == "clock":
                if not is_clock or tree_paths.get(name, set()) != {"min_clock_tree_path", "max_clock_tree_path"}:
                    problem(f"{label} does not give {name} as a clock with its tree latency")
                    continue
            elif set(found) != clocks:
                problem(f"{label} relates {name} to {sorted(found) or 'no clock'}, expected {sorted(clocks) or 'no clock'}")
                continue
            checked += 1
        for name in sorted(set(ports) - set(netlist_ports) - set(SUPPLIES)):
            problem(f"{label} has port {name}, which the netlist lacks")
        say(f"model {label}: library {libraries[path]}, {checked} of {len(netlist_ports)} ports with direction and clocks as expected"
            + (f", {scan_arcs} of {scan_ports} scan ports with their arcs" if mode == "shift" else ""))


def read_written_sdc(path):
    # Each port's delays and their clocks and sides, case analysis, clock sources
    delays = {"input": {}, "output": {}}
    cases = set()
    sources = set()
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\]((?: -\w+)*) \[get_ports \{(.+)\}\]$", line)
        if match:
            kind, _, clock, options, port = match.groups()
            if "-reference_pin" in options or "-network_latency_included" in options:
                delays[kind].setdefault(port, {}).setdefault("bad", set()).add(options)
            sides = {"min", "max"} & set(options.split(" -")) or {"min", "max"}
            delays[kind].setdefault(port, {}).setdefault(clock, set()).update(sides)
            continue
        if re.match(r"set_(input|output)_delay ", line):
            raise ValueError(f"cannot read '{line}' in {path}")
        match = re.match(r"set_case_analysis \S+ \[get_ports \{(.+)\}\]$", line)
        if match:
            cases.add(match.group(1))
        match = re.match(r"create_clock .*\[get_ports \{(.+)\}\]$", line)
        if match:
            sources.update(match.group(1).split())
    return delays, cases, sources


def check_constraints(label, facts, sdc_path, written_path, netlist_ports):
    text = sdc_path.read_text()
    for needed in ["at_mean_arrival", "sdc.tcl", "-reference_pin"]:
        if needed in text:
            problem(f"{label} still uses {needed}, which needs the sign-off command")
    for fact in facts:
        if fact[0] == "unmatched":
            problem(f"{label}: {fact[1]} {' '.join(fact[2:])} matches nothing")
    try:
        delays, cases, sources = read_written_sdc(written_path)
    except ValueError as error:
        problem(str(error))
        return
    constrained = 0
    for name, direction in sorted(netlist_ports.items()):
        row = expectation(name)
        if row is None:
            problem(f"{label}: port {name} has no expected clock")
            continue
        expected = row.constraint
        kind = "input" if direction == "INPUT" else "output"
        found = delays[kind].get(name, {})
        if "bad" in found:
            problem(f"{label}: {name} has a delay with {sorted(found['bad'])}")
            continue
        if expected == "clock":
            if name not in sources:
                problem(f"{label}: {name} is no clock source")
                continue
        elif expected == "case":
            if name not in cases:
                problem(f"{label}: {name} has no case analysis")
                continue
        elif set(found) != {expected} or found[expected] != {"min", "max"}:
            have = ", ".join(f"{clock} {'/'.join(sorted(sides))}" for clock, sides in sorted(found.items())) or "none"
            problem(f"{label}: {kind} {name} needs min and max {kind} delays in {expected}, has {have}")
            continue
        constrained += 1
    say(f"{label}: {constrained} of {len(netlist_ports)} ports constrained as expected")


def gds_size(path):
    try:
        import klayout.db as kdb
    except ImportError:
        stop("the klayout Python module is missing, so the GDS cannot be read (run with $PYTHON_EXE)")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != "fde":
        problem(f"the GDS must have one top cell fde, it has {[cell.name for cell in tops]}")
        return None
    box = tops[0].dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001:
        problem(f"the GDS top cell starts at ({box.left}, {box.bottom}), not at the origin")
    say(f"GDS: top cell fde, {box.width()} x {box.height()} um")
    return box.width(), box.height()


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off views back and hold them to each other and to the floorplan.")
    parser.add_argument("views", nargs="?", default=str(ROOT / "build" / "views"), help="views folder")
    parser.add_argument("--lef", help="abstract to check in place of VIEWS/fde.lef")
    parser.add_argument("--netlist", help="netlist in place of VIEWS/fde.v")
    parser.add_argument("--func-lib", nargs=2, metavar=("SS", "FF"),
                        help="functional timing models in place of VIEWS/fde_func_ss.lib and fde_func_ff.lib")
    parser.add_argument("--shift-lib", nargs=2, metavar=("SS", "FF"),
                        help="shift timing models in place of VIEWS/fde_shift_ss.lib and fde_shift_ff.lib")
    parser.add_argument("--sdc", nargs=4, metavar=("FUNC", "SHIFT", "FUNC_FF", "SHIFT_FF"),
                        help="constraints in place of VIEWS/fde_func.sdc, fde_shift.sdc, fde_func_ff.sdc and fde_shift_ff.sdc")
    parser.add_argument("--release", help="release name that every view must carry")
    parser.add_argument("--out", default=str(ROOT / "build" / "views_check"), help="work folder")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each OpenROAD session")
    args = parser.parse_args()

    # Check the inputs and tools
    views = pathlib.Path(args.views)
    files = {
        "lef": pathlib.Path(args.lef) if args.lef else views / "fde.lef",
        "netlist": pathlib.Path(args.netlist) if args.netlist else views / "fde.v",
        "gds": views / "fde.gds",
        "lib": {(mode, corner): pathlib.Path(given[index]) if given else views / f"fde_{mode}_{corner}.lib"
                for mode, given in [("func", args.func_lib), ("shift", args.shift_lib)]
                for index, corner in enumerate(CORNERS)},
        "sdc": dict(zip([("func", "ss"), ("shift", "ss"), ("func", "ff"), ("shift", "ff")],
                        [pathlib.Path(p) for p in args.sdc] if args.sdc else
                        [views / name for name in ["fde_func.sdc", "fde_shift.sdc", "fde_func_ff.sdc", "fde_shift_ff.sdc"]])),
    }
    for path in [files["lef"], files["netlist"], files["gds"], *files["lib"].values(), *files["sdc"].values()]:
        if not path.is_file():
            stop(f"missing view {path}")
    if shutil.which("openroad") is None:
        stop("openroad is not installed")
    if not os.environ.get("FLOW_HOME"):
        stop("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    say(f"views in {views}, LEF {files['lef']}")

    # Release names
    release = check_release(files, args.release)

    # Netlist ports, from the first constraints session
    netlist_text = files["netlist"].read_text()
    kits = {corner: kit_files(kit, corner, netlist_text) for corner in CORNERS}
    sessions = {}
    for (mode, corner), sdc_path in files["sdc"].items():
        tech, lefs, libs = kits[corner]
        label = f"{sdc_path.name} at {CORNERS[corner]}"
        written = out / f"{mode}_{corner}_written.sdc"
        facts = run_worker(f"{mode}_{corner}", {
            "FDE_CHECK_STEP": "constraints",
            "FDE_CHECK_TECH_LEF": str(tech),
            "FDE_CHECK_LEFS": " ".join(map(str, lefs)),
            "FDE_CHECK_LIBERTY": " ".join(map(str, libs)),
            "FDE_CHECK_NETLIST": str(files["netlist"]),
            "FDE_CHECK_SDC": str(sdc_path),
            "FDE_CHECK_WRITTEN": str(written),
        }, out, args.timeout)
        sessions[label] = (facts, sdc_path, written)
    first = next(iter(sessions.values()))[0]
    netlist_ports = {fact[1]: fact[2] for fact in first if fact[0] == "port"}
    if not netlist_ports:
        stop("the netlist has no ports")
    say(f"netlist: {len(netlist_ports)} ports")

    # Abstract and timing models
    facts = run_worker("abstract", {
        "FDE_CHECK_STEP": "abstract",
        "FDE_CHECK_TECH_LEF": str(kits["ss"][0]),
        "FDE_CHECK_LEF": str(files["lef"]),
        "FDE_CHECK_MODELS": " ".join(map(str, files["lib"].values())),
    }, out, args.timeout)
    check_abstract(facts, netlist_ports, gds_size(files["gds"]))
    check_models(facts, netlist_ports, release, files["lib"])

    # Constraints
    for label, (facts, sdc_path, written) in sessions.items():
        check_constraints(label, facts, sdc_path, written, netlist_ports)

    if problems:
        say(f"FAIL: {len(problems)} problem{'' if len(problems) == 1 else 's'} in the views")
        sys.exit(1)
    say("PASS: the LEF, netlist, GDS, the SS and FF models of both modes and the four constraint files agree")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Port slack of the hand-off constraints against sign-off

import argparse
import concurrent.futures
import fnmatch
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORKER = ROOT / "scripts" / "port_slack.tcl"
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
SDC_NAMES = {("func", "SS"): "fde_func.sdc", ("shift", "SS"): "fde_shift.sdc",
             ("func", "FF"): "fde_func_ff.sdc", ("shift", "FF"): "fde_shift_ff.sdc"}
TOLERANCE_PS = 0.5

# Port groups, first match wins, and the modes in which each must be timed
GROUPS = [
    ("in_*", ["in_*"], "input", MODES),
    ("out_*", ["out_*"], "output", MODES),
    ("APB inputs", ["apb_sel", "apb_enable", "apb_write", "apb_addr*", "apb_wdata*"], "input", MODES),
    ("APB outputs", ["apb_rdata*", "apb_ready", "apb_slverr", "irq"], "output", MODES),
    ("scan in", ["scan_in*"], "input", ["shift"]),
    ("scan out", ["scan_out*"], "output", ["shift"]),
    ("resets", ["rst_n", "presetn"], "input", []),
]

problems = []


def say(message):
    print(f"port_slack: {message}", flush=True)


def problem(message):
    problems.append(message)
    say(f"FAIL: {message}")


def stop(message):
    say(f"FAIL: {message}")
    sys.exit(1)


def group_of(port):
    for name, patterns, _, _ in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns):
            return name
    return None


def kit_liberty(kit, corner, netlist_text):
    lib_dir = kit / "lib" / "NLDM"
    flavors = sorted(set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", netlist_text)))
    macros = sorted(set(re.findall(r"^\s*(fake\w+)\s", netlist_text, re.M)))
    if not flavors:
        stop("the netlist uses no ASAP7 standard cell")
    libs = []
    for flavor in flavors:
        for group in KIT_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}VT_{corner}_nldm_*.lib*"))
            if not found:
                stop(f"no {corner} Liberty for {group} {flavor}VT in {lib_dir}")
            libs.append(found[0])
    for macro in macros:
        path = lib_dir / f"{macro}.lib"
        if not path.is_file():
            stop(f"the netlist uses macro {macro}, but the kit has no {path}")
        libs.append(path)
    return libs


def read_signoff(path):
    # Slack rows of sign-off's timing facts: side, role, endpoint is a port, slack (ns), endpoint,
    # startpoint. Its nearest rows name the reference register of each clock.
    rows = []
    nearest = {}
    ended = False
    with open(path, errors="replace") as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    stop(f"cannot read the slack row '{line.strip()}' in {path}")
                rows.append(fields[1:])
            elif fields[0] == "nearest" and len(fields) == 2:
                clock, pin = fields[1].split(",", 1)
                nearest[clock] = pin
            elif fields[0] == "end":
                ended = True
    if not ended:
        stop(f"{path} stops before its end row, so the sign-off run did not finish it")
    if not rows:
        stop(f"{path} has no slack rows")
    return rows, nearest


def signoff_pairs(rows, ports):
    # Each port's slack as sign-off reports it: every output as an endpoint, and every input
    # where it starts the worst path of an endpoint
    pairs = {}
    for side, _, is_port, slack, endpoint, startpoint in rows:
        slack_ps = float(slack) * 1000.0
        if is_port == "1" and endpoint in ports:
            key = (side, endpoint, "")
        elif startpoint in ports:
            key = (side, startpoint, endpoint)
        else:
            continue
        pairs[key] = min(slack_ps, pairs.get(key, slack_ps))
    return pairs


def references(sdc_path):
    # Reference pins that the views' constraints name in their comment
    found = {}
    for line in sdc_path.read_text().splitlines():
        match = re.match(r"# (\w+) at (\S+), early (-?[0-9.]+) ps, late (-?[0-9.]+) ps$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def run_worker(mode, corner, environment, out, timeout):
    log_path = out / f"{mode}_{corner}.log"
    say(f"{mode} {corner}: sta, log in {log_path}")
    command = ["sta", "-no_init", "-no_splash", "-exit", str(WORKER)]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=out,
                                    env=dict(os.environ, FDE_PORT_MODE=mode, FDE_PORT_CORNER=corner, **environment))
    except subprocess.TimeoutExpired:
        return f"{mode} {corner}: sta timed out after {timeout} s"
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"(Error|\[ERROR)", line)]
    if result.returncode != 0 or errors or f"port_slack: {mode} {corner}: done" not in text:
        print("\n".join([line for line in text.splitlines() if not line.startswith("Warning")][-10:]))
        return f"{mode} {corner}: sta exited with {result.returncode}" + (f", first error: {errors[0]}" if errors else "")
    say(f"{mode} {corner}: finished")
    return None


def read_worker(path):
    pairs = {}
    ports = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        slack = float(fields[4]) if fields[4] else None
        if fields[0] == "pair":
            pairs[(fields[1], fields[2], fields[3])] = slack
        elif fields[0] == "port":
            ports[(fields[1], fields[2])] = (fields[3], slack)
    return pairs, ports


def table(worst):
    # Worst port of each group by sign-off's slack: setup at SS, hold at FF
    lines = [".. list-table:: Worst port slack of each group, sign-off and hand-off constraints (ps)",
             "   :header-rows: 1", "",
             "   * - Ports", "     - Setup at SS", "     - Sign-off", "     - Views",
             "     - Hold at FF", "     - Sign-off", "     - Views"]
    for name, _, _, modes in GROUPS:
        if not modes:
            continue
        lines.append(f"   * - {name}")
        for side, corner in [("max", "SS"), ("min", "FF")]:
            found = worst.get((name, side, corner))
            if found is None:
                lines += ["     - (none)", "     -", "     -"]
                continue
            signoff_slack, views_slack, port, mode = found
            lines += [f"     - ``{port}`` ({mode})", f"     - {signoff_slack:.1f}", f"     - {views_slack:.1f}"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare the port slacks of the hand-off views with sign-off's.")
    parser.add_argument("views", nargs="?", default=str(ROOT / "build" / "views"), help="views folder")
    parser.add_argument("--signoff", default=str(ROOT / "build" / "signoff" / "fde"), help="sign-off run folder")
    parser.add_argument("--sdc", nargs=4, metavar=("FUNC", "SHIFT", "FUNC_FF", "SHIFT_FF"),
                        help="constraints in place of VIEWS/fde_func.sdc, fde_shift.sdc, fde_func_ff.sdc and fde_shift_ff.sdc")
    parser.add_argument("--out", default=str(ROOT / "build" / "port_slack"), help="work folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each session")
    args = parser.parse_args()

    # Check the inputs and tools
    views = pathlib.Path(args.views)
    signoff = pathlib.Path(args.signoff)
    netlist = views / "fde.v"
    spef = views / "fde.spef"
    sdc = dict(zip([("func", "SS"), ("shift", "SS"), ("func", "FF"), ("shift", "FF")], map(pathlib.Path, args.sdc))) \
        if args.sdc else {key: views / name for key, name in SDC_NAMES.items()}
    facts = {(mode, corner): signoff / "timing" / mode / corner / "sta.tsv" for mode in MODES for corner in CORNERS}
    for path in [netlist, spef, *sdc.values(), *facts.values()]:
        if not path.is_file():
            stop(f"missing file {path}")
    if shutil.which("sta") is None:
        stop("sta is not installed")
    if not os.environ.get("FLOW_HOME"):
        stop("FLOW_HOME is not set, so the ASAP7 kit cannot be found")
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    say(f"views in {views}, sign-off run {signoff}")

    # Read sign-off's port slacks
    netlist_text = netlist.read_text()
    bits = set()
    for msb, lsb, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", netlist_text, re.M):
        if msb:
            bits |= {f"{name}[{index}]" for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)}
        else:
            bits.add(name)
    if not bits:
        stop(f"{netlist} declares no ports")
    say(f"netlist: {len(bits)} port bits")
    expected = {}
    for key, path in facts.items():
        rows, nearest = read_signoff(path)
        expected[key] = signoff_pairs(rows, bits)
        named = references(sdc[key])
        for clock, pin in sorted(nearest.items()):
            if named.get(clock) != pin:
                say(f"note: {key[0]} {key[1]}: sign-off counts {clock} from {pin}, {sdc[key].name} from {named.get(clock, 'no named pin')}")
        say(f"{key[0]} {key[1]}: sign-off reports {len(expected[key])} port slacks in {path}")

    # Time the same ports from the views
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for (mode, corner), pairs in expected.items():
            pairs_path = out / f"{mode}_{corner}_pairs.tsv"
            (out / f"{mode}_{corner}.tsv").unlink(missing_ok=True)
            pairs_path.write_text("".join(f"{side}\t{port}\t{endpoint}\n" for side, port, endpoint in sorted(pairs)))
            environment = {
                "FDE_PORT_LIBERTY": " ".join(map(str, kit_liberty(kit, corner, netlist_text))),
                "FDE_PORT_NETLIST": str(netlist.resolve()),
                "FDE_PORT_SPEF": str(spef.resolve()),
                "FDE_PORT_SDC": str(sdc[(mode, corner)].resolve()),
                "FDE_PORT_PAIRS": str(pairs_path),
                "FDE_PORT_OUT": str(out / f"{mode}_{corner}.tsv"),
            }
            sessions[(mode, corner)] = pool.submit(run_worker, mode, corner, environment, out, args.timeout)
    for key, session in sessions.items():
        failure = session.result()
        if failure:
            stop(failure)

    # Compare port by port
    worst = {}
    with open(out / "port_slack.tsv", "w") as listing:
        listing.write("mode\tcorner\tside\tport\tendpoint\tsignoff_ps\tviews_ps\n")
        for (mode, corner), pairs in expected.items():
            timed, alone = read_worker(out / f"{mode}_{corner}.tsv")
            over = 0
            for (side, port, endpoint), signoff_slack in sorted(pairs.items()):
                views_slack = timed.get((side, port, endpoint))
                where = f"{mode} {corner} {'setup' if side == 'max' else 'hold'} {port}" + (f" to {endpoint}" if endpoint else "")
                if views_slack is None:
                    problem(f"{where}: the views time no such path")
                    continue
                listing.write(f"{mode}\t{corner}\t{side}\t{port}\t{endpoint}\t{signoff_slack:.2f}\t{views_slack:.2f}\n")
                if views_slack > signoff_slack + TOLERANCE_PS:
                    over += 1
                    if over <= 5:
                        problem(f"{where}: views {views_slack:.1f} ps, sign-off {signoff_slack:.1f} ps")
                group = group_of(port)
                key = (group, side, corner)
                if group and (key not in worst or signoff_slack < worst[key][0]):
                    worst[key] = (signoff_slack, views_slack, port, mode)
            if over > 5:
                problem(f"{mode} {corner}: {over} port slacks in all exceed sign-off's by more than {TOLERANCE_PS} ps")

            # Every port that the views time must be in sign-off's report: outputs by name,
            # inputs by group, because sign-off names an input only where it starts an endpoint's
            # worst path
            reported = {(side, port) for side, port, _ in pairs}
            unreported = 0
            for (side, port), (direction, slack) in sorted(alone.items()):
                if slack is None:
                    continue
                if direction == "output" and (side, port) not in reported:
                    problem(f"{mode} {corner}: sign-off reports no {'setup' if side == 'max' else 'hold'} slack for output {port}")
                elif direction == "input" and (side, port) not in reported:
                    unreported += 1
            for name, _, direction, modes in GROUPS:
                if mode not in modes:
                    continue
                for side in ["max", "min"]:
                    if not any(group_of(port) == name for pair_side, port in reported if pair_side == side):
                        problem(f"{mode} {corner}: sign-off reports no {'setup' if side == 'max' else 'hold'} slack for {name}")
            say(f"{mode} {corner}: {len(pairs)} port slacks compared, {over} over sign-off's by more than "
                f"{TOLERANCE_PS} ps; {unreported} input slacks that sign-off does not report")

    # List each port's worst setup and hold slack
    with open(out / "port_slack_ports.tsv", "w") as listing:
        listing.write("mode\tcorner\tside\tport\tsignoff_ps\tviews_ps\tviews_all_paths_ps\n")
        for (mode, corner), pairs in expected.items():
            timed, alone = read_worker(out / f"{mode}_{corner}.tsv")
            ports = {}
            for (side, port, endpoint), signoff_slack in pairs.items():
                views_slack = timed.get((side, port, endpoint))
                if views_slack is None:
                    continue
                best = ports.get((side, port), (signoff_slack, views_slack))
                ports[(side, port)] = (min(best[0], signoff_slack), min(best[1], views_slack))
            for (side, port), (signoff_slack, views_slack) in sorted(ports.items()):
                whole = alone.get((side, port), (None, None))[1]
                listing.write(f"{mode}\t{corner}\t{side}\t{port}\t{signoff_slack:.2f}\t{views_slack:.2f}\t"
                              f"{'' if whole is None else f'{whole:.2f}'}\n")

    # Print the worst port of each group
    rst = table(worst)
    (out / "port_slack.rst").write_text(rst + "\n")
    print(rst, flush=True)

    if problems:
        say(f"FAIL: {len(problems)} problem{'' if len(problems) == 1 else 's'}; every pair is in {out / 'port_slack.tsv'}")
        sys.exit(1)
    say(f"PASS: no port slack of the views exceeds sign-off's by more than {TOLERANCE_PS} ps, at SS and FF in both modes")


if __name__ == "__main__":
    main()

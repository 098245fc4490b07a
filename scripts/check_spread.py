#!/usr/bin/env python3
# Arithmetic stage slack spread

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LIMIT_PS = 90.0
CLOCK = "clk"
UNIT_MODULES = ["fde_fft", "fde_tapmul", "fde_ifft"]

ROW = re.compile(r"(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")
GROUP = re.compile(r"max_delay/setup group (.+)")
HEADER = re.compile(r"(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)")


def fail(message):
    print(f"check_spread: FAIL: {message}")
    sys.exit(1)


def top_level_units(top):
    # Take the units of the sample path from the top's own instances, so a renamed instance
    # cannot drop out of the check unnoticed.
    text = re.sub(r"//.*", "", top.read_text())
    units = {}
    for module in UNIT_MODULES:
        found = re.findall(rf"\b{module}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text)
        if len(found) != 1:
            fail(f"{top} holds {len(found)} instances of {module}, not one")
        units[found[0]] = module
    return units


def main():
    parser = argparse.ArgumentParser(description="Check that the worst setup slacks of the forward transform, "
                                     "tap multiply and inverse transform lie within 90 ps.")
    parser.add_argument("report", help="OpenSTA report_checks -path_delay max -format end, slow corner, mode func")
    parser.add_argument("--top", default=str(ROOT / "rtl" / "fde.sv"), help="top-level RTL naming the units")
    args = parser.parse_args()

    # Check the inputs
    report = pathlib.Path(args.report)
    top = pathlib.Path(args.top)
    for path in (report, top):
        if not path.is_file():
            fail(f"missing input {path}")
    units = top_level_units(top)
    print(f"check_spread: units {', '.join(f'{name} ({module})' for name, module in units.items())}")

    # Read the worst register endpoint of each unit in the compute clock's group
    worst = {}
    group = None
    rows = 0
    for number, line in enumerate(report.read_text().splitlines(), 1):
        text = line.strip()
        if not text or HEADER.fullmatch(text):
            continue
        heading = GROUP.fullmatch(text)
        if heading:
            group = heading.group(1)
            continue
        row = ROW.fullmatch(text)
        if not row or group is None:
            fail(f"{report}:{number}: cannot read '{text}'")
        rows += 1
        if group != CLOCK:
            continue
        endpoint, slack = row.group(1), float(row.group(5))
        instance, _, pin = endpoint.rpartition("/")
        # Scan-in and scan-enable checks stay in the report under case analysis, so only D counts
        if pin != "D":
            continue
        unit = re.split(r"[./]", instance, maxsplit=1)[0]
        if unit in units and (unit not in worst or slack < worst[unit][0]):
            worst[unit] = (slack, endpoint)
    print(f"check_spread: {rows} endpoints read from {report}")

    # Compare the worst slacks
    missing = [unit for unit in units if unit not in worst]
    if missing:
        fail(f"no {CLOCK} register endpoint of {', '.join(missing)} in the report")
    for unit, (slack, endpoint) in worst.items():
        print(f"check_spread: {unit:18s} worst slack {slack:9.2f} ps at {endpoint}")
    slacks = [slack for slack, _ in worst.values()]
    spread = max(slacks) - min(slacks)
    print(f"check_spread: spread {spread:.2f} ps, limit {LIMIT_PS:.0f} ps")
    if spread > LIMIT_PS:
        fail(f"the worst slacks spread over {spread:.2f} ps")
    print("check_spread: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# SLVT cell share

import argparse
import collections
import pathlib
import re
import sys

LIMIT_PERCENT = 35.0
MACROS = {"fakeregfile_64x64", "fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_256x32"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
CELL = re.compile(r"\w+_ASAP7_75t_(R|L|SL)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"check_slvt: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check that SLVT cells are at most 35% of all cells.")
    parser.add_argument("netlist", help="gate-level netlist (.v)")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"missing input {netlist}")
    print(f"check_slvt: reading {netlist}")

    # Count cells by threshold voltage
    flavors = collections.Counter()
    physical = 0
    macros = 0
    modules = 0
    for number, line in enumerate(netlist.read_text().splitlines(), 1):
        if re.match(r"\s*module\b", line):
            modules += 1
            continue
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        cell = CELL.fullmatch(master)
        if cell and PHYSICAL.match(master):
            physical += 1
        elif cell:
            flavors[cell.group(1)] += 1
        elif master in MACROS:
            macros += 1
        else:
            fail(f"{netlist}:{number}: {master} is neither an ASAP7 cell nor a known macro")
    if modules != 1:
        fail(f"{netlist} holds {modules} modules; a flat netlist has one")
    total = sum(flavors.values())
    if total == 0:
        fail(f"no ASAP7 cells in {netlist}")

    # Compare the share
    share = 100.0 * flavors["SL"] / total
    print(f"check_slvt: {total} cells: {flavors['SL']} SLVT, {flavors['L']} LVT, {flavors['R']} RVT "
          f"({macros} macros and {physical} tap, filler and decap cells not counted)")
    print(f"check_slvt: SLVT share {share:.1f}%, limit {LIMIT_PERCENT:.0f}%")
    if share > LIMIT_PERCENT:
        fail(f"SLVT cells are {share:.1f}% of all cells")
    print("check_slvt: PASS")


if __name__ == "__main__":
    main()

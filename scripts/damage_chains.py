#!/usr/bin/env python3
"""Write a damaged copy of a scan chain file, as the scan flush's bad input.

The last flop of chain 0 is listed at the end of chain 1 instead, so that the file gives both
chains the wrong length. scripts/scan_flush.py must then fail on chains 0 and 1.
"""

import pathlib
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("damage_chains: FAIL: usage: damage_chains.py CHAINS OUT")
    source, target = map(pathlib.Path, sys.argv[1:])
    if not source.is_file():
        sys.exit(f"damage_chains: FAIL: {source} not found")
    chains = {}
    order = []
    header_lines = []
    current = None
    for line in source.read_text().splitlines():
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = [header.group(2), []]
            order.append(current)
        elif current is None:
            header_lines.append(line)
        elif line.strip():
            chains[current][1].append(line)
    if 0 not in chains or 1 not in chains or len(chains[0][1]) < 2:
        sys.exit(f"damage_chains: FAIL: {source} has no chains 0 and 1 to damage")
    chains[1][1].append(chains[0][1].pop())
    lines = header_lines + ["# damaged by scripts/damage_chains.py: last flop of chain 0 moved to chain 1"]
    for index in order:
        clock, flops = chains[index]
        lines.append(f"chain {index} {clock} {len(flops)}")
        lines.extend(flops)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("\n".join(lines) + "\n")
    print(f"damage_chains: wrote {target}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Worst path of a timing report, in a few lines

import argparse
import pathlib
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[-\d.]+\s+)?[-\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s*(\(.*\))?\s*$")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"path_summary: FAIL: {message}")
    sys.exit(1)


def paths(text):
    """Each path's start, end, group, slack and stages."""
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)(?:\s*\n?\s*\((.*?)\))?", block, re.M)
        end = re.search(r"^Endpoint: (\S+)(?:\s*\n?\s*\((.*?)\))?", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = None
        stages = []
        for line in block.splitlines():
            found = SLACK.match(line)
            if found:
                slack = float(found.group(1))
                continue
            found = STAGE.match(line)
            if found and found.group(5) and "data arrival" not in line:
                stages.append((float(found.group(1)), float(found.group(2)), found.group(4), found.group(5)))
        if not (start and end and group) or slack is None:
            fail(f"a path has no start, end, group or slack:\n{block[:400]}")
        yield {"start": start.group(1), "start_kind": start.group(2) or "", "end": end.group(1),
               "end_kind": end.group(2) or "", "group": group.group(1).strip(), "slack": slack, "stages": stages}


def main():
    parser = argparse.ArgumentParser(description="Print the worst path of a setup or hold report.")
    parser.add_argument("report", nargs="+", help="setup.rpt or hold.rpt of the sign-off command's timing check")
    parser.add_argument("--stages", type=int, default=3, help="largest stage delays to list")
    args = parser.parse_args()

    for name in args.report:
        path = pathlib.Path(name)
        if not path.is_file():
            fail(f"{path} is missing")
        found = list(paths(path.read_text()))
        if not found:
            fail(f"{path} holds no path")
        worst = min(found, key=lambda p: p["slack"])
        print(f"{path}: {len(found)} paths, worst slack {worst['slack'] * 1000:.1f} ps ({worst['group']})")
        print(f"  start {worst['start']} {worst['start_kind']}".rstrip())
        print(f"  end   {worst['end']} {worst['end_kind']}".rstrip())

        # Leave out the clock paths: the data path runs from the start point's output to the end point
        stages = worst["stages"]
        begin = next((i for i, s in enumerate(stages) if s[2].startswith(worst["start"]) and not s[2].endswith("/CLK")),
                     0)
        finish = next((i for i in range(begin, len(stages)) if stages[i][2].startswith(worst["end"] + "/")),
                      len(stages) - 1)
        data = stages[begin:finish + 1]
        launch = next((s[1] for s in stages if s[2] == worst["start"] + "/CLK"), None)
        capture = next((s[1] for s in reversed(stages) if s[2] == worst["end"] + "/CLK"), None)
        if launch is not None and capture is not None:
            print(f"  clock at the start point {launch * 1000:.1f} ps, at the end point {capture * 1000:.1f} ps "
                  "(times from the launching edge)")
        print(f"  data path {sum(s[0] for s in data) * 1000:.1f} ps in {len(data)} stages, largest:")
        for delay, _, pin, cell in sorted(data, key=lambda s: -s[0])[:args.stages]:
            print(f"    {delay * 1000:6.1f} ps  {pin} {cell}")


if __name__ == "__main__":
    main()

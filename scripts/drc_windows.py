#!/usr/bin/env python3
"""Count the DRC windows that one or more draws of the sign-off command covered.

The drc check of the sign-off command divides the die into windows of about 10 um (35 by 7 on
this die, 245 in all) and runs the deck on a draw of them, leaving each window's clip in
OUT/drc/windowN.gds. This script places each clip on that grid and lists the windows that no
given draw covered. It reads the clips only; it judges no rule.

A clip holds the window grown by a halo of about 0.6 um (read from the clips of this design).
The script takes the bounding box of the clip's via shapes (V0 to V8) and matches its edges to
the window edges grown by that halo; a clip whose edges match no window fails the run, as does a
folder without clips. Needs the klayout Python module ($PYTHON_EXE).

    scripts/drc_windows.py --die 346.896 69.12 build/signoff/fde build/signoff/drc-seed2 ...

With --required FILE (lines "KIND NAME X0 Y0 X1 Y1" in um, '#' for comments, as the ECO's route
stage writes them), the windows that any such box touches are required, and the run fails unless
every one of them was drawn; an unparsed line fails it too.
"""

import argparse
import collections
import glob
import math
import sys

VIA_LAYERS = (18, 21, 25, 35, 45, 55, 65, 75, 85)
HALO = 0.6
TOLERANCE = 0.15


def fail(message):
    print(f"drc_windows: FAIL: {message}")
    sys.exit(1)


def index(low, high, pitch, count):
    """Window index whose grown edges match low or high, or None."""
    votes = collections.Counter()
    for i in range(count):
        if abs(low - max(0.0, i * pitch - HALO)) < TOLERANCE:
            votes[i] += 1
        if abs(high - min(count * pitch, (i + 1) * pitch + HALO)) < TOLERANCE:
            votes[i] += 1
    if not votes:
        return None
    best = votes.most_common()
    if len(best) > 1 and best[0][1] == best[1][1]:
        return None
    return best[0][0]


def clip_box(db, path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = None
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer in VIA_LAYERS:
            region = db.Region(top.begin_shapes_rec(layer))
            if not region.is_empty():
                box = region.bbox() if box is None else box + region.bbox()
    if box is None:
        return None
    unit = layout.dbu
    return box.left * unit, box.bottom * unit, box.right * unit, box.top * unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--required", help="boxes whose windows must all be drawn")
    parser.add_argument("folders", nargs="+", help="--out folders of drc runs")
    args = parser.parse_args()
    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    width, height = args.die[0] / columns, args.die[1] / rows
    required = required_windows(args.required, width, height, columns, rows) if args.required else None
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing; run with $PYTHON_EXE")

    print(f"drc_windows: die {args.die[0]} x {args.die[1]} um, {columns} x {rows} = {columns * rows} windows "
          f"of {width:.3f} x {height:.3f} um")
    covered = set()
    for folder in args.folders:
        clips = sorted(glob.glob(f"{folder}/drc/window*.gds"))
        if not clips:
            fail(f"no window clips in {folder}/drc")
        drawn = set()
        for clip in clips:
            box = clip_box(db, clip)
            if box is None:
                fail(f"{clip} has no via shapes")
            column = index(box[0], box[2], width, columns)
            row = index(box[1], box[3], height, rows)
            if column is None or row is None:
                fail(f"{clip}: box {tuple(round(v, 3) for v in box)} matches no window")
            drawn.add((column, row))
        if len(drawn) != len(clips):
            fail(f"{folder}: {len(clips)} clips fall on only {len(drawn)} windows")
        new = len(drawn - covered)
        covered |= drawn
        print(f"drc_windows: {folder}: {len(clips)} windows, {new} not drawn before, {len(covered)} so far")
    missing = sorted((c, r) for c in range(columns) for r in range(rows) if (c, r) not in covered)
    for row in range(rows - 1, -1, -1):
        print("drc_windows: " + "".join("#" if (c, row) in covered else "." for c in range(columns)))
    print(f"drc_windows: {len(covered)} of {columns * rows} windows drawn; undrawn (column, row): "
          + (", ".join(f"({c}, {r})" for c, r in missing) or "none"))
    if required is not None:
        undrawn = sorted(required - covered)
        print(f"drc_windows: {len(required)} windows hold a required box, {len(required) - len(undrawn)} drawn; "
              "required and undrawn (column, row): " + (", ".join(f"({c}, {r})" for c, r in undrawn) or "none"))
        if undrawn:
            fail(f"{len(undrawn)} required windows not drawn")


def required_windows(path, width, height, columns, rows):
    """Windows (column, row) that any box of the file touches."""
    windows = set()
    boxes = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if len(fields) != 6:
                    raise ValueError
                x0, y0, x1, y1 = (float(v) for v in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: not a box: {line}")
            if x0 > x1 or y0 > y1 or x0 < 0 or y0 < 0 or x1 > columns * width or y1 > rows * height:
                fail(f"{path}:{number}: box outside the die: {line}")
            for c in range(int(x0 // width), min(columns - 1, int(x1 // width)) + 1):
                for r in range(int(y0 // height), min(rows - 1, int(y1 // height)) + 1):
                    windows.add((c, r))
            boxes += 1
    if boxes == 0:
        fail(f"{path} holds no box")
    return windows


if __name__ == "__main__":
    main()

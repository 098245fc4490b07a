#!/usr/bin/env python3
# Static drop map and worst nodes

import argparse
import csv
import math
import pathlib
import struct
import sys
import zlib

DIE = (346.194, 69.12)
MACROS = ("fakeregfile_", "fakeram7_")


def fail(message):
    print(f"ir_map: FAIL: {message}")
    sys.exit(1)


def read_nodes(path, net, volts):
    """Drop in mV at each node of one net's voltage file."""
    if not path.is_file():
        fail(f"{path} is missing")
    nodes = []
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [h.strip() for h in header[:6]] != ["Instance", "Terminal", "Layer", "X location",
                                                                 "Y location", "Voltage"]:
            fail(f"{path} has an unknown header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path} line {number} is not a node: {row}")
            drop = volts - voltage if net == "VDD" else voltage
            nodes.append((drop * 1000.0, row[0], row[2], x, y))
    if not nodes:
        fail(f"{path} holds no node")
    return nodes


def read_instances(path):
    if not path.is_file():
        return []
    with path.open() as handle:
        return [(row["instance"], row["master"], float(row["x"]), float(row["y"]), float(row["width"]),
                 float(row["height"]), float(row["watts"])) for row in csv.DictReader(handle)]


def read_straps(path):
    if not path.is_file():
        return []
    with path.open() as handle:
        return [(row["net"], row["layer"], float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
                for row in csv.DictReader(handle)]


def colour(drop, limit):
    """Dark blue at no drop through green and yellow to red at the limit, magenta above it."""
    if drop > limit:
        return (255, 0, 255)
    stops = [(0.0, (10, 20, 90)), (0.35, (20, 150, 200)), (0.6, (60, 200, 60)), (0.8, (250, 220, 40)),
             (1.0, (220, 30, 20))]
    t = max(0.0, drop / limit)
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + (b - a) * f) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def draw(path, maps, macros, worst, limit, scale, bin_um):
    """One panel for each net, north up, with the macros outlined in black and the worst node crossed in white."""
    width = int(math.ceil(DIE[0] * scale))
    panel = int(math.ceil(DIE[1] * scale))
    gap = 6
    height = len(maps) * panel + (len(maps) - 1) * gap
    pixels = [(255, 255, 255)] * (width * height)
    for index in range(len(maps)):
        top = index * (panel + gap)
        pixels[top * width:(top + panel) * width] = [(190, 190, 190)] * (panel * width)
    for index, bins in enumerate(maps):
        top = index * (panel + gap)
        for (bx, by), drop in bins.items():
            x0 = int(bx * bin_um * scale)
            x1 = min(width, int((bx + 1) * bin_um * scale))
            y1 = top + panel - int(by * bin_um * scale)
            y0 = max(top, top + panel - int((by + 1) * bin_um * scale))
            shade = colour(drop, limit)
            for y in range(y0, min(y1, top + panel)):
                pixels[y * width + x0:y * width + x1] = [shade] * (x1 - x0)
        for _, _, mx, my, mw, mh, _ in macros:
            x0, x1 = int(mx * scale), min(width - 1, int((mx + mw) * scale))
            y0 = top + panel - 1 - int((my + mh) * scale)
            y1 = top + panel - 1 - int(my * scale)
            for x in range(x0, x1 + 1):
                for y in (max(top, y0), y1):
                    pixels[y * width + x] = (0, 0, 0)
            for y in range(max(top, y0), y1 + 1):
                for x in (x0, x1):
                    pixels[y * width + x] = (0, 0, 0)
        cx = int(worst[index][0] * scale)
        cy = top + panel - 1 - int(worst[index][1] * scale)
        for step in range(-6, 7):
            for x, y in ((cx + step, cy + step), (cx + step, cy - step)):
                if 0 <= x < width and top <= y < top + panel:
                    pixels[y * width + x] = (255, 255, 255)
    write_png(path, pixels, width, height)


def near(instances, x, y, half_x, half_y):
    return [i for i in instances if abs(i[2] + i[4] / 2 - x) <= half_x and abs(i[3] + i[5] / 2 - y) <= half_y]


def main():
    parser = argparse.ArgumentParser(description="Map the static drop of VDD and VSS and list the worst nodes.")
    parser.add_argument("folder", help="folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--instances", help="instances.csv with places and power (default: in the folder)")
    parser.add_argument("--picture", help="PNG to write")
    parser.add_argument("--bin", type=float, default=2.16, help="bin edge in um")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    instances = read_instances(pathlib.Path(args.instances) if args.instances else folder / "instances.csv")
    straps = read_straps(folder / "straps.csv")
    macros = [i for i in instances if i[1].startswith(MACROS)]
    cells = [i for i in instances if not i[1].startswith(MACROS)]
    limit = args.volts * args.limit_pct * 10.0

    # Bin the drop and report the worst nodes
    maps = []
    worst_nodes = []
    for net in ("VDD", "VSS"):
        nodes = read_nodes(folder / f"{net}.voltage.csv", net, args.volts)
        print(f"ir_map: {net}: {len(nodes)} nodes read")
        bins = {}
        for drop, _, _, x, y in nodes:
            key = (int(x // args.bin), int(y // args.bin))
            bins[key] = max(bins.get(key, 0.0), drop)
        maps.append(bins)
        nodes.sort(reverse=True)
        worst = nodes[0]
        worst_nodes.append((worst[3], worst[4]))
        print(f"ir_map: {net}: worst drop {worst[0]:.2f} mV ({worst[0] / args.volts / 10.0:.2f}%) at "
              f"{worst[2]} ({worst[3]:.3f}, {worst[4]:.3f}) um, terminal of {worst[1]}")
        for drop, name, layer, x, y in nodes[1:args.worst]:
            print(f"ir_map: {net}:   {drop:.2f} mV at {layer} ({x:.3f}, {y:.3f}), {name}")

        # Straps of the net beside the worst node, and the power drawn around it
        columns = sorted({(s[2] + s[4]) / 2 for s in straps if s[0] == net and s[1] == "M9"})
        if columns:
            west = max((c for c in columns if c <= worst[3]), default=None)
            east = min((c for c in columns if c > worst[3]), default=None)
            sides = ", ".join(f"{side} at {c:.2f} um ({abs(c - worst[3]):.2f} um away)"
                              for side, c in (("west", west), ("east", east)) if c is not None)
            print(f"ir_map: {net}:   nearest {net} M9 straps: {sides or 'none'}")

            # Ends of the row segment that the node's rail runs along
            ends = [i for i in instances if "PHY_EDGE_ROW" in i[0] and i[3] - 0.01 <= worst[4] <= i[3] + i[5] + 0.01]
            left = max((i[2] for i in ends if "_Left" in i[0] and i[2] <= worst[3]), default=0.0)
            right = min((i[2] + i[4] for i in ends if "_Right" in i[0] and i[2] + i[4] >= worst[3]), default=DIE[0])
            feeds = [c for c in columns if left <= c <= right]
            west_feeds = [c for c in feeds if c <= worst[3]]
            east_feeds = [c for c in feeds if c > worst[3]]
            print(f"ir_map: {net}:   its rail runs from x {left:.2f} to {right:.2f} um, fed by {len(feeds)} {net} straps, "
                  f"{len(west_feeds)} west and {len(east_feeds)} east of the node")
            for name, master, mx, my, mw, mh, _ in macros:
                gap_x = max(mx - worst[3], worst[3] - (mx + mw), 0.0)
                gap_y = max(my - worst[4], worst[4] - (my + mh), 0.0)
                if math.hypot(gap_x, gap_y) < 6.0:
                    print(f"ir_map: {net}:   macro {name} ({master}) {math.hypot(gap_x, gap_y):.2f} um away")
            edge = min(worst[3], DIE[0] - worst[3], worst[4], DIE[1] - worst[4])
            print(f"ir_map: {net}:   {edge:.2f} um from the nearest die edge")
        if cells:
            area = DIE[0] * DIE[1]
            mean = sum(c[6] for c in cells) / area
            for half_x, half_y in ((4.0, 2.16), (10.8, 4.32)):
                local = near(cells, worst[3], worst[4], half_x, half_y)
                power = sum(c[6] for c in local)
                ratio = power / (mean * 4 * half_x * half_y) if mean > 0 else float("nan")
                top = sorted(local, key=lambda c: -c[6])[:3]
                names = ", ".join(f"{c[1]} {c[6] * 1e6:.1f} uW" for c in top)
                print(f"ir_map: {net}:   {2 * half_x:.1f} by {2 * half_y:.2f} um around it: {len(local)} cells, "
                      f"{power * 1e3:.3f} mW, {ratio:.1f} times the die's mean density; largest {names}")
    if args.picture:
        draw(pathlib.Path(args.picture), maps, macros, worst_nodes, limit, args.scale, args.bin)
        print(f"ir_map: wrote {args.picture}, VDD above VSS, {args.bin} um bins, red at {limit:.1f} mV")
        print("ir_map: colour scale: " + ", ".join(f"{name} {limit * t:.1f} mV" for t, name in
              ((0.0, "dark blue"), (0.35, "light blue"), (0.6, "green"), (0.8, "yellow"), (1.0, "red")))
              + f", magenta above {limit:.1f} mV, grey for bins without a node")


if __name__ == "__main__":
    main()

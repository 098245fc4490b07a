#!/usr/bin/env python3
# Layout picture

import argparse
import os
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "fde" / "base"
MACROS = ["fakeregfile_64x64", "fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_256x32"]
GDS_METALS = [("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70), ("M8", 80), ("M9", 90)]
COLOURS = {"M2": 0x4060ff, "M3": 0x40c040, "M4": 0xffa020, "M5": 0xff4080, "M6": 0x40e0e0,
           "M7": 0xe0e040, "M8": 0x9060ff, "M9": 0xff6040}


def fail(message):
    print(f"layout_picture: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Draw the final GDS, or the placed DEF before it exists.")
    parser.add_argument("layout", nargs="?", help="GDS or DEF (default: 6_final.gds, else 5_1_grt.def or 3_place.def)")
    parser.add_argument("--out", default=str(ROOT / "doc" / "layout.png"))
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--highlight", help="boxes to draw on top in white (lines 'cell|wire NAME X0 Y0 X1 Y1' in um, "
                        "as the ECO's route stage writes them): cells solid and grown by 0.4 um, wires as frames")
    args = parser.parse_args()

    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    properties = platform / "KLayout" / "asap7.lyp"
    if not properties.is_file():
        fail(f"missing layer properties {properties}")

    # Pick the layout
    if args.layout:
        layout_path = pathlib.Path(args.layout)
    else:
        candidates = [RESULTS / "6_final.gds", RESULTS / "5_1_grt.def", RESULTS / "3_place.def"]
        layout_path = next((path for path in candidates if path.is_file()), candidates[0])
    if not layout_path.is_file():
        fail(f"missing layout {layout_path}")
    print(f"layout_picture: drawing {layout_path}")

    # Read a DEF with the kit's LEFs, or the GDS as it is
    options = db.LoadLayoutOptions()
    if layout_path.suffix == ".def":
        config = db.LEFDEFReaderConfiguration()
        lefs = sorted(str(path) for path in (platform / "lef").glob("asap7_tech*.lef"))
        lefs += sorted(str(path) for path in (platform / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
        lefs += [str(platform / "lef" / f"{macro}.lef") for macro in MACROS]
        config.lef_files = lefs
        config.read_lef_with_def = False
        options.lefdef_config = config

    # Draw every layer, top cell flattened, to a picture of the requested width
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.load_layout(str(layout_path), options, True)
    if layout_path.suffix == ".def":
        # Colour the metals of the DEF by name, since the kit's properties name GDS numbers
        view.clear_layers()
        layout = view.active_cellview().layout()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.name in COLOURS:
                layer = lay.LayerPropertiesNode()
                layer.source = f"{info.name} {info.layer}/{info.datatype}"
                layer.fill_color = layer.frame_color = COLOURS[info.name]
                layer.dither_pattern = 0 if info.name == "OUTLINE" else 5
                view.insert_layer(view.end_layers(), layer)
    else:
        # Signal metals solid, in the order they are stacked, then the M8 and M9 straps hatched
        # over them, so that the routing, the grid and the macros' empty areas all show
        view.clear_layers()
        for name, number in GDS_METALS:
            layer = lay.LayerPropertiesNode()
            layer.source = f"{number}/0@1"
            layer.fill_color = layer.frame_color = dim(COLOURS[name]) if args.highlight else COLOURS[name]
            layer.dither_pattern = 0 if name not in ("M8", "M9") else 5
            view.insert_layer(view.end_layers(), layer)
    if args.highlight:
        highlight(view, args.highlight)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    if box.empty() or box.width() <= 0:
        fail(f"{layout_path} has no shapes")
    height = max(1, round(args.width * box.height() / box.width()))
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(out), args.width, height)
    print(f"layout_picture: wrote {out} ({args.width} x {height} px) from {layout_path.name}, "
          f"{box.width():.1f} by {box.height():.1f} um")


def dim(colour):
    """The colour at 40% brightness, under highlighted boxes."""
    return sum(int(((colour >> shift) & 0xff) * 0.4) << shift for shift in (16, 8, 0))


def highlight(view, path):
    """Add the boxes of a shapes file to the top cell on layers of their own, drawn last in white."""
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    layers = {"cell": layout.layer(1000, 0), "wire": layout.layer(1001, 0)}
    counts = {"cell": 0, "wire": 0}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            try:
                if len(fields) != 6 or fields[0] not in layers:
                    raise ValueError
                x0, y0, x1, y1 = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: not a box: {line}")
            box = db.DBox(x0, y0, x1, y1)
            if fields[0] == "cell":
                box = box.enlarged(0.4, 0.4)
            else:
                box = box.enlarged(0.05, 0.05)
            top.shapes(layers[fields[0]]).insert(box)
            counts[fields[0]] += 1
    if counts["cell"] == 0:
        fail(f"{path} holds no cell box")
    for kind, number in (("wire", 1001), ("cell", 1000)):
        layer = lay.LayerPropertiesNode()
        layer.source = f"{number}/0@1"
        layer.fill_color = layer.frame_color = 0xffffff
        layer.dither_pattern = 0 if kind == "cell" else 1
        view.insert_layer(view.end_layers(), layer)
    print(f"layout_picture: {counts['cell']} cell boxes and {counts['wire']} wire boxes from {path} drawn in white")


if __name__ == "__main__":
    main()

#!/usr/bin/env -S openroad -python -no_splash -exit
# Floorplan and scan targets

import argparse
import pathlib
import re
import sys

from openroad import Design, Tech
import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
UTILIZATION_PERCENT = 52.0
UTILIZATION_TOLERANCE = 0.5
ASPECT_RATIO = 5.0
ASPECT_TOLERANCE = 0.1
EDGE_GAP_UM = 1.1
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GRID_LAYERS = {"M8": "horizontal", "M9": "vertical"}
CHAINS = {chain: "clk" for chain in range(7)} | {7: "pclk"}
ASYNCHRONOUS_INPUTS = {"rst_n", "presetn"}
REPEATER = re.compile(r"(BUF|HB[0-9]|INV|CKINV)")
SCAN_OUT_GATE = re.compile(r"AND2x")
PIN_SIDES = [
    (r"in_(i|q|valid|train)", "south", (0.0, 1 / 3)),
    (r"out_(i|q|valid)", "north", (2 / 3, 1.0)),
    (r"clk", "south", (1 / 3, 2 / 3)),
    (r"apb_\w+|irq|pclk|presetn|rst_n|scan_en|test_mode|scan_in|scan_out", "west", (0.0, 1.0)),
]

failures = []


def check(condition, message):
    print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def stop(message):
    print(f"check_floorplan: FAIL: {message}")
    sys.exit(1)


def read_settings(path):
    settings = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        included = re.fullmatch(r"include\s+(\S+)", text)
        if included:
            # Included files are named from the repository's top, where make runs the flow
            settings.update(read_settings(ROOT / included.group(1)))
            continue
        match = re.fullmatch(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)", text)
        if not match:
            stop(f"{path}:{number}: cannot read '{text}'")
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_block(tech, design, path):
    if not path.is_file():
        stop(f"missing input {path}")
    design.readDb(str(path))
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        stop(f"no design in {path}")
    return block


def driver(net):
    return next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def trace_back(net):
    # Follow a net back through repeaters and clock gates to a port or a cell
    while net is not None:
        port = next((bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
        if port:
            return port
        inst = driver(net)
        if inst is None:
            return None
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            net = inst.getFirstInput().getNet()
        else:
            return inst
    return None


def passes_scan(iterm):
    # A repeater, or the AND gate ahead of a scan_out port whose other input is the scan enable
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    if REPEATER.match(master):
        return True
    return (SCAN_OUT_GATE.match(master) is not None and iterm.getMTerm().getName() == "A"
            and inst.findITerm("B").getNet() is not None and trace_back(inst.findITerm("B").getNet()) == "scan_en")


def scan_successors(net, found, seen):
    # Collect the scan-in pins and scan_out ports that a net reaches through repeaters and
    # scan_out gates
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(bterm.getName())
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() or inst.getName() in seen:
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif passes_scan(iterm):
            seen.add(inst.getName())
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                scan_successors(output.getNet(), found, seen)
    return found


def main():
    parser = argparse.ArgumentParser(description="Check the placed design and flow settings against the "
                                     "floorplan and scan targets.")
    parser.add_argument("placed", help="placed database (3_place.odb or later)")
    parser.add_argument("--synth", help="synthesized database (default: 1_synth.odb beside the placed one)")
    parser.add_argument("--settings", default=str(ROOT / "flow" / "config.mk"), help="flow settings")
    args = parser.parse_args()

    placed_path = pathlib.Path(args.placed)
    synth_path = pathlib.Path(args.synth) if args.synth else placed_path.parent / "1_synth.odb"
    settings_path = pathlib.Path(args.settings)
    if not settings_path.is_file():
        stop(f"missing input {settings_path}")

    # Check the flow settings
    print(f"check_floorplan: reading {settings_path}")
    settings = read_settings(settings_path)
    for name in ("FDE_UTILIZATION", "FDE_ASPECT_RATIO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            stop(f"{settings_path} does not set {name}")
    check(float(settings["FDE_UTILIZATION"]) == UTILIZATION_PERCENT,
          f"settings: starting utilization {settings['FDE_UTILIZATION']}%")
    check(float(settings["FDE_ASPECT_RATIO"]) == ASPECT_RATIO, f"settings: aspect ratio {settings['FDE_ASPECT_RATIO']}")
    check(settings["MIN_ROUTING_LAYER"] in SIGNAL_LAYERS and settings["MAX_ROUTING_LAYER"] == SIGNAL_LAYERS[-1],
          f"settings: signal routing {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")

    # Measure starting utilization from the synthesized cells
    print(f"check_floorplan: reading {synth_path}")
    synth_tech = Tech()
    synth_design = Design(synth_tech)
    synth_block = read_block(synth_tech, synth_design, synth_path)
    unit = synth_block.getDbUnitsPerMicron()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                    for inst in synth_block.getInsts() if not inst.getMaster().isBlock()) / unit**2
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in synth_block.getInsts() if inst.getMaster().isBlock()) / unit**2

    print(f"check_floorplan: reading {placed_path}")
    tech = Tech()
    design = Design(tech)
    block = read_block(tech, design, placed_path)
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / unit**2
    utilization = 100 * (cell_area + macro_area) / core_area
    check(abs(utilization - UTILIZATION_PERCENT) <= UTILIZATION_TOLERANCE,
          f"starting utilization {utilization:.2f}% ({cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of "
          f"macros in {core_area:.0f} um2 of core)")

    # Check the outline
    ratio = die.dx() / die.dy()
    check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE,
          f"outline {die.dx() / unit:.2f} by {die.dy() / unit:.2f} um, {ratio:.2f}:1, long edges north and south")

    # Check macro edges, pin sides and keep-outs
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(macros) == 8, f"{len(macros)} macros placed")
    halo = round(float(settings.get("FDE_MACRO_HALO", "0")) * unit)
    check(halo > 0, f"settings: macro keep-out {halo / unit:.2f} um")
    middle = (core.yMin() + core.yMax()) / 2
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    for macro in macros:
        box = macro.getBBox()
        south = (box.yMin() + box.yMax()) / 2 < middle
        gap = box.yMin() - core.yMin() if south else core.yMax() - box.yMax()
        pins = [iterm.getBBox() for iterm in macro.getITerms() if iterm.getSigType() == "SIGNAL"]
        pin_y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / len(pins)
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        distances = {"south": pin_y - box.yMin(), "north": box.yMax() - pin_y,
                     "west": pin_x - box.xMin(), "east": box.xMax() - pin_x}
        pin_edge = min(distances, key=distances.get)
        if pin_edge in ("north", "south"):
            wanted = "north" if south else "south"
            reason = "toward the middle"
        else:
            # An upright macro faces the logic that drives its address
            drivers = [driver(iterm.getNet()) for iterm in macro.getITerms()
                       if "addr" in iterm.getMTerm().getName() and iterm.getNet() is not None]
            drivers = [inst for inst in drivers if inst is not None and inst.isPlaced()]
            if not drivers:
                check(False, f"macro {macro.getName()}: no placed driver of its address pins")
                continue
            address_x = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in drivers) / len(drivers)
            wanted = "west" if address_x < (box.xMin() + box.xMax()) / 2 else "east"
            reason = f"toward its address logic at x {address_x / unit:.1f} um"
        check(0 <= gap <= EDGE_GAP_UM * unit and pin_edge == wanted,
              f"macro {macro.getName()} ({macro.getMaster().getName()}, {macro.getOrient()}) "
              f"{gap / unit:.2f} um from the {'south' if south else 'north'} edge, pins on its {pin_edge} edge, "
              f"wanted {wanted} ({reason})")
        x0, y0, x1, y1 = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
        intruders = [inst.getName() for inst in cells if inst.isPlaced()
                     and inst.getBBox().xMax() > x0 and inst.getBBox().xMin() < x1
                     and inst.getBBox().yMax() > y0 and inst.getBBox().yMin() < y1]
        check(not intruders, f"keep-out of {macro.getName()} clear"
              + (f": {len(intruders)} cells inside, {intruders[0]} first" if intruders else ""))

    # Check the port sides
    width = die.dx()
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        base = re.sub(r"\[\d+\]$", "", name)
        rule = next((rule for rule in PIN_SIDES if re.fullmatch(rule[0], base)), None)
        placed = bterm.getFirstPinPlacementStatus() not in ("NONE", "UNPLACED")
        if rule is None or not placed:
            misplaced.append(f"{name} {'has no side' if rule is None else 'is not placed'}")
            continue
        pin = bterm.getBBox()
        side = ("west" if pin.xMin() <= die.xMin() else "east" if pin.xMax() >= die.xMax() else
                "south" if pin.yMin() <= die.yMin() else "north" if pin.yMax() >= die.yMax() else "inside")
        lower, upper = rule[2]
        along = ((pin.xMin() + pin.xMax()) / 2 - die.xMin()) / width
        if side != rule[1] or (side in ("south", "north") and not lower <= along <= upper):
            misplaced.append(f"{name} on the {side} edge at {along:.2f} of the width")
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if not layers <= set(SIGNAL_LAYERS):
            misplaced.append(f"{name} on {sorted(layers)}")
    check(not misplaced, f"pin sides and layers of {len(block.getBTerms())} ports"
          + (f": {len(misplaced)} wrong, {'; '.join(misplaced[:5])}" if misplaced else ""))

    # Check the grid straps
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            check(False, f"supply net {net_name} present")
            continue
        directions = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    shape = "horizontal" if box.getDX() > box.getDY() else "vertical"
                    directions.setdefault(box.getTechLayer().getName(), set()).add(shape)
        check(all(directions.get(layer) == {shape} for layer, shape in GRID_LAYERS.items()),
              f"{net_name} straps on {', '.join(f'{layer} {sorted(shapes)}' for layer, shapes in sorted(directions.items()))}")

    # Check routed signal layers
    high = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                high.add(layer.getName())
    check(not high, "signal wires on M1 to M7 only" + (f", found {sorted(high)}" if high else ""))

    # Trace each chain from its scan_in port
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check(not plain_flops, f"{len(scan_flops)} scan flops, {len(plain_flops)} flops or latches outside scan")
    enable_roots = {str(trace_back(inst.findITerm("SE").getNet())) if inst.findITerm("SE").getNet() else "open"
                    for inst in scan_flops}
    check(enable_roots == {"scan_en"}, f"scan enables driven from {sorted(enable_roots)}")
    lengths = {}
    visited = set()
    for chain, clock in CHAINS.items():
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            check(False, f"chain {chain}: scan_in[{chain}] connected")
            continue
        net = port.getNet()
        order = []
        end = None
        while True:
            successors = scan_successors(net, [], set())
            if len(successors) != 1:
                break
            if isinstance(successors[0], str):
                end = successors[0]
                break
            flop = successors[0]
            if flop.getName() in visited:
                break
            visited.add(flop.getName())
            order.append(flop)
            net = flop.findITerm("QN").getNet()
            if net is None:
                break
        clocks = {str(trace_back(flop.findITerm("CLK").getNet())) for flop in order}
        last_source = trace_back(order[-1].findITerm("D").getNet()) if order else None
        last_is_first_stage = (last_source in ASYNCHRONOUS_INPUTS if isinstance(last_source, str) else
                               last_source is not None and last_source.getMaster().getName().startswith("SDFH")
                               and str(trace_back(last_source.findITerm("CLK").getNet())) not in clocks)
        lengths[chain] = len(order)
        check(end == f"scan_out[{chain}]" and clocks == {clock} and not last_is_first_stage,
              f"chain {chain}: {len(order)} flops from scan_in[{chain}] to {end}, clocked by {sorted(clocks)}"
              + (", ends on a synchronizer first stage" if last_is_first_stage else ""))
    check(len(visited) == len(scan_flops), f"{len(visited)} of {len(scan_flops)} scan flops on a chain")
    compute = [lengths.get(chain, 0) for chain, clock in CHAINS.items() if clock == "clk"]
    check(max(compute) - min(compute) <= 2 and lengths.get(7, 0) <= max(compute),
          f"chain lengths {[lengths.get(chain, 0) for chain in CHAINS]}, clk chains within 2 of each other")

    if failures:
        stop(f"{len(failures)} targets missed")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env -S openroad -python -no_splash -exit
# Compute-domain register fanout

import argparse
import os
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

LIMIT = 24
CLOCK = "clk"
MACROS = ["fakeregfile_64x64", "fakeregfile_32x46", "fakeregfile_128x64", "fakeram7_256x32"]
REGISTER = re.compile(r"(DFF|SDF)")
REPEATER = re.compile(r"(BUF|HB[0-9]|INV|CKINV)")


def fail(message):
    print(f"check_fanout: FAIL: {message}")
    sys.exit(1)


def load_design(netlist, top):
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7"
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL")]
    lefs += [platform / "lef" / f"{macro}.lef" for macro in MACROS]
    for lef in lefs:
        if not lef.is_file():
            fail(f"missing kit file {lef} (is FLOW_HOME set?)")
    tech = Tech()
    design = Design(tech)
    if netlist.suffix == ".odb":
        design.readDb(str(netlist))
    else:
        for lef in lefs:
            tech.readLef(str(lef))
        design.evalTclString(f"read_verilog {netlist}")
        design.evalTclString(f"link_design {top}")
    block = design.getBlock()
    if block is None or len(block.getInsts()) == 0:
        fail(f"no design read from {netlist}")
    return tech, design, block


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_root(net):
    # Follow the clock back through repeaters and clock gates to its port
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        inst = driver_of(net)
        if inst is None:
            return None
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            net = inst.getFirstInput().getNet()
        else:
            return None
    return None


def count_loads(net, seen):
    # Count the pins behind buffers and inverters; scan-in pins are shift-mode loads only
    loads = 0
    for iterm in net.getITerms():
        if iterm.isOutputSignal() or not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if REPEATER.match(inst.getMaster().getName()):
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None and inst.getName() not in seen:
                seen.add(inst.getName())
                loads += count_loads(output.getNet(), seen)
        elif iterm.getMTerm().getName() != "SI":
            loads += 1
    loads += sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return loads


def main():
    parser = argparse.ArgumentParser(description="Check that no clk-domain register drives more than 24 loads.")
    parser.add_argument("netlist", help="netlist (.v) or database (.odb)")
    parser.add_argument("--top", default="fde")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"missing input {netlist}")
    print(f"check_fanout: reading {netlist}")
    # Keep the tech and design objects alive, since the block is freed with them
    tech, design, block = load_design(netlist, args.top)

    # Find the registers of the compute clock
    registers = []
    roots = {}
    for inst in block.getInsts():
        if not REGISTER.match(inst.getMaster().getName()):
            continue
        clock = inst.findITerm("CLK")
        root = clock_root(clock.getNet()) if clock is not None and clock.getNet() is not None else None
        roots[root] = roots.get(root, 0) + 1
        if root == CLOCK:
            registers.append(inst)
    print(f"check_fanout: registers by clock {dict(sorted(roots.items(), key=str))}")
    if not registers:
        fail(f"no register on clock {CLOCK}")
    if None in roots:
        fail(f"{roots[None]} registers have a clock that does not trace to a port")

    # Count each register's loads
    fanout = []
    for inst in registers:
        loads = 0
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                loads += count_loads(iterm.getNet(), set())
        fanout.append((loads, inst.getName()))
    fanout.sort(reverse=True)
    over = [entry for entry in fanout if entry[0] > LIMIT]
    print(f"check_fanout: {len(registers)} {CLOCK} registers, largest fanout {fanout[0][0]} "
          f"({fanout[0][1]}), limit {LIMIT}, scan-in pins not counted")
    for loads, name in over[:20]:
        print(f"check_fanout:   {loads:4d} loads  {name}")
    if over:
        fail(f"{len(over)} {CLOCK} registers drive more than {LIMIT} loads")
    print("check_fanout: PASS")


if __name__ == "__main__":
    main()

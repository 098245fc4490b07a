#!/usr/bin/env python3
# Scan flush simulation

import argparse
import glob
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNER_LIBS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
FLAVORS = ["RVT", "LVT", "SLVT"]
PERIOD_NS = 10
MARGIN_CYCLES = 200

BENCH = """\
`timescale 1ns/1ps
module scan_flush_tb;
  localparam integer CYCLES = {cycles};
  integer length [0:7];
  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  reg [7:0] history [0:CYCLES];
  reg [7:0] expected;
  integer errors [0:7];
  integer compared [0:7];
  integer cycle;
  integer chain;
  integer seed = 7;
  wire [7:0] scan_out;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire irq;

  fde dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .in_i(12'd0), .in_q(12'd0), .in_valid(1'b0), .in_train(1'b0),
    .out_i(out_i), .out_q(out_q), .out_valid(out_valid),
    .apb_sel(1'b0), .apb_enable(1'b0), .apb_write(1'b0), .apb_addr(12'd0), .apb_wdata(32'd0),
    .apb_rdata(apb_rdata), .apb_ready(apb_ready), .apb_slverr(apb_slverr), .irq(irq),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // both clocks shift together at 100 MHz
  always #{half} clk = ~clk;
  always #{half} pclk = ~pclk;

  initial begin
{lengths}
    for (chain = 0; chain < 8; chain = chain + 1) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end
    history[0] = $random(seed);
    scan_in = history[0];
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < 8; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          expected[chain] = history[cycle - length[chain] + 1][chain] ^ (length[chain] % 2);
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected[chain]) begin
            if (errors[chain] == 0)
              $display("scan flush: chain %0d first mismatch at cycle %0d, got %b, expected %b", chain, cycle, scan_out[chain], expected[chain]);
            errors[chain] = errors[chain] + 1;
          end
        end
      end
      history[cycle + 1] = $random(seed);
      scan_in = history[cycle + 1];
      if (cycle % 500 == 0)
        $display("scan flush: cycle %0d of %0d", cycle, CYCLES);
    end
    for (chain = 0; chain < 8; chain = chain + 1)
      $display("scan flush: chain %0d, %0d flops, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain], errors[chain]);
    $display("SCAN FLUSH DONE");
    $finish;
  end
endmodule
"""

# Clock gates have no function in the Liberty, so they get a latch model here.
GATE_MODEL = """\
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"scan flush: FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout):
    print(f"scan flush: running {command[0]}, log in {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s")
    if result.returncode != 0:
        print(pathlib.Path(log_path).read_text()[-3000:])
        fail(f"{command[0]} exited with {result.returncode}")
    return pathlib.Path(log_path).read_text()


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "flops": []}
        elif current is not None and " " not in line:
            chains[current]["flops"].append(line)
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if sorted(chains) != list(range(8)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to 7")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops under a length of {chain['length']}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="gate-level netlist (.v) or placed database (.odb)")
    parser.add_argument("--chains", help="chain file written by flow/scan_stitch.tcl (default: scan_chains.txt beside the netlist)")
    parser.add_argument("--models", nargs="*", help="macro models (default: sim/*.sv)")
    parser.add_argument("--out", default=str(ROOT / "build" / "dft" / "scan_flush"), help="work folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool")
    args = parser.parse_args()

    # Check the inputs and tools
    netlist = pathlib.Path(args.netlist)
    chain_path = pathlib.Path(args.chains) if args.chains else netlist.parent / "scan_chains.txt"
    models = args.models if args.models is not None else sorted(glob.glob(str(ROOT / "sim" / "*.sv")))
    for path in [netlist, chain_path, *map(pathlib.Path, models)]:
        if not path.is_file():
            fail(f"missing input {path}")
    if not models:
        fail("no macro models found")
    tools = ["iverilog", "vvp", "yosys"] + (["openroad"] if netlist.suffix == ".odb" else [])
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"tool {tool} is not installed")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(chain_path)
    print(f"scan flush: {len(chains)} chains, lengths {[chains[i]['length'] for i in range(8)]}")

    # Write the netlist out of a database
    if netlist.suffix == ".odb":
        script = out / "write_netlist.tcl"
        script.write_text(f"read_db {netlist}\nwrite_verilog {out / 'netlist.v'}\n")
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], out / "write_netlist.log", args.timeout)
        netlist = out / "netlist.v"

    # Build cell models from the Liberty
    lib_dir = pathlib.Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    libs = []
    for group in CORNER_LIBS:
        for flavor in FLAVORS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*"))
            if not found:
                fail(f"no TT Liberty for {group} {flavor} in {lib_dir}")
            libs.append(str(found[0]))
    cells = out / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libs)}; write_verilog -noattr {cells}"],
        out / "cells.log", args.timeout)
    used = set(re.findall(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL))\s", netlist.read_text(), re.M))
    extra = []
    for name in sorted(used):
        if name.startswith("ICG"):
            extra.append(GATE_MODEL.format(name=name))
        elif re.match(r"(TAPCELL|FILLER|DECAP)", name):
            extra.append(f"module {name} ();\nendmodule\n")
    (out / "extra_cells.v").write_text("".join(extra))

    # Write and build the bench
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN_CYCLES
    lengths = "\n".join(f"    length[{i}] = {chains[i]['length']};" for i in range(8))
    (out / "scan_flush_tb.v").write_text(BENCH.format(cycles=cycles, half=PERIOD_NS // 2, lengths=lengths))
    simulator = out / "scan_flush.vvp"
    run(["iverilog", "-g2012", "-o", str(simulator), "-s", "scan_flush_tb", str(out / "scan_flush_tb.v"),
         str(netlist), str(cells), str(out / "extra_cells.v"), *models], out / "iverilog.log", args.timeout)

    # Shift and compare
    print(f"scan flush: shifting {cycles} cycles at {1000 // PERIOD_NS} MHz with scan_en and test_mode high")
    log = run(["vvp", "-n", str(simulator)], out / "vvp.log", args.timeout)
    print("\n".join(line for line in log.splitlines() if line.startswith("scan flush:")))
    if "SCAN FLUSH DONE" not in log:
        fail("the simulation ended early")
    results = re.findall(r"chain (\d+), (\d+) flops, (\d+) bits compared, (\d+) mismatches", log)
    if len(results) != 8:
        fail("the simulation did not report all eight chains")
    bad = [int(chain) for chain, _, compared, mismatches in results if int(mismatches) or not int(compared)]
    if bad:
        fail(f"chains {bad} do not shift their pattern through")
    print("scan flush: PASS, every chain shifts its pattern through, inverted where its length is odd")


if __name__ == "__main__":
    main()

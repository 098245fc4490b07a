#!/bin/bash
# Four-state reset simulation
#
# Usage: scripts/four_state_sim.sh rtl [FILE...]
#        scripts/four_state_sim.sh NETLIST.v
#
# With "rtl" the files come from design.json unless they are given. A netlist is simulated with the
# ASAP7 cell models. The run directory is build/four_state/NAME, or FOUR_STATE_DIR if it is set.

set -u

fail() {
  echo "four_state_sim: FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "cannot enter $root"

[ $# -ge 1 ] || fail "no design given (rtl or a netlist)"
mode=$1
shift

# Check the tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Collect the macro models
macro_models=(sim/fakeregfile_64x64.sv sim/fakeregfile_32x46.sv sim/fakeregfile_128x64.sv sim/fakeram7_256x32.sv)
for file in "${macro_models[@]}"; do
  [ -f "$file" ] || fail "missing macro model $file"
done

# Collect the design files
design_files=()
if [ "$mode" = rtl ]; then
  name=rtl
  if [ $# -gt 0 ]; then
    design_files=("$@")
  else
    [ -f design.json ] || fail "design.json not found"
    mapfile -t design_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
      || fail "cannot read the file list of design.json"
    [ ${#design_files[@]} -gt 0 ] || fail "design.json lists no files"
  fi
else
  [ -f "$mode" ] || fail "netlist $mode not found"
  name=$(basename "$mode" .v)
  design_files=("$mode")
fi
for file in "${design_files[@]}"; do
  [ -f "$file" ] || fail "missing design file $file"
done

run_dir=${FOUR_STATE_DIR:-build/four_state}/$name
mkdir -p "$run_dir" || fail "cannot create $run_dir"
echo "four_state_sim: $mode, ${#design_files[@]} design files, run directory $run_dir"

# Collect the cell models for a netlist
# The kit ships RVT models only, so LVT and SLVT copies are made by renaming the cells. The kit's
# dff.v is left out because it redefines the DFFHQN cells without their X behaviour.
cell_models=()
if [ "$mode" != rtl ]; then
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
  cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mapfile -t cell_models < <(ls "$cell_dir"/asap7sc7p5t_*.v 2> /dev/null)
  [ ${#cell_models[@]} -gt 0 ] || fail "no cell models in $cell_dir"
  [ -f "$cell_dir/empty.v" ] || fail "missing $cell_dir/empty.v"
  rvt_models=("${cell_models[@]}")
  cell_models+=("$cell_dir/empty.v")
  for vt in L SL; do
    if grep -q "_ASAP7_75t_${vt}\b" "$mode"; then
      for file in "${rvt_models[@]}"; do
        copy=$run_dir/$(basename "$file" .v)_$vt.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy" || fail "cannot write $copy"
        cell_models+=("$copy")
      done
      echo "four_state_sim: made ${vt}VT copies of the cell models"
    fi
  done
fi

# Write the testbench
cat > "$run_dir/four_state_tb.sv" << 'EOF'
// Four-state reset testbench
`timescale 1ps/1ps

module four_state_tb;

  logic        clk = 0;
  logic        pclk = 0;
  logic        rst_n = 0;
  logic        presetn = 0;
  logic [11:0] in_i = 0;
  logic [11:0] in_q = 0;
  logic        in_valid = 0;
  logic        in_train = 0;
  wire  [15:0] out_i;
  wire  [15:0] out_q;
  wire         out_valid;
  logic        apb_sel = 0;
  logic        apb_enable = 0;
  logic        apb_write = 0;
  logic [11:0] apb_addr = 0;
  logic [31:0] apb_wdata = 0;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         irq;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  fde dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .in_i       (in_i),
    .in_q       (in_q),
    .in_valid   (in_valid),
    .in_train   (in_train),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_valid  (out_valid),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Drive the clocks
  // 941 ps compute clock and 10 ns APB clock with an offset phase
  always begin
    #470 clk = 1;
    #471 clk = 0;
  end

  initial begin
    #1234;
    forever #5000 pclk = ~pclk;
  end

  // Check the control outputs
  logic released = 0;
  int   unknowns = 0;
  int   valid_outputs = 0;

  task automatic check_outputs(input string edge_name);
    if ((^{out_valid, apb_ready, apb_slverr, irq, scan_out}) === 1'bx) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("ERROR %0t ps (%s): out_valid %b apb_ready %b apb_slverr %b irq %b scan_out %b",
                 $time, edge_name, out_valid, apb_ready, apb_slverr, irq, scan_out);
      end
    end
  endtask

  always @(negedge clk) begin
    if (released) check_outputs("clk");
    if (released && out_valid === 1'b1) valid_outputs++;
  end

  always @(negedge pclk) begin
    if (released) check_outputs("pclk");
  end

  // Read one APB register
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waits = 0;
    @(posedge pclk);
    #100;
    apb_sel   = 1;
    apb_addr  = address;
    apb_write = 0;
    @(posedge pclk);
    #100;
    apb_enable = 1;
    @(negedge pclk);
    while (apb_ready !== 1'b1 && waits < 200) begin
      @(negedge pclk);
      waits++;
    end
    data  = apb_rdata;
    error = apb_slverr;
    if (apb_ready !== 1'b1) error = 1'bx;
    @(posedge pclk);
    #100;
    apb_sel    = 0;
    apb_enable = 0;
  endtask

  // Run
  logic [31:0] data;
  logic        error;
  bit          running = 0;

  initial begin
    $display("resets asserted");
    repeat (48) @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
    released = 1;
    $display("resets released at %0t ps, checking control outputs", $time);

    // Wait for the initialization pass
    for (int poll = 0; poll < 40 && !running; poll++) begin
      apb_read(12'h01C, data, error);
      running = (error === 1'b0) && (data[0] === 1'b1);
    end
    $display("STATUS %h at %0t ps", data, $time);

    // Stream samples for a few hundred cycles
    fork
      begin
        for (int slot = 0; slot < 200; slot++) begin
          @(negedge clk);
          in_valid = 1;
          in_i     = $urandom;
          in_q     = $urandom;
          @(negedge clk);
          in_valid = 0;
        end
      end
      begin
        apb_read(12'h000, data, error);
        $display("ID %h", data);
      end
    join
    repeat (200) @(negedge clk);

    $display("%0d valid outputs, %0d unknown control outputs", valid_outputs, unknowns);
    if (!running) $display("ERROR RUNNING never rose");
    if (unknowns == 0 && running) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
EOF

# Compile
echo "four_state_sim: compiling"
iverilog -g2012 -s four_state_tb -o "$run_dir/four_state.vvp" \
  "$run_dir/four_state_tb.sv" "${macro_models[@]}" "${design_files[@]}" "${cell_models[@]}" \
  > "$run_dir/compile.log" 2>&1
status=$?
grep -E ": error:|error\(s\)" "$run_dir/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog exited with $status (see $run_dir/compile.log)"

# Simulate
echo "four_state_sim: simulating"
timeout "${FOUR_STATE_TIMEOUT:-1800}" vvp -n "$run_dir/four_state.vvp" > "$run_dir/sim.log" 2>&1
status=$?
grep -E "^ERROR" "$run_dir/sim.log" | head -10
grep -E "^(STATUS|ID|resets|[0-9]+ valid)" "$run_dir/sim.log"
[ $status -eq 0 ] || fail "vvp exited with $status (see $run_dir/sim.log)"

# Judge the run
# A failed assertion of the design ($error prints "ERROR: ") also fails the run, because the
# outputs of a design that is off its own schedule prove little.
last=$(grep -E "^FOUR-STATE (PASS|FAIL)$" "$run_dir/sim.log" | tail -1)
[ "$last" = "FOUR-STATE PASS" ] || fail "a control output is unknown after reset, or the design never ran (see $run_dir/sim.log)"
assertions=$(grep -c "^ERROR: " "$run_dir/sim.log")
[ "$assertions" -eq 0 ] || fail "$assertions assertion failures of the design (see $run_dir/sim.log)"
echo "four_state_sim: PASS"

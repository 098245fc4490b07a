// Four-state check failing case
//
// A stand-in for the top whose scan outputs come from a register that is never reset and only
// reloads itself, so they stay unknown after reset. The other control outputs are constant.
// scripts/four_state_sim.sh must fail on it.

module fde (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_valid,
  input  logic        in_train,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [7:0] held;

  always_ff @(posedge clk) begin
    held <= held;
  end

  assign scan_out = held;
  assign out_i = '0;
  assign out_q = '0;
  assign out_valid = 1'b0;
  assign apb_rdata = '0;
  assign apb_ready = 1'b1;
  assign apb_slverr = 1'b0;
  assign irq = 1'b0;

endmodule

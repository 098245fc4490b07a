// Host job routing

module fde_host (
  input  logic        clk,
  input  logic        rst,
  input  logic        host_request,
  input  logic [2:0]  host_op,
  input  logic        host_cancel,
  input  logic        busy,
  output logic        tap_request,
  output logic        gradient_request,
  output logic        train_request,
  input  logic        tap_done,
  input  logic [31:0] tap_read_data,
  input  logic        adapt_done,
  input  logic [31:0] adapt_read_data,
  output logic        host_done,
  output logic [31:0] host_read_data,
  output logic        host_error
);

  localparam logic [2:0] OP_TAP_READ = 3'd0;
  localparam logic [2:0] OP_COMMIT = 3'd2;
  localparam logic [2:0] OP_TRAIN_READ = 3'd6;
  localparam logic [2:0] OP_TRAIN_WRITE = 3'd7;

  logic       refused;
  logic       refused_done;
  logic       waiting;
  logic [6:0] waited;

  // Refuse tap loads, commits and gradient reads while adaptation is busy
  assign refused = busy & (host_op != OP_TAP_READ) & (host_op != OP_TRAIN_READ) & (host_op != OP_TRAIN_WRITE);

  assign tap_request = host_request & !refused & (host_op <= OP_COMMIT);
  assign train_request = host_request & !refused & (host_op >= OP_TRAIN_READ);
  assign gradient_request = host_request & !refused & (host_op > OP_COMMIT) & (host_op < OP_TRAIN_READ);

  always_ff @(posedge clk) begin
    if (rst) begin
      refused_done <= 1'b0;
      waiting <= 1'b0;
      waited <= '0;
    end else begin
      refused_done <= host_request & refused;
      if (host_request) begin
        waiting <= 1'b1;
        waited <= '0;
      end else if (host_done || host_cancel) begin
        waiting <= 1'b0;
      end else if (waiting) begin
        waited <= waited + 1'b1;
      end
    end
  end

  // Answer with whichever unit finished
  assign host_done = refused_done | tap_done | adapt_done;
  assign host_error = refused_done;
  assign host_read_data = tap_read_data | adapt_read_data;

  // Check the service bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(waiting && waited >= 7'd64))
        else $error("host job runs past 64 cycles");
    end
  end

endmodule

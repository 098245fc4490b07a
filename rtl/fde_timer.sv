// Block timer

module fde_timer #(
  parameter int OFFSET = 64,
  parameter int COPIES = 1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       lock_start,
  output logic [5:0] phase [COPIES],
  output logic       active,
  output logic       block_next
);

  // The lock strobe is seen in cycle 2 after the locking sample was on the pins
  localparam int LOCK_CYCLE = 2;
  localparam int WIDTH = ($clog2(OFFSET + 1) + 1 > 7) ? $clog2(OFFSET + 1) + 1 : 7;
  localparam logic [WIDTH-1:0] START = WIDTH'(LOCK_CYCLE + 1 - OFFSET);

  logic             armed;
  logic [WIDTH-1:0] count;

  // Count cycles from OFFSET, then only the phase within the block
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      count <= '0;
    end else if (lock_start) begin
      armed <= 1'b1;
      count <= START;
    end else if (armed) begin
      if (count[WIDTH-1]) begin
        count <= count + 1'b1;
      end else begin
        count[5:0] <= count[5:0] + 1'b1;
      end
    end
  end

  assign active = armed & !count[WIDTH-1];
  assign block_next = armed & (count[WIDTH-1] ? &count : &count[5:0]);

  // Run more copies of the phase, each counting on its own, to spread the decode loads
  assign phase[0] = count[5:0];

  for (genvar copy = 1; copy < COPIES; copy++) begin : copies
    logic [5:0] extra;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        extra <= '0;
      end else if (lock_start) begin
        extra <= START[5:0];
      end else if (armed) begin
        extra <= extra + 1'b1;
      end
    end

    assign phase[copy] = extra;
  end

endmodule

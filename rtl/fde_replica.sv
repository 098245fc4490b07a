// Replicated register

module fde_replica #(
  parameter int WIDTH = 1,
  parameter int COPIES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q [COPIES]
);

  // Keep every copy, so that synthesis does not merge them back into one register
  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    (* keep *)
    always_ff @(posedge clk) begin
      q[copy] <= d;
    end
  end

endmodule

// Initialization sequencer

module fde_init #(
  parameter int COPIES = 3
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       cfg_strobe,
  output logic       cfg_wanted,
  output logic       running,
  output logic       init_write [COPIES],
  output logic [6:0] init_address [COPIES]
);

  logic       clearing;
  logic [6:0] address;
  logic [7:0] next_init;
  logic [7:0] init_copies [COPIES];

  // Ask for the configuration once the reset has ended, then walk 128 addresses
  // Asking during the reset would let the APB side send values that a later write replaces.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_wanted <= 1'b0;
      clearing <= 1'b0;
      running <= 1'b0;
      address <= '0;
    end else if (cfg_wanted) begin
      if (cfg_strobe) begin
        cfg_wanted <= 1'b0;
        clearing <= 1'b1;
      end
    end else if (clearing) begin
      address <= address + 1'b1;
      if (&address) begin
        clearing <= 1'b0;
        running <= 1'b1;
      end
    end else if (!running) begin
      cfg_wanted <= 1'b1;
    end
  end

  // Give every memory owner its own copy of the write strobe and address
  assign next_init = {clearing & !rst, address};

  fde_replica #(.WIDTH(8), .COPIES(COPIES)) init_replica (
    .clk (clk),
    .d   (next_init),
    .q   (init_copies)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : outputs
    assign init_write[copy] = init_copies[copy][7];
    assign init_address[copy] = init_copies[copy][6:0];
  end

endmodule

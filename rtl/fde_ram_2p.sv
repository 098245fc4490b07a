// Two-port RAM wrapper

module fde_ram_2p #(
  parameter int WORDS = 64,
  parameter int BITS  = 64
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(WORDS)-1:0] read_address,
  output logic [BITS-1:0]          read_data,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] write_address,
  input  logic [BITS-1:0]          write_data,
  input  logic [BITS-1:0]          write_mask
);

  // Select the macro by size
  if (WORDS == 64 && BITS == 64) begin : gen_64x64
    fakeregfile_64x64 ram (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else if (WORDS == 32 && BITS == 46) begin : gen_32x46
    fakeregfile_32x46 ram (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else if (WORDS == 128 && BITS == 64) begin : gen_128x64
    fakeregfile_128x64 ram (
      .rclk      (clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data),
      .wclk      (clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask)
    );
  end else begin : gen_no_macro
    // Refer to a module that does not exist, so that a size without a macro stops elaboration.
    fde_ram_2p_size_has_no_macro ram ();
  end

endmodule

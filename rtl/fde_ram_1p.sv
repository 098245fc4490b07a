// Single-port RAM wrapper

module fde_ram_1p #(
  parameter int WORDS = 256,
  parameter int BITS  = 32
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write_enable,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  // Select the macro by size
  if (WORDS == 256 && BITS == 32) begin : gen_256x32
    fakeram7_256x32 ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write_enable),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : gen_no_macro
    // Refer to a module that does not exist, so that a size without a macro stops elaboration.
    fde_ram_1p_size_has_no_macro ram ();
  end

endmodule

// Output stage

module fde_output #(
  parameter int INVERSE_OUT = 168,
  parameter int MASK_DEPTH = 2
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       host_cancel,
  input  logic                       lock_start,
  input  logic [3:0]                 cfg_shift,
  input  logic                       inverse_out_start,
  input  logic [15:0]                inverse_re,
  input  logic [15:0]                inverse_im,
  input  logic [MASK_DEPTH-1:0][31:0] tag_mask,
  output logic [15:0]                equalized_re,
  output logic [15:0]                equalized_im,
  output logic [15:0]                out_i,
  output logic [15:0]                out_q,
  output logic                       out_valid,
  output logic                       saturation_toggle
);

  // The first sample of a block is written at phase 0 and leaves at phase 1
  localparam int OFFSET = INVERSE_OUT + 1;
  localparam int TAG_LEVEL = (OFFSET - 65) / 64;

  logic        reset_copy [1];
  logic        reset_state;

  logic [5:0]  phase;
  logic [5:0]  read_phase;
  logic [5:0]  phase_copy [2];
  logic        timer_active;
  logic        timer_next;

  logic [3:0]  shift_next;
  logic [3:0]  shift_copy [10];
  logic [15:0] shifted_re;
  logic [15:0] shifted_im;
  logic [14:0] magnitude_re;
  logic [14:0] magnitude_im;
  logic [3:0]  top_re;
  logic [3:0]  top_im;
  logic        overflow_re;
  logic        overflow_im;
  logic [1:0]  high_re;
  logic [1:0]  high_im;

  logic [15:0] write_next;
  logic [15:0] write_copy [4];
  logic [15:0] read_next;
  logic [15:0] read_copy [4];
  logic [15:0][31:0] buffer;
  logic [16:0][31:0] selected;
  logic [15:0] buffered_i;
  logic [15:0] buffered_q;

  logic [31:0] mask_bits;
  logic [31:0] mask_later;
  logic        mask_load [4];
  logic        mask_shift [4];
  logic        emit_next;
  logic        emit_copy [5];

  fde_replica #(.WIDTH(1), .COPIES(1)) reset_replica (
    .clk (clk),
    .d   (rst),
    .q   (reset_copy)
  );

  assign reset_state = reset_copy[0];

  fde_timer #(.OFFSET(OFFSET), .COPIES(2)) timer (
    .clk        (clk),
    .rst        (rst),
    .lock_start (lock_start),
    .phase      (phase_copy),
    .active     (timer_active),
    .block_next (timer_next)
  );

  assign phase = phase_copy[0];
  assign read_phase = phase_copy[1];

  // Apply SHIFT just before the first sample of each block
  // Block 0's first sample passes the shifter in the timer_next cycle, before the timer is active.
  assign shift_next = ((!timer_active && !timer_next) || phase == 6'd62) ? cfg_shift : shift_copy[0];

  fde_replica #(.WIDTH(4), .COPIES(10)) shift_replica (
    .clk (clk),
    .d   (shift_next),
    .q   (shift_copy)
  );

  // Shift by 8, 4, 2 and 1 in turn, each nibble with its own chain and shift copy
  for (genvar nibble = 0; nibble < 4; nibble++) begin : shifter_nibbles
    logic [4:0][15:0] level_re;
    logic [4:0][15:0] level_im;

    assign level_re[0] = inverse_re;
    assign level_im[0] = inverse_im;

    for (genvar level = 0; level < 4; level++) begin : levels
      assign level_re[level+1] = shift_copy[nibble][3-level] ? level_re[level] << (8 >> level) : level_re[level];
      assign level_im[level+1] = shift_copy[4+nibble][3-level] ? level_im[level] << (8 >> level) : level_im[level];
    end

    assign shifted_re[4*nibble +: 4] = level_re[4][4*nibble +: 4];
    assign shifted_im[4*nibble +: 4] = level_im[4][4*nibble +: 4];
  end

  // Saturate when the shift moves the top magnitude bit into the sign; the shift amount feeds one small compare
  assign magnitude_re = inverse_re[14:0] ^ {15{inverse_re[15]}};
  assign magnitude_im = inverse_im[14:0] ^ {15{inverse_im[15]}};

  always_comb begin
    top_re = 4'd0;
    top_im = 4'd0;
    for (int bit_index = 1; bit_index < 15; bit_index++) begin
      if (magnitude_re[bit_index]) begin
        top_re = 4'(bit_index);
      end
      if (magnitude_im[bit_index]) begin
        top_im = 4'(bit_index);
      end
    end
  end

  assign overflow_re = (|magnitude_re) & ({1'b0, top_re} + {1'b0, shift_copy[8]} >= 5'd15);
  assign overflow_im = (|magnitude_im) & ({1'b0, top_im} + {1'b0, shift_copy[9]} >= 5'd15);

  always_ff @(posedge clk) begin
    if (overflow_re) begin
      equalized_re <= inverse_re[15] ? 16'h8000 : 16'h7FFF;
    end else begin
      equalized_re <= shifted_re;
    end
    if (overflow_im) begin
      equalized_im <= inverse_im[15] ? 16'h8000 : 16'h7FFF;
    end else begin
      equalized_im <= shifted_im;
    end
  end

  // Copy the top two bits for the rate buffer, because the error unit also loads equalized_re and equalized_im
  (* keep *)
  always_ff @(posedge clk) begin
    high_re <= overflow_re ? {inverse_re[15], ~inverse_re[15]} : shifted_re[15:14];
    high_im <= overflow_im ? {inverse_im[15], ~inverse_im[15]} : shifted_im[15:14];
  end

  // Write the 32 samples into the rate buffer, one a cycle
  always_comb begin
    write_next = '0;
    if (timer_next) begin
      write_next[0] = 1'b1;
    end else if (timer_active && phase < 6'd31) begin
      write_next[phase[3:0] + 4'd1] = 1'b1;
    end
  end

  fde_replica #(.WIDTH(16), .COPIES(4)) write_replica (
    .clk (clk),
    .d   (write_next),
    .q   (write_copy)
  );

  for (genvar entry = 0; entry < 16; entry++) begin : entries
    always_ff @(posedge clk) begin
      if (write_copy[0][entry]) begin
        buffer[entry][7:0] <= equalized_re[7:0];
      end
      if (write_copy[1][entry]) begin
        buffer[entry][15:8] <= {high_re, equalized_re[13:8]};
      end
      if (write_copy[2][entry]) begin
        buffer[entry][23:16] <= equalized_im[7:0];
      end
      if (write_copy[3][entry]) begin
        buffer[entry][31:24] <= {high_im, equalized_im[13:8]};
      end
    end
  end

  // Read one sample every second cycle
  always_comb begin
    read_next = '0;
    read_next[read_phase[4:1]] = 1'b1;
  end

  fde_replica #(.WIDTH(16), .COPIES(4)) read_replica (
    .clk (clk),
    .d   (read_next),
    .q   (read_copy)
  );

  // Select the entry by AND-OR, one byte group per select copy
  assign selected[0] = '0;

  for (genvar entry = 0; entry < 16; entry++) begin : read_entries
    assign selected[entry+1] = selected[entry]
                             | (buffer[entry] & {{8{read_copy[3][entry]}}, {8{read_copy[2][entry]}},
                                                 {8{read_copy[1][entry]}}, {8{read_copy[0][entry]}}});
  end

  assign buffered_i = selected[16][15:0];
  assign buffered_q = selected[16][31:16];

  // Flag each output with the valid bit of its input slot
  fde_replica #(.WIDTH(1), .COPIES(4)) mask_load_replica (
    .clk (clk),
    .d   (timer_next),
    .q   (mask_load)
  );

  fde_replica #(.WIDTH(1), .COPIES(4)) mask_shift_replica (
    .clk (clk),
    .d   (timer_active & !phase[0]),
    .q   (mask_shift)
  );

  assign mask_later = {1'b0, mask_bits[31:1]};

  for (genvar part = 0; part < 4; part++) begin : mask_parts
    always_ff @(posedge clk) begin
      if (mask_load[part]) begin
        mask_bits[8*part +: 8] <= tag_mask[TAG_LEVEL][8*part +: 8];
      end else if (mask_shift[part]) begin
        mask_bits[8*part +: 8] <= mask_later[8*part +: 8];
      end
    end
  end

  // Decide one cycle ahead whether the next odd phase emits, and copy the decision per output byte
  assign emit_next = timer_active & !read_phase[0] & !reset_state
                   & ((read_phase == 6'd0) ? tag_mask[TAG_LEVEL][0] : mask_bits[0]);

  fde_replica #(.WIDTH(1), .COPIES(5)) emit_replica (
    .clk (clk),
    .d   (emit_next),
    .q   (emit_copy)
  );

  always_ff @(posedge clk) begin
    if (reset_state) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit_copy[4];
    end
  end

  always_ff @(posedge clk) begin
    if (emit_copy[0]) begin
      out_i[7:0] <= buffered_i[7:0];
    end
    if (emit_copy[1]) begin
      out_i[15:8] <= buffered_i[15:8];
    end
    if (emit_copy[2]) begin
      out_q[7:0] <= buffered_q[7:0];
    end
    if (emit_copy[3]) begin
      out_q[15:8] <= buffered_q[15:8];
    end
  end

  // Flag saturated parts of the samples sent in each block
  // A part at 0x7FFF or 0x8000 counts, which also catches one that lands there without clipping.
  logic out_i_clipped;
  logic out_q_clipped;
  logic saturation_event;
  logic saturation_flag;

  assign out_i_clipped = (out_i == 16'h7FFF) | (out_i == 16'h8000);
  assign out_q_clipped = (out_q == 16'h7FFF) | (out_q == 16'h8000);
  assign saturation_event = out_valid & (out_i_clipped | out_q_clipped);

  // Toggle once at the end of a block that had any
  // The compute reset leaves both, so a block cut short reports at the first block after it.
  always_ff @(posedge clk) begin
    if (host_cancel) begin
      saturation_flag   <= 1'b0;
      saturation_toggle <= 1'b0;
    end else begin
      saturation_flag   <= mask_load[0] ? saturation_event : (saturation_flag | saturation_event);
      saturation_toggle <= saturation_toggle ^ (mask_load[0] & saturation_flag);
    end
  end

  // Check the schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (inverse_out_start == timer_next)
        else $error("inverse transform output is off the output-stage schedule");
    end
  end

endmodule

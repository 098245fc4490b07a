// Inverse transform

module fde_ifft (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_start,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_start,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // Cycles from in_start to out_start
  localparam int LATENCY = 77;

  localparam int STAGES = 5;

  // Select copies drive SLICE_BITS data bits each
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 16 / SLICES;
  localparam int SELECTS = 4 * SLICES;


  // Twiddle after each stage
  localparam int TWIDDLE_NONE = 0;
  localparam int TWIDDLE_W8 = 1;
  localparam int TWIDDLE_W64 = 2;

  function automatic int twiddle_kind(input int stage);
    case (stage)
      0, 3: return TWIDDLE_W8;
      2: return TWIDDLE_W64;
      default: return TWIDDLE_NONE;
    endcase
  endfunction

  function automatic int twiddle_latency(input int stage);
    case (twiddle_kind(stage))
      TWIDDLE_W8: return 2;
      TWIDDLE_W64: return 3;
      default: return 0;
    endcase
  endfunction

  // W8 exponent after spans 1 and 8
  function automatic logic [1:0] w8_exponent(input int span_bit, input logic [5:0] position);
    return position[span_bit] ? {position[span_bit+1], position[span_bit+2]} : 2'd0;
  endfunction

  // W64 exponent, (p mod 8) times bitrev3(p / 8)
  function automatic logic [5:0] w64_exponent(input logic [5:0] position);
    logic [2:0] column;
    logic [2:0] row;
    column = position[2:0];
    row = {position[3], position[4], position[5]};
    return 6'(column) * 6'(row);
  endfunction

  // Conjugate of W64^e, (cos, sin) of 2*pi*e/64 in Q2.12
  function automatic logic [27:0] w64_twiddle(input logic [5:0] exponent);
    logic [13:0] cosine;
    logic [13:0] sine;
    case (exponent[3:0])
      4'd0: {cosine, sine} = {14'sd4096, 14'sd0};
      4'd1: {cosine, sine} = {14'sd4076, 14'sd401};
      4'd2: {cosine, sine} = {14'sd4017, 14'sd799};
      4'd3: {cosine, sine} = {14'sd3920, 14'sd1189};
      4'd4: {cosine, sine} = {14'sd3784, 14'sd1567};
      4'd5: {cosine, sine} = {14'sd3612, 14'sd1931};
      4'd6: {cosine, sine} = {14'sd3406, 14'sd2276};
      4'd7: {cosine, sine} = {14'sd3166, 14'sd2598};
      4'd8: {cosine, sine} = {14'sd2896, 14'sd2896};
      4'd9: {cosine, sine} = {14'sd2598, 14'sd3166};
      4'd10: {cosine, sine} = {14'sd2276, 14'sd3406};
      4'd11: {cosine, sine} = {14'sd1931, 14'sd3612};
      4'd12: {cosine, sine} = {14'sd1567, 14'sd3784};
      4'd13: {cosine, sine} = {14'sd1189, 14'sd3920};
      4'd14: {cosine, sine} = {14'sd799, 14'sd4017};
      default: {cosine, sine} = {14'sd401, 14'sd4076};
    endcase

    // Rotate the first quadrant into place
    case (exponent[5:4])
      2'd0: return {cosine, sine};
      2'd1: return {-sine, cosine};
      2'd2: return {-cosine, -sine};
      default: return {sine, -cosine};
    endcase
  endfunction

  // Halve a sum or difference and round half to even
  function automatic logic [15:0] halve_sum(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] total;
    total = {first[15], first} + {second[15], second} + 17'd1;
    return {total[16:2], total[1] & total[0]};
  endfunction

  function automatic logic [15:0] halve_difference(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] total;
    total = {first[15], first} - {second[15], second} + 17'd1;
    return {total[16:2], total[1] & total[0]};
  endfunction

  // Reduce eleven rows to a sum and a carry with 3:2 counters
  function automatic logic [1:0][23:0] carry_save(input logic [10:0][23:0] rows);
    logic [10:0][23:0] current;
    logic [10:0][23:0] next;
    logic [23:0]       x;
    logic [23:0]       y;
    logic [23:0]       z;
    int                count;
    int                groups;
    current = rows;
    count = 11;
    while (count > 2) begin
      groups = count / 3;
      next = '0;
      for (int group = 0; group < 3; group++) begin
        if (group < groups) begin
          x = current[3*group];
          y = current[3*group+1];
          z = current[3*group+2];
          next[2*group] = x ^ y ^ z;
          next[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end
      for (int row = 0; row < 11; row++) begin
        if (row >= 3 * groups && row < count) begin
          next[row-groups] = current[row];
        end
      end
      current = next;
      count = 2 * groups + count % 3;
    end
    return {current[1], current[0]};
  endfunction

  // Rounding half, sign weights of the ten terms, and 181 for each complemented part
  function automatic logic [23:0] w8_constant(input logic negate_first, input logic negate_second);
    return 24'd128 - 24'd2 * 24'(181 << 15) + (negate_first ? 24'd181 : 24'd0) + (negate_second ? 24'd181 : 24'd0);
  endfunction

  // Terms of 181 * (+-first +-second) + 128, in carry-save form. A negated part enters as its
  // complement, and every term carries {~sign, magnitude} in place of its sign extension, so the
  // constant row holds the sign weights and 181 for each complemented part. The first operand
  // copy feeds the three high terms and the second the two low ones, and each quarter of the
  // constant row has its own pair of negate flags.
  function automatic logic [1:0][23:0] scale_w8_rows(input logic [1:0][15:0] first, input logic [1:0][15:0] second,
                                                     input logic [15:0] first_mask, input logic [15:0] second_mask,
                                                     input logic [3:0] negate_first, input logic [3:0] negate_second);
    logic [1:0][23:0]  first_row;
    logic [1:0][23:0]  second_row;
    logic [3:0][23:0]  constant;
    logic [10:0][23:0] rows;
    first_row[0] = {8'd0, ~(first[0][15] ^ first_mask[15]), first[0][14:0] ^ first_mask[14:0]};
    first_row[1] = {8'd0, ~(first[1][15] ^ first_mask[15]), first[1][14:0] ^ first_mask[14:0]};
    second_row[0] = {8'd0, ~(second[0][15] ^ second_mask[15]), second[0][14:0] ^ second_mask[14:0]};
    second_row[1] = {8'd0, ~(second[1][15] ^ second_mask[15]), second[1][14:0] ^ second_mask[14:0]};
    rows[0] = first_row[0] << 7;
    rows[1] = first_row[0] << 5;
    rows[2] = first_row[0] << 4;
    rows[3] = first_row[1] << 2;
    rows[4] = first_row[1];
    rows[5] = second_row[0] << 7;
    rows[6] = second_row[0] << 5;
    rows[7] = second_row[0] << 4;
    rows[8] = second_row[1] << 2;
    rows[9] = second_row[1];
    constant[0] = w8_constant(negate_first[0], negate_second[0]);
    constant[1] = w8_constant(negate_first[1], negate_second[1]);
    constant[2] = w8_constant(negate_first[2], negate_second[2]);
    constant[3] = w8_constant(negate_first[3], negate_second[3]);
    rows[10] = {constant[3][23:18], constant[2][17:12], constant[1][11:6], constant[0][5:0]};
    return carry_save(rows);
  endfunction

  // Add the carry-save pair and round half to even, with 2896 / 4096 taken as 181 / 256
  function automatic logic [15:0] scale_w8(input logic [1:0][23:0] carry_save_pair);
    logic [23:0] total;
    total = carry_save_pair[1] + carry_save_pair[0];
    return {total[23:9], total[8] & (|total[7:0])};
  endfunction

  logic [15:0] stage_re    [STAGES+1];
  logic [15:0] stage_im    [STAGES+1];
  logic        stage_start [STAGES+1];

  // Register the input
  logic [15:0] input_re;
  logic [15:0] input_im;

  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  // Each stage_start is high one cycle before position 0 of a block is in stage_re.
  assign stage_re[0] = input_re;
  assign stage_im[0] = input_im;
  assign stage_start[0] = in_start;

  for (genvar stage = 0; stage < STAGES; stage++) begin : sdf
    localparam int SPAN = 1 << stage;
    localparam int SPAN_BIT = stage;
    localparam int KIND = twiddle_kind(stage);
    localparam int TWIDDLE_LATENCY = twiddle_latency(stage);
    localparam bit ROTATE = (stage == 1) || (stage == 4);
    localparam logic [5:0] HANDOVER = 6'(SPAN + TWIDDLE_LATENCY - 1);

    logic [5:0]        position;
    logic [5:0]        next_position;
    logic              pending;
    logic              handover;
    logic              start_out;
    logic [SELECTS-1:0] phase_select;
    logic [SELECTS-1:0] rotate_select;
    logic [SPAN-1:0][15:0] line_re;
    logic [SPAN-1:0][15:0] line_im;
    logic [15:0]       store_re;
    logic [15:0]       store_im;
    logic [15:0]       pass_re;
    logic [15:0]       pass_im;
    logic [15:0]       butterfly_re;
    logic [15:0]       butterfly_im;

    assign next_position = stage_start[stage] ? 6'd0 : position + 6'd1;
    assign handover = pending && (position == HANDOVER);

    // Count positions and hand the start over to the next stage
    always_ff @(posedge clk) begin
      position <= next_position;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= 1'b0;
        start_out <= 1'b0;
      end else begin
        pending <= stage_start[stage] || (pending && !handover);
        start_out <= handover;
      end
    end

    assign stage_start[stage+1] = start_out;

    // Register one select copy per mux and slice. Each copy is a register of its own, because
    // synthesis folds equal bits of one register into a single flop.
    for (genvar copy = 0; copy < SELECTS; copy++) begin : select_copies
      logic phase_copy;
      logic rotate_copy;

      always_ff @(posedge clk) begin
        phase_copy <= next_position[SPAN_BIT];
      end

      if (ROTATE) begin : rotation
        always_ff @(posedge clk) begin
          rotate_copy <= next_position[SPAN_BIT] & next_position[SPAN_BIT+1];
        end
      end else begin : no_rotation
        assign rotate_copy = 1'b0;
      end

      assign phase_select[copy] = phase_copy;
      assign rotate_select[copy] = rotate_copy;
    end

    // Butterfly on the delayed element and the new one. The rotation by +j after the second
    // and fifth stages only touches differences, so it swaps the subtractor operands.
    logic [15:0] minuend_re;
    logic [15:0] subtrahend_re;
    logic [15:0] minuend_im;
    logic [15:0] subtrahend_im;
    logic [15:0] difference_re;
    logic [15:0] difference_im;
    logic [15:0] sum_re;
    logic [15:0] sum_im;

    for (genvar slice = 0; slice < SLICES; slice++) begin : operand_slices
      localparam int LOW = slice * SLICE_BITS;

      assign minuend_re[LOW +: SLICE_BITS] = rotate_select[4*slice] ? stage_im[stage][LOW +: SLICE_BITS] : line_re[SPAN-1][LOW +: SLICE_BITS];
      assign subtrahend_re[LOW +: SLICE_BITS] = rotate_select[4*slice+1] ? line_im[SPAN-1][LOW +: SLICE_BITS] : stage_re[stage][LOW +: SLICE_BITS];
      assign minuend_im[LOW +: SLICE_BITS] = rotate_select[4*slice+2] ? line_re[SPAN-1][LOW +: SLICE_BITS] : line_im[SPAN-1][LOW +: SLICE_BITS];
      assign subtrahend_im[LOW +: SLICE_BITS] = rotate_select[4*slice+3] ? stage_re[stage][LOW +: SLICE_BITS] : stage_im[stage][LOW +: SLICE_BITS];
    end

    assign difference_re = halve_difference(minuend_re, subtrahend_re);
    assign difference_im = halve_difference(minuend_im, subtrahend_im);
    assign sum_re = halve_sum(line_re[SPAN-1], stage_re[stage]);
    assign sum_im = halve_sum(line_im[SPAN-1], stage_im[stage]);

    for (genvar slice = 0; slice < SLICES; slice++) begin : result_slices
      localparam int LOW = slice * SLICE_BITS;

      assign store_re[LOW +: SLICE_BITS] = phase_select[4*slice] ? difference_re[LOW +: SLICE_BITS] : stage_re[stage][LOW +: SLICE_BITS];
      assign store_im[LOW +: SLICE_BITS] = phase_select[4*slice+1] ? difference_im[LOW +: SLICE_BITS] : stage_im[stage][LOW +: SLICE_BITS];
      assign pass_re[LOW +: SLICE_BITS] = phase_select[4*slice+2] ? sum_re[LOW +: SLICE_BITS] : line_re[SPAN-1][LOW +: SLICE_BITS];
      assign pass_im[LOW +: SLICE_BITS] = phase_select[4*slice+3] ? sum_im[LOW +: SLICE_BITS] : line_im[SPAN-1][LOW +: SLICE_BITS];
    end

    // Delay line of SPAN elements, then the butterfly output
    always_ff @(posedge clk) begin
      line_re[0] <= store_re;
      line_im[0] <= store_im;
      for (int tap = 1; tap < SPAN; tap++) begin
        line_re[tap] <= line_re[tap-1];
        line_im[tap] <= line_im[tap-1];
      end
      butterfly_re <= pass_re;
      butterfly_im <= pass_im;
    end

    // Twiddle multiply of the butterfly output
    if (KIND == TWIDDLE_W8) begin : w8
      localparam int MASK_SLICES = 8;
      localparam int MASK_BITS = 16 / MASK_SLICES;

      logic [1:0]                 exponent;
      logic                       odd;
      logic [1:0][15:0]           real_re_copy;
      logic [1:0][15:0]           real_im_copy;
      logic [1:0][15:0]           imag_re_copy;
      logic [1:0][15:0]           imag_im_copy;
      logic [2*MASK_SLICES+7:0]   upper_select;
      logic [15:0]                real_mask;
      logic [15:0]                imag_mask;
      logic [2*SLICES-1:0]        bypass_select;
      logic [2*SLICES-1:0]        product_select;
      logic [1:0][23:0]           product_re_q;
      logic [1:0][23:0]           product_im_q;
      logic [15:0]                bypass_re;
      logic [15:0]                bypass_im;
      logic [15:0]                negated_im;
      logic [15:0]                scaled_re;
      logic [15:0]                scaled_im;
      logic [15:0]                result_re;
      logic [15:0]                result_im;

      // Look one cycle ahead, because the butterfly output holds position - SPAN - 1
      assign exponent = w8_exponent(SPAN_BIT, position - 6'(SPAN));

      always_ff @(posedge clk) begin
        odd <= exponent[0];
      end

      // Register the butterfly output twice more for each product, beside butterfly_re and butterfly_im.
      // The real product always negates its second operand, so that copy holds the complement.
      always_ff @(posedge clk) begin
        real_re_copy <= {2{pass_re}};
        real_im_copy <= {2{~pass_im}};
        imag_re_copy <= {2{pass_re}};
        imag_im_copy <= {2{pass_im}};
      end

      // Register the negate flag per slice of each product operand and per quarter of each constant row
      for (genvar copy = 0; copy < 2 * MASK_SLICES + 8; copy++) begin : upper_copies
        logic upper_copy;

        always_ff @(posedge clk) begin
          upper_copy <= exponent[1];
        end

        assign upper_select[copy] = upper_copy;
      end

      for (genvar slice = 0; slice < MASK_SLICES; slice++) begin : mask_slices
        assign real_mask[slice*MASK_BITS +: MASK_BITS] = {MASK_BITS{upper_select[slice]}};
        assign imag_mask[slice*MASK_BITS +: MASK_BITS] = {MASK_BITS{upper_select[MASK_SLICES+slice]}};
      end

      // Register the bypass and product selects per slice
      for (genvar copy = 0; copy < 2 * SLICES; copy++) begin : result_copies
        logic bypass_rotate_copy;
        logic product_copy;

        always_ff @(posedge clk) begin
          bypass_rotate_copy <= exponent == 2'd2;
          product_copy <= odd;
        end

        assign bypass_select[copy] = bypass_rotate_copy;
        assign product_select[copy] = product_copy;
      end

      // Multiply by W8^-1 = (c, c) as (re - im, re + im) * c and by W8^-3 = (-c, c) as (-re - im, re - im) * c
      always_ff @(posedge clk) begin
        product_re_q <= scale_w8_rows(real_re_copy, real_im_copy, real_mask, 16'h0000, upper_select[2*MASK_SLICES +: 4], 4'b1111);
        product_im_q <= scale_w8_rows(imag_re_copy, imag_im_copy, 16'd0, imag_mask, 4'b0000, upper_select[2*MASK_SLICES+4 +: 4]);
      end

      assign negated_im = -butterfly_im;
      assign scaled_re = scale_w8(product_re_q);
      assign scaled_im = scale_w8(product_im_q);

      for (genvar slice = 0; slice < SLICES; slice++) begin : output_slices
        localparam int LOW = slice * SLICE_BITS;

        always_ff @(posedge clk) begin
          bypass_re[LOW +: SLICE_BITS] <= bypass_select[slice] ? negated_im[LOW +: SLICE_BITS] : butterfly_re[LOW +: SLICE_BITS];
          bypass_im[LOW +: SLICE_BITS] <= bypass_select[SLICES+slice] ? butterfly_re[LOW +: SLICE_BITS] : butterfly_im[LOW +: SLICE_BITS];
          result_re[LOW +: SLICE_BITS] <= product_select[slice] ? scaled_re[LOW +: SLICE_BITS] : bypass_re[LOW +: SLICE_BITS];
          result_im[LOW +: SLICE_BITS] <= product_select[SLICES+slice] ? scaled_im[LOW +: SLICE_BITS] : bypass_im[LOW +: SLICE_BITS];
        end
      end

      assign stage_re[stage+1] = result_re;
      assign stage_im[stage+1] = result_im;
    end else if (KIND == TWIDDLE_W64) begin : w64
      localparam int TWIDDLE_SLICES = 14;
      localparam int TWIDDLE_BITS = 28 / TWIDDLE_SLICES;

      logic [27:0] twiddle;
      logic [15:0] product_re;
      logic [15:0] product_im;

      // Register the twiddle beside the butterfly output. Every slice of the table reads its own
      // copy of the position, which holds the same count as position.
      for (genvar slice = 0; slice < TWIDDLE_SLICES; slice++) begin : twiddle_slices
        logic [5:0]  position_copy;
        logic [27:0] table_value;

        always_ff @(posedge clk) begin
          position_copy <= next_position;
        end

        assign table_value = w64_twiddle(w64_exponent(position_copy - 6'(SPAN)));

        always_ff @(posedge clk) begin
          twiddle[slice*TWIDDLE_BITS +: TWIDDLE_BITS] <= table_value[slice*TWIDDLE_BITS +: TWIDDLE_BITS];
        end
      end

      fde_cmul #(
        .A_WIDTH   (16),
        .B_WIDTH   (14),
        .SHIFT     (12),
        .CONJ_A    (1'b0),
        .OUT_WIDTH (16)
      ) twiddle_multiplier (
        .clk  (clk),
        .a_re (butterfly_re),
        .a_im (butterfly_im),
        .b_re (twiddle[27:14]),
        .b_im (twiddle[13:0]),
        .p_re (product_re),
        .p_im (product_im)
      );

      assign stage_re[stage+1] = product_re;
      assign stage_im[stage+1] = product_im;
    end else begin : none
      assign stage_re[stage+1] = butterfly_re;
      assign stage_im[stage+1] = butterfly_im;
    end
  end

  // Keep the first half of each block and subtract the second half from it
  logic [5:0]  position;
  logic [5:0]  next_position;
  logic [5:0]  read_position;
  logic        pending;
  logic        write_enable;
  logic        read_enable;
  logic [4:0]  read_address;
  logic [45:0] read_data;
  logic [15:0] read_re;
  logic [15:0] read_im;

  assign next_position = stage_start[STAGES] ? 6'd0 : position + 6'd1;
  assign read_position = next_position + 6'd2;

  // Write positions 0 to 31 and read each one 30 cycles after its write, so that it meets position + 32
  always_ff @(posedge clk) begin
    position <= next_position;
    write_enable <= !next_position[5];
    read_enable <= read_position[5];
    read_address <= read_position[4:0];
  end

  fde_ram_2p #(
    .WORDS (32),
    .BITS  (46)
  ) delay_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (position[4:0]),
    .write_data    ({14'd0, stage_im[STAGES], stage_re[STAGES]}),
    .write_mask    ({46{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_re <= read_data[15:0];
    read_im <= read_data[31:16];
  end

  always_ff @(posedge clk) begin
    out_re <= halve_difference(read_re, stage_re[STAGES]);
    out_im <= halve_difference(read_im, stage_im[STAGES]);
  end

  // Raise out_start with the output of position 32
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      out_start <= 1'b0;
    end else begin
      pending <= stage_start[STAGES] || (pending && !(position == 6'd32));
      out_start <= pending && (position == 6'd32);
    end
  end

endmodule

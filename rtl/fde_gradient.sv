// Gradient unit

module fde_gradient #(
  parameter bit ERROR_DELAY = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        spectrum_start,
  input  logic [1:0]  spectrum_bank,
  input  logic [15:0] spectrum_re,
  input  logic [15:0] spectrum_im,
  input  logic        compute_start,
  input  logic        compute_first,
  input  logic        compute_update,
  input  logic [1:0]  compute_bank,
  input  logic [3:0]  cfg_step,
  input  logic [15:0] cfg_floor,
  input  logic        error_out_start,
  input  logic [15:0] error_re,
  input  logic [15:0] error_im,
  output logic        spectra_write_enable,
  output logic [6:0]  spectra_write_address,
  output logic [63:0] spectra_write_data,
  output logic        spectra_read_enable,
  output logic [6:0]  spectra_read_address,
  input  logic [63:0] spectra_read_data,
  output logic        gradient_read_enable,
  output logic [5:0]  gradient_read_address,
  input  logic [63:0] gradient_read_data,
  output logic        gradient_write_enable,
  output logic [5:0]  gradient_write_address,
  output logic [63:0] gradient_write_data,
  output logic        update_start,
  output logic        update_read,
  output logic [4:0]  update_read_word,
  input  logic [63:0] update_read_data,
  output logic        update_write,
  output logic [4:0]  update_write_word,
  output logic [55:0] update_write_data
);

  // Stages after a bin enters the gradient product
  localparam int STAGES = 11;

  logic        reset_copy [3];
  logic        reset_capture;
  logic        reset_compute;
  logic        reset_stages;

  logic        capturing;
  logic [5:0]  capture_position;
  logic [5:0]  spectrum_position;
  logic [1:0]  capture_bank;
  logic [31:0] spectrum_previous;

  logic        ahead_active;
  logic [5:0]  ahead;
  logic        held_first;
  logic        held_update;
  logic [1:0]  held_bank;
  logic        spectra_load [7];
  logic [63:0] spectra_data;

  logic [STAGES-1:0]      stage_valid;
  logic [STAGES-1:0]      stage_start;
  logic [STAGES-1:0]      stage_first;
  logic [STAGES-1:0]      stage_update;
  logic [STAGES-1:0][5:0] stage_position;

  logic        high_next;
  logic        high_copy [4];
  logic [15:0] x_re;
  logic [15:0] x_im;
  logic [15:0] e_re;
  logic [15:0] e_im;
  logic        e_start;
  logic [24:0] product_re;
  logic [24:0] product_im;
  logic [24:0] product_held_re;
  logic [24:0] product_held_im;
  logic        product_sign_re;
  logic        product_sign_im;

  logic [1:0][30:0] square;
  logic [31:0] square_sum;
  logic [16:0] bin_power;

  logic [63:0] gradient_word;
  logic        first_copy [12];
  logic [47:0] old_word;
  logic [23:0] old_re;
  logic [23:0] old_im;
  logic [25:0] sum_re;
  logic [25:0] sum_im;
  logic [23:0] total_re;
  logic [23:0] total_im;
  logic [19:0] power_sum;
  logic        floor_load [2];
  logic [15:0] floor_applied;
  logic [15:0] power_new;
  logic [23:0] held_re;
  logic [23:0] held_im;
  logic [23:0] delayed_re;
  logic [23:0] delayed_im;

  logic [3:0]  leading_one;
  logic [3:0]  power_index;
  logic [3:0]  step_applied;
  logic [4:0]  shift_amount;
  logic [23:0] round_half;
  logic [24:0] rounded_re;
  logic [24:0] rounded_im;
  logic [4:0]  shift_copy [12];
  logic [5:0][24:0] level_re;
  logic [5:0][24:0] level_im;
  logic [24:0] below_re;
  logic [24:0] below_im;
  logic        tie_re;
  logic        tie_im;
  logic [23:0] delta_re;
  logic [23:0] delta_im;

  logic        update_read_sent;
  logic        source_load [6];
  logic [55:0] source_taps;
  logic [55:0] source_word;
  logic [55:0] source_held;
  logic [55:0] source_late;
  logic        source_high [4];
  logic [13:0] source_re;
  logic [13:0] source_im;
  logic [24:0] tap_sum_re;
  logic [24:0] tap_sum_im;
  logic [27:0] tap_new;
  logic [27:0] tap_previous;

  fde_replica #(.WIDTH(1), .COPIES(3)) reset_replica (
    .clk (clk),
    .d   (rst),
    .q   (reset_copy)
  );

  assign reset_capture = reset_copy[0];
  assign reset_compute = reset_copy[1];
  assign reset_stages = reset_copy[2];

  // Write the forward spectrum of a training block, two bins a word
  assign spectrum_position = spectrum_start ? 6'd0 : capture_position;

  always_ff @(posedge clk) begin
    if (reset_capture) begin
      capturing <= 1'b0;
      capture_position <= '0;
      spectra_write_enable <= 1'b0;
    end else begin
      if (spectrum_start) begin
        capturing <= 1'b1;
        capture_position <= 6'd1;
      end else if (capturing) begin
        capture_position <= capture_position + 1'b1;
        if (&capture_position) begin
          capturing <= 1'b0;
        end
      end
      spectra_write_enable <= capturing & spectrum_position[0];
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_start) begin
      capture_bank <= spectrum_bank;
    end
    spectrum_previous <= {spectrum_im, spectrum_re};
    spectra_write_address <= {capture_bank, spectrum_position[5:1]};
    spectra_write_data <= {spectrum_im, spectrum_re, spectrum_previous};
  end

  // Read the stored spectrum ahead of the error spectrum
  always_ff @(posedge clk) begin
    if (reset_compute) begin
      ahead_active <= 1'b0;
      ahead <= '0;
      spectra_read_enable <= 1'b0;
      update_start <= 1'b0;
    end else begin
      if (compute_start) begin
        ahead_active <= 1'b1;
        ahead <= 6'd1;
      end else if (ahead_active) begin
        ahead <= ahead + 1'b1;
        if (&ahead) begin
          ahead_active <= 1'b0;
        end
      end
      spectra_read_enable <= ahead_active & ahead[0];
      update_start <= compute_start & compute_update;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_start) begin
      held_first <= compute_first;
      held_update <= compute_update;
      held_bank <= compute_bank;
    end
    spectra_read_address <= {held_bank, ahead[5:1]};
  end

  // Take each stored word with an enable copy per segment
  fde_replica #(.WIDTH(1), .COPIES(7)) spectra_replica (
    .clk (clk),
    .d   (spectra_read_enable & !reset_compute),
    .q   (spectra_load)
  );

  for (genvar segment = 0; segment < 7; segment++) begin : spectra_segments
    localparam int LOW = 10 * segment;
    localparam int WIDTH = (segment == 6) ? 4 : 10;
    always_ff @(posedge clk) begin
      if (spectra_load[segment]) begin
        spectra_data[LOW +: WIDTH] <= spectra_read_data[LOW +: WIDTH];
      end
    end
  end

  // Carry each bin's flags and position down the pipeline
  always_ff @(posedge clk) begin
    if (reset_stages) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_start[stage] <= 1'b0;
      end
    end else begin
      stage_start[0] <= ahead_active & (ahead == 6'd3);
      if (ahead_active && ahead == 6'd3) begin
        stage_valid[0] <= 1'b1;
      end else if (&stage_position[0]) begin
        stage_valid[0] <= 1'b0;
      end
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_start[stage] <= stage_start[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ahead_active && ahead == 6'd3) begin
      stage_position[0] <= '0;
      stage_first[0] <= held_first;
      stage_update[0] <= held_update;
    end else begin
      stage_position[0] <= stage_position[0] + 1'b1;
    end
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_position[stage] <= stage_position[stage-1];
      stage_first[stage] <= stage_first[stage-1];
      stage_update[stage] <= stage_update[stage-1];
    end
  end

  // Stage 0: pick the bin of the stored word, multiply conj(X) by E
  assign high_next = !(ahead_active && ahead == 6'd3) & !stage_position[0][0];

  fde_replica #(.WIDTH(1), .COPIES(4)) high_replica (
    .clk (clk),
    .d   (high_next),
    .q   (high_copy)
  );

  assign x_re[7:0] = high_copy[0] ? spectra_data[39:32] : spectra_data[7:0];
  assign x_re[15:8] = high_copy[1] ? spectra_data[47:40] : spectra_data[15:8];
  assign x_im[7:0] = high_copy[2] ? spectra_data[55:48] : spectra_data[23:16];
  assign x_im[15:8] = high_copy[3] ? spectra_data[63:56] : spectra_data[31:24];

  if (ERROR_DELAY) begin : error_register
    always_ff @(posedge clk) begin
      e_re <= error_re;
      e_im <= error_im;
      e_start <= error_out_start;
    end
  end else begin : error_direct
    assign e_re = error_re;
    assign e_im = error_im;
    assign e_start = error_out_start;
  end

  fde_cmul #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .SHIFT     (8),
    .CONJ_A    (1'b1),
    .OUT_WIDTH (25)
  ) product (
    .clk  (clk),
    .a_re (x_re),
    .a_im (x_im),
    .b_re (e_re),
    .b_im (e_im),
    .p_re (product_re),
    .p_im (product_im)
  );

  // Stages 0 to 3: bin power from products of 4-bit digits
  // Each digit product takes its own copy of both digits, because a shared operand register of a
  // 16-bit square drives well over 24 loads. Digit 3 is signed, and digits 2 to 0 are unsigned.
  for (genvar part = 0; part < 2; part++) begin : square_parts
    logic [15:0]       value;
    logic [4:0][15:0]  operand;
    logic signed [7:0] p33;
    logic signed [7:0] p32;
    logic signed [7:0] p31;
    logic signed [7:0] p30;
    logic [7:0]        p22;
    logic [7:0]        p21;
    logic [7:0]        p20;
    logic [7:0]        p11;
    logic [7:0]        p10;
    logic [7:0]        p00;
    logic [14:0]       high_high;
    logic [16:0]       high_low;
    logic [15:0]       low_low;

    assign value = (part == 0) ? x_re : x_im;

    for (genvar copy = 0; copy < 5; copy++) begin : operands
      (* keep *)
      always_ff @(posedge clk) begin
        operand[copy] <= value;
      end
    end

    // Multiply the digit pairs, every digit using copies 0 to 4 once each
    assign p33 = $signed(operand[0][15:12]) * $signed(operand[1][15:12]);
    assign p32 = $signed(operand[2][15:12]) * $signed({1'b0, operand[0][11:8]});
    assign p31 = $signed(operand[3][15:12]) * $signed({1'b0, operand[0][7:4]});
    assign p30 = $signed(operand[4][15:12]) * $signed({1'b0, operand[0][3:0]});
    assign p22 = operand[1][11:8] * operand[2][11:8];
    assign p21 = operand[3][11:8] * operand[1][7:4];
    assign p20 = operand[4][11:8] * operand[1][3:0];
    assign p11 = operand[2][7:4] * operand[3][7:4];
    assign p10 = operand[4][7:4] * operand[2][3:0];
    assign p00 = operand[3][3:0] * operand[4][3:0];

    // Add the digit products into the high byte squared, high times low and low squared
    always_ff @(posedge clk) begin
      high_high <= (15'(p33) << 8) + (15'(p32) << 5) + 15'(p22);
      high_low <= (17'(p31) << 8) + (17'(p30) << 4) + (17'(p21) << 4) + 17'(p20);
      low_low <= (16'(p11) << 8) + (16'(p10) << 5) + 16'(p00);
    end

    always_ff @(posedge clk) begin
      square[part] <= {high_high, 16'd0} + (31'($signed(high_low)) <<< 9) + {15'd0, low_low};
    end
  end

  assign square_sum = {1'b0, square[0]} + {1'b0, square[1]};

  always_ff @(posedge clk) begin
    bin_power <= square_sum[30:14];
  end

  // Stage 1: read the bin's gradient sum and power
  always_ff @(posedge clk) begin
    if (reset_compute) begin
      gradient_read_enable <= 1'b0;
    end else begin
      gradient_read_enable <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    gradient_read_address <= stage_position[1];
    gradient_word <= gradient_read_data;
    product_held_re <= product_re;
    product_held_im <= product_im;
  end

  // Extend the products with a second copy of their sign bits, to split the sign loads of the sum and its saturation
  (* keep *)
  always_ff @(posedge clk) begin
    product_sign_re <= product_re[24];
    product_sign_im <= product_im[24];
  end

  // Stage 4: accumulate the gradient, or restart it on the first block of a count
  // Clear the old sums with a copy of the first flag per four bits, because the flag merges into the adders
  fde_replica #(.WIDTH(1), .COPIES(12)) first_replica (
    .clk (clk),
    .d   (stage_first[3]),
    .q   (first_copy)
  );

  for (genvar part = 0; part < 12; part++) begin : old_parts
    assign old_word[4*part +: 4] = first_copy[part] ? 4'd0 : gradient_word[16+4*part +: 4];
  end

  assign old_re = old_word[47:24];
  assign old_im = old_word[23:0];
  assign sum_re = 26'($signed(old_re)) + {product_sign_re, product_held_re};
  assign sum_im = 26'($signed(old_im)) + {product_sign_im, product_held_im};

  always_ff @(posedge clk) begin
    if (sum_re[25:23] == 3'b000 || sum_re[25:23] == 3'b111) begin
      total_re <= sum_re[23:0];
    end else begin
      total_re <= sum_re[25] ? 24'h800000 : 24'h7FFFFF;
    end
    if (sum_im[25:23] == 3'b000 || sum_im[25:23] == 3'b111) begin
      total_im <= sum_im[23:0];
    end else begin
      total_im <= sum_im[25] ? 24'h800000 : 24'h7FFFFF;
    end
  end

  // Stage 4: smooth the power; P + floor((pw - P) / 8) is floor((pw + 7P) / 8)
  always_ff @(posedge clk) begin
    power_sum <= {3'd0, bin_power} + {1'b0, gradient_word[15:0], 3'd0} - {4'd0, gradient_word[15:0]};
  end

  // Stage 5: hold the power at the floor
  fde_replica #(.WIDTH(1), .COPIES(2)) floor_replica (
    .clk (clk),
    .d   (stage_start[3]),
    .q   (floor_load)
  );

  always_ff @(posedge clk) begin
    if (floor_load[0]) begin
      floor_applied[7:0] <= cfg_floor[7:0];
    end
    if (floor_load[1]) begin
      floor_applied[15:8] <= cfg_floor[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (power_sum[19:3] < {1'b0, floor_applied}) begin
      power_new <= floor_applied;
    end else begin
      power_new <= power_sum[18:3];
    end
    held_re <= total_re;
    held_im <= total_im;
  end

  // Stage 6: write back, and find the leading one of the power
  always_comb begin
    leading_one = 4'd0;
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      if (power_new[bit_index]) begin
        leading_one = 4'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_compute) begin
      gradient_write_enable <= 1'b0;
    end else begin
      gradient_write_enable <= stage_valid[6];
    end
  end

  always_ff @(posedge clk) begin
    gradient_write_address <= stage_position[6];
    gradient_write_data <= {held_re, held_im, power_new};
    power_index <= leading_one;
    delayed_re <= held_re;
    delayed_im <= held_im;
  end

  // Stage 7: add the rounding half of 2^-(STEP + m)
  always_ff @(posedge clk) begin
    if (stage_start[6]) begin
      step_applied <= cfg_step;
    end
  end

  assign shift_amount = {1'b0, step_applied} + {1'b0, power_index};
  assign round_half = (shift_amount == 5'd0) ? 24'd0 : 24'd1 << (shift_amount - 5'd1);

  always_ff @(posedge clk) begin
    rounded_re <= 25'($signed(delayed_re)) + {1'b0, round_half};
    rounded_im <= 25'($signed(delayed_im)) + {1'b0, round_half};
  end

  fde_replica #(.WIDTH(5), .COPIES(12)) shift_replica (
    .clk (clk),
    .d   (shift_amount),
    .q   (shift_copy)
  );

  // Stage 8: shift right by 16, 8, 4, 2 and 1 in turn, each group of nine bits with its own shift copy
  assign level_re[0] = rounded_re;
  assign level_im[0] = rounded_im;

  for (genvar level = 0; level < 5; level++) begin : shift_levels
    localparam int DISTANCE = 16 >> level;
    localparam int SELECT = 4 - level;
    for (genvar position = 0; position < 25; position++) begin : positions
      localparam int GROUP = position / 9;
      localparam int SOURCE = (position + DISTANCE > 24) ? 24 : position + DISTANCE;
      assign level_re[level+1][position] = shift_copy[GROUP][SELECT] ? level_re[level][SOURCE] : level_re[level][position];
      assign level_im[level+1][position] = shift_copy[3+GROUP][SELECT] ? level_im[level][SOURCE] : level_im[level][position];
    end
  end

  // Round ties to even when every shifted-out bit is zero; 24 places or more leave nothing of the sum
  for (genvar position = 0; position < 25; position++) begin : shifted_out
    localparam int GROUP = position / 9;
    assign below_re[position] = (5'(position) < shift_copy[6+GROUP]) & rounded_re[position];
    assign below_im[position] = (5'(position) < shift_copy[9+GROUP]) & rounded_im[position];
  end

  assign tie_re = (shift_copy[6] != 5'd0) && (below_re == 25'd0);
  assign tie_im = (shift_copy[9] != 5'd0) && (below_im == 25'd0);

  always_ff @(posedge clk) begin
    if (shift_copy[7] >= 5'd24) begin
      delta_re <= '0;
    end else begin
      delta_re <= {level_re[5][23:1], level_re[5][0] & !tie_re};
    end
    if (shift_copy[10] >= 5'd24) begin
      delta_im <= '0;
    end else begin
      delta_im <= {level_im[5][23:1], level_im[5][0] & !tie_im};
    end
  end

  // Take the source word as it leaves the tap RAM, two cycles after the request of stage 3
  always_ff @(posedge clk) begin
    if (reset_compute) begin
      update_read_sent <= 1'b0;
    end else begin
      update_read_sent <= update_read;
    end
  end

  fde_replica #(.WIDTH(1), .COPIES(6)) source_replica (
    .clk (clk),
    .d   (update_read_sent),
    .q   (source_load)
  );

  assign source_taps = {update_read_data[59:32], update_read_data[27:0]};

  for (genvar segment = 0; segment < 6; segment++) begin : source_segments
    localparam int LOW = 10 * segment;
    localparam int WIDTH = (segment == 5) ? 6 : 10;
    always_ff @(posedge clk) begin
      if (source_load[segment]) begin
        source_word[LOW +: WIDTH] <= source_taps[LOW +: WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    source_held <= source_word;
    source_late <= source_held;
  end

  // Stage 9: add to the source tap and saturate to 14 bits
  fde_replica #(.WIDTH(1), .COPIES(4)) source_high_replica (
    .clk (clk),
    .d   (stage_position[8][0]),
    .q   (source_high)
  );

  assign source_re[6:0] = source_high[0] ? source_late[34:28] : source_late[6:0];
  assign source_re[13:7] = source_high[1] ? source_late[41:35] : source_late[13:7];
  assign source_im[6:0] = source_high[2] ? source_late[48:42] : source_late[20:14];
  assign source_im[13:7] = source_high[3] ? source_late[55:49] : source_late[27:21];
  assign tap_sum_re = 25'($signed(source_re)) + 25'($signed(delta_re));
  assign tap_sum_im = 25'($signed(source_im)) + 25'($signed(delta_im));

  always_ff @(posedge clk) begin
    if (tap_sum_re[24:13] == '0 || tap_sum_re[24:13] == '1) begin
      tap_new[13:0] <= tap_sum_re[13:0];
    end else begin
      tap_new[13:0] <= tap_sum_re[24] ? 14'h2000 : 14'h1FFF;
    end
    if (tap_sum_im[24:13] == '0 || tap_sum_im[24:13] == '1) begin
      tap_new[27:14] <= tap_sum_im[13:0];
    end else begin
      tap_new[27:14] <= tap_sum_im[24] ? 14'h2000 : 14'h1FFF;
    end
  end

  // Stage 10: pair the bins of a word and write the new taps
  always_ff @(posedge clk) begin
    tap_previous <= tap_new;
    update_write_word <= stage_position[10][5:1];
    update_write_data <= {tap_new, tap_previous};
    update_read_word <= stage_position[3][5:1];
  end

  always_ff @(posedge clk) begin
    if (reset_compute) begin
      update_write <= 1'b0;
      update_read <= 1'b0;
    end else begin
      update_write <= stage_valid[10] & stage_update[10] & stage_position[10][0];
      update_read <= stage_valid[3] & stage_update[3] & !stage_position[3][0];
    end
  end

  // Check that the error spectrum arrives with its stored spectrum
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (e_start == (stage_valid[0] && stage_position[0] == 6'd0))
        else $error("error spectrum is off the gradient schedule");
    end
  end

endmodule

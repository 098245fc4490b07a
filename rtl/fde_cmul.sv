// Complex multiplier

// Radix-4 Booth partial products and a Wallace tree for each part follow the comparison of array,
// Wallace-tree and modified-Booth multipliers in "Design of Arithmetic Systems in VLSI", Section 8.2.
module fde_cmul #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 14,
  parameter int SHIFT = 12,
  parameter bit CONJ_A = 1'b0,
  parameter int OUT_WIDTH = A_WIDTH + B_WIDTH + 1 - SHIFT
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a_re,
  input  logic [A_WIDTH-1:0]   a_im,
  input  logic [B_WIDTH-1:0]   b_re,
  input  logic [B_WIDTH-1:0]   b_im,
  output logic [OUT_WIDTH-1:0] p_re,
  output logic [OUT_WIDTH-1:0] p_im
);

  localparam int WIDTH = OUT_WIDTH + SHIFT;
  localparam int B_EVEN = B_WIDTH + B_WIDTH % 2;
  localparam int DIGITS = B_EVEN / 2;
  localparam int ROWS = 2 * DIGITS + 3;

  function automatic int reduced(input int rows);
    return rows / 3 * 2 + rows % 3;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int step = 0; step < level; step++) begin
      rows = reduced(rows);
    end
    return rows;
  endfunction

  function automatic int tree_depth();
    int depth;
    depth = 0;
    while (rows_at(depth) > 2) begin
      depth++;
    end
    return depth;
  endfunction

  localparam int DEPTH = tree_depth();

  // Each Booth row carries {~s, magnitude bits} instead of its sign extension. The constant row
  // adds -2^(A_WIDTH + 2i) for every row of both products, and the rounding half.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = '0;
    if (SHIFT > 0) begin
      value = WIDTH'(1) << (SHIFT - 1);
    end
    for (int digit = 0; digit < DIGITS; digit++) begin
      value = value - (WIDTH'(2) << (A_WIDTH + 2 * digit));
    end
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT_ROW = constant_row();

  // Stop the tree stage at three rows, so that its last 3:2 level joins the final add
  localparam int SPLIT = DEPTH - 1;
  localparam int LATE_ROWS = rows_at(SPLIT);

  // Booth digits packed as {negative, two, one}. Encoding ahead of the operand registers keeps it
  // out of the tree stage, which is the longest path of the multiplier.
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic [B_WIDTH-1:0] value, input bit negate);
    logic [B_EVEN:0]       bits;
    logic [2:0]            triple;
    logic [3*DIGITS-1:0]   digits;
    bits = {B_EVEN'(signed'(value)), 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      triple = bits[2*digit +: 3];
      digits[3*digit] = triple[1] ^ triple[0];
      digits[3*digit+1] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
      digits[3*digit+2] = triple[2] ^ negate;
    end
    return digits;
  endfunction

  // Register operands. Every tree gets its own multiplicand copy for each group of GROUP_DIGITS
  // Booth rows, and two copies of its digits, one for the low half of each row and one for the
  // high half, so that no operand register drives more than about a dozen selectors.
  localparam int GROUP_DIGITS = 2;
  localparam int GROUPS = (DIGITS + GROUP_DIGITS - 1) / GROUP_DIGITS;
  localparam int LOW_BITS = (A_WIDTH + 1) / 2;

  logic [1:0][GROUPS-1:0][A_WIDTH-1:0] a_first_copy;
  logic [1:0][GROUPS-1:0][A_WIDTH-1:0] a_second_copy;
  logic [1:0][1:0][3*DIGITS-1:0]       b_first_copy;
  logic [1:0][1:0][3*DIGITS-1:0]       b_second_copy;

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      a_first_copy[0][group] <= a_re;
      a_second_copy[0][group] <= a_im;
      a_first_copy[1][group] <= a_re;
      a_second_copy[1][group] <= a_im;
    end
    for (int half = 0; half < 2; half++) begin
      b_first_copy[0][half] <= booth_digits(b_re, 1'b0);
      b_second_copy[0][half] <= booth_digits(b_im, !CONJ_A);
      b_first_copy[1][half] <= booth_digits(b_im, 1'b0);
      b_second_copy[1][half] <= booth_digits(b_re, CONJ_A);
    end
  end

  logic [1:0][LATE_ROWS-1:0][WIDTH-1:0] late_rows;
  logic [1:0][LATE_ROWS-1:0][WIDTH-1:0] late_rows_q;
  logic [WIDTH-1:0] tree_sum    [2];
  logic [WIDTH-1:0] tree_carry  [2];

  // Real part: a_re*b_re -/+ a_im*b_im. Imaginary part: a_re*b_im +/- a_im*b_re.
  for (genvar part = 0; part < 2; part++) begin : tree
    logic [GROUPS-1:0][A_WIDTH-1:0] multiplicand [2];
    logic [1:0][3*DIGITS-1:0]       digits       [2];
    logic [WIDTH-1:0]               rows [DEPTH+1][ROWS] /* verilator split_var */;

    assign multiplicand[0] = a_first_copy[part];
    assign multiplicand[1] = a_second_copy[part];
    assign digits[0] = b_first_copy[part];
    assign digits[1] = b_second_copy[part];

    // Select Booth multiples
    for (genvar product = 0; product < 2; product++) begin : booth
      for (genvar digit = 0; digit < DIGITS; digit++) begin : digit_row
        logic [A_WIDTH-1:0] source;
        logic [2:0]         low;
        logic [2:0]         high;
        logic [A_WIDTH:0]   one;
        logic [A_WIDTH:0]   two;
        logic [A_WIDTH:0]   negative;
        logic [A_WIDTH:0]   selected;
        logic [A_WIDTH:0]   multiple;

        assign source = multiplicand[product][digit/GROUP_DIGITS];
        assign low = digits[product][0][3*digit +: 3];
        assign high = digits[product][1][3*digit +: 3];
        assign one = {{(A_WIDTH+1-LOW_BITS){high[0]}}, {LOW_BITS{low[0]}}};
        assign two = {{(A_WIDTH+1-LOW_BITS){high[1]}}, {LOW_BITS{low[1]}}};
        assign negative = {{(A_WIDTH+1-LOW_BITS){high[2]}}, {LOW_BITS{low[2]}}};
        assign selected = (one & {source[A_WIDTH-1], source}) | (two & {source, 1'b0});
        assign multiple = selected ^ negative;

        // Place the previous row's negate bit in the two free bits below this row
        if (digit == 0) begin : first
          assign rows[0][3+product*DIGITS+digit] = WIDTH'({~multiple[A_WIDTH], multiple[A_WIDTH-1:0]});
        end else begin : later
          logic negative_before;

          assign negative_before = digits[product][0][3*digit-1];
          assign rows[0][3+product*DIGITS+digit] = WIDTH'({~multiple[A_WIDTH], multiple[A_WIDTH-1:0], 1'b0, negative_before}) << (2 * digit - 2);
        end
      end
    end

    // Collect the sparse rows first so that they reduce among themselves
    assign rows[0][0] = CONSTANT_ROW;
    assign rows[0][1] = WIDTH'(digits[0][1][3*DIGITS-1]) << (2 * DIGITS - 2);
    assign rows[0][2] = WIDTH'(digits[1][1][3*DIGITS-1]) << (2 * DIGITS - 2);

    // Reduce rows with 3:2 counters, the last level after the stage register
    for (genvar level = 0; level < DEPTH; level++) begin : reduce
      localparam int INPUTS = rows_at(level);
      localparam int OUTPUTS = rows_at(level + 1);
      localparam int GROUPS = INPUTS / 3;

      logic [WIDTH-1:0] inputs [INPUTS];

      for (genvar row = 0; row < INPUTS; row++) begin : pick
        if (level == SPLIT) begin : registered
          assign inputs[row] = late_rows_q[part][row];
        end else begin : direct
          assign inputs[row] = rows[level][row];
        end
      end

      for (genvar group = 0; group < GROUPS; group++) begin : counter
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = inputs[3*group];
        assign y = inputs[3*group+1];
        assign z = inputs[3*group+2];
        assign rows[level+1][2*group] = x ^ y ^ z;
        assign rows[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : pass
        assign rows[level+1][row-GROUPS] = inputs[row];
      end

      for (genvar row = OUTPUTS; row < ROWS; row++) begin : unused
        assign rows[level+1][row] = '0;
      end
    end

    for (genvar row = 0; row < LATE_ROWS; row++) begin : late
      assign late_rows[part][row] = rows[SPLIT][row];
    end

    assign tree_sum[part] = rows[DEPTH][0];
    assign tree_carry[part] = rows[DEPTH][1];
  end

  // Register the partly reduced rows
  always_ff @(posedge clk) begin
    late_rows_q <= late_rows;
  end

  // Add and round half to even
  logic [OUT_WIDTH-1:0] rounded [2];

  for (genvar part = 0; part < 2; part++) begin : round
    logic [WIDTH-1:0] total;

    assign total = tree_sum[part] + tree_carry[part];

    if (SHIFT > 0) begin : tie
      assign rounded[part] = {total[WIDTH-1:SHIFT+1], total[SHIFT] & (|total[SHIFT-1:0])};
    end else begin : exact
      assign rounded[part] = total;
    end
  end

  always_ff @(posedge clk) begin
    p_re <= rounded[0];
    p_im <= rounded[1];
  end

endmodule

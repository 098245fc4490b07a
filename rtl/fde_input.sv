// Input stage

module fde_input #(
  parameter int MASK_DEPTH = 2,
  parameter int BASE_DEPTH = 2,
  parameter int TAG_DEPTH = 3,
  parameter int BUSY_HOLD = 340,
  parameter int LOCK_COPIES = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [11:0]                in_i,
  input  logic [11:0]                in_q,
  input  logic                       in_valid,
  input  logic                       in_train,
  input  logic                       running,
  input  logic                       host_cancel,
  input  logic                       cfg_adapt_enable,
  input  logic [7:0]                 cfg_count,
  input  logic [7:0]                 cfg_delay,
  input  logic                       init_write,
  input  logic [6:0]                 init_address,
  output logic                       lock_start [LOCK_COPIES],
  output logic                       locked,
  output logic                       busy,
  output logic                       event_phase,
  output logic                       forward_start,
  output logic [15:0]                forward_re,
  output logic [15:0]                forward_im,
  output logic [MASK_DEPTH-1:0][31:0] tag_mask,
  output logic [TAG_DEPTH-1:0]        tag_training,
  output logic [TAG_DEPTH-1:0]        tag_first,
  output logic [TAG_DEPTH-1:0]        tag_update,
  output logic [BASE_DEPTH-1:0][7:0]  tag_base,
  output logic [TAG_DEPTH-1:0][1:0]   tag_bank
);

  localparam int RESET_COPIES = 5;
  localparam int MASK_COPIES = 4 * MASK_DEPTH;

  logic        reset_copy [RESET_COPIES];
  logic        reset_ring;
  logic        reset_window;
  logic        reset_block;
  logic        reset_busy;
  logic        reset_state;

  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic        sample_valid;
  logic        sample_train;
  logic        lock_now;
  logic        lock_held;
  logic        slot_second;
  logic        slot_arriving;
  logic [6:0]  slot_index;
  logic        phase_error;
  logic        phase_flag;

  logic [11:0] slot_i;
  logic [11:0] slot_q;
  logic        slot_valid;
  logic        slot_train;
  logic [6:0]  slot_number;
  logic        slot_valid_copy [2];
  logic        slot_copy [3];
  logic        slot_ring;
  logic        slot_window;
  logic        slot_block;
  logic        block_starting;
  logic        block_first_copy [5];
  logic        block_first;
  logic        block_last;
  logic        tag_load_next;
  logic        mask_load [MASK_COPIES];
  logic        tag_load [TAG_DEPTH];
  logic        base_load [BASE_DEPTH];
  logic [61:0] valid_history;
  logic [62:0] valid_recent;

  logic        adapt_applied;
  logic [7:0]  count_applied;
  logic [7:0]  delay_applied;
  logic        adapt_block;
  logic [7:0]  delay_block;

  logic        armed;
  logic        in_window;
  logic [7:0]  index_low;
  logic        index_high;
  logic        slot_active;
  logic        continuing;
  logic        starting;
  logic        slot_in_window;
  logic [7:0]  next_index_low;
  logic        next_index_high;
  logic        reached_delay;

  logic        block_training;
  logic [7:0]  block_base;
  logic [7:0]  count_phase;
  logic        final_training;
  logic        count_end;
  logic [31:0] final_mask;
  logic        final_first;
  logic        final_update;

  logic        ring_write_enable;
  logic [5:0]  ring_write_address;
  logic [23:0] ring_write_data;
  logic        ring_read_enable;
  logic [5:0]  ring_read_address;
  logic [63:0] ring_read_data;
  logic [23:0] ring_sample;
  logic [5:0]  stream_position;

  logic [9:0]  busy_remaining;

  // Copy the reset for each group of control flops
  fde_replica #(.WIDTH(1), .COPIES(RESET_COPIES)) reset_replica (
    .clk (clk),
    .d   (rst),
    .q   (reset_copy)
  );

  assign reset_ring = reset_copy[0];
  assign reset_window = reset_copy[1];
  assign reset_block = reset_copy[2];
  assign reset_busy = reset_copy[3];
  assign reset_state = reset_copy[4];

  // Register the capture-block inputs
  always_ff @(posedge clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    sample_valid <= in_valid;
    sample_train <= in_train;
  end

  // Lock on the first valid sample after initialization, then take a slot every second cycle
  assign lock_now = running & !locked & sample_valid;
  assign slot_arriving = lock_now | (locked & !slot_second);

  always_ff @(posedge clk) begin
    if (reset_state) begin
      locked <= 1'b0;
      slot_second <= 1'b0;
      slot_index <= '0;
    end else begin
      if (lock_now) begin
        locked <= 1'b1;
      end
      slot_second <= slot_arriving;
      if (slot_arriving) begin
        slot_index <= slot_index + 1'b1;
      end
    end
  end

  // Hold a second lock flag for the configuration enables, which would take locked over 24 loads
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_state) begin
      lock_held <= 1'b0;
    end else if (lock_now) begin
      lock_held <= 1'b1;
    end
  end

  fde_replica #(.WIDTH(1), .COPIES(LOCK_COPIES)) lock_replica (
    .clk (clk),
    .d   (lock_now),
    .q   (lock_start)
  );

  // Hold the slot one more cycle, so that its strobes come from registers
  always_ff @(posedge clk) begin
    slot_i <= sample_i;
    slot_q <= sample_q;
    slot_valid <= sample_valid;
    slot_train <= sample_train;
    slot_number <= slot_index;
  end

  // Zero an empty slot's sample with one copy of its valid bit per part
  fde_replica #(.WIDTH(1), .COPIES(2)) valid_replica (
    .clk (clk),
    .d   (sample_valid & slot_arriving),
    .q   (slot_valid_copy)
  );

  fde_replica #(.WIDTH(1), .COPIES(3)) slot_replica (
    .clk (clk),
    .d   (slot_arriving),
    .q   (slot_copy)
  );

  assign slot_ring = slot_copy[0];
  assign slot_window = slot_copy[1];
  assign slot_block = slot_copy[2];
  assign block_starting = slot_arriving & (slot_index[4:0] == 5'd0);

  fde_replica #(.WIDTH(1), .COPIES(5)) block_first_replica (
    .clk (clk),
    .d   (block_starting),
    .q   (block_first_copy)
  );

  assign block_first = block_first_copy[0];

  // Report a block with phase errors once, at the next block start
  // Errors can come every second cycle, faster than the APB side can see a toggle flip. The cancel
  // clears the flag and the compute reset leaves it, as for the saturation flags.
  assign phase_error = locked & slot_second & sample_valid;

  always_ff @(posedge clk) begin
    if (host_cancel) begin
      phase_flag <= 1'b0;
    end else begin
      phase_flag <= block_first ? phase_error : (phase_flag | phase_error);
    end
    event_phase <= block_first & phase_flag;
  end

  always_ff @(posedge clk) begin
    if (reset_block) begin
      block_last <= 1'b0;
    end else begin
      block_last <= slot_arriving & (slot_index[4:0] == 5'd31);
    end
  end

  // Apply the configuration at each block start
  assign adapt_block = block_first ? cfg_adapt_enable : adapt_applied;
  assign delay_block = block_first_copy[1] ? cfg_delay : delay_applied;

  always_ff @(posedge clk) begin
    if (reset_block) begin
      adapt_applied <= 1'b0;
    end else if (!locked || block_first) begin
      adapt_applied <= cfg_adapt_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!lock_held || block_first_copy[2]) begin
      count_applied <= cfg_count;
    end
    if (!lock_held || block_first_copy[3]) begin
      delay_applied <= cfg_delay;
    end
  end

  // Follow the training windows slot by slot
  assign slot_active = slot_valid & slot_train;
  assign continuing = slot_active & in_window;
  assign starting = slot_active & !in_window & armed;
  assign slot_in_window = continuing | starting;
  assign next_index_low = continuing ? index_low + 1'b1 : 8'd0;
  assign next_index_high = continuing & (index_high | (&index_low));
  assign reached_delay = next_index_high | (next_index_low >= delay_block);

  always_ff @(posedge clk) begin
    if (reset_window) begin
      armed <= 1'b0;
      in_window <= 1'b0;
      index_low <= '0;
      index_high <= 1'b0;
    end else if (slot_window) begin
      armed <= armed | !slot_active;
      in_window <= slot_in_window;
      index_low <= next_index_low;
      index_high <= next_index_high;
    end
  end

  // Classify the block once its last slot is in
  // A count ends at or past COUNT, so that a lower COUNT applied in mid-count ends it at once.
  assign final_training = block_training & continuing;
  assign count_end = count_phase >= count_applied;
  assign valid_recent = {valid_history, slot_valid};

  for (genvar slot = 0; slot < 32; slot++) begin : mask_bits
    assign final_mask[slot] = valid_recent[62 - 2 * slot];
  end
  assign final_first = final_training & (count_phase == 8'd0);
  assign final_update = final_training & count_end;

  always_ff @(posedge clk) begin
    if (reset_block) begin
      block_training <= 1'b0;
      count_phase <= '0;
    end else if (slot_block) begin
      if (block_first) begin
        block_training <= adapt_block & slot_in_window & reached_delay;
      end else begin
        block_training <= block_training & continuing;
      end
      if (block_last) begin
        if (!final_training || count_end) begin
          count_phase <= '0;
        end else begin
          count_phase <= count_phase + 1'b1;
        end
      end
    end
  end

  // Keep the valid bit of every cycle; the slots of a block are the even ones back from its last
  always_ff @(posedge clk) begin
    valid_history <= {valid_history[60:0], slot_valid};
    if (block_first_copy[4]) begin
      block_base <= next_index_low - delay_block;
    end
  end

  // Pass block tags down a register per block; the update flag is final one block later
  // Tags need no reset, because every timer samples a level only once block 0 has reached it.
  assign tag_load_next = slot_arriving & (slot_index[4:0] == 5'd31);

  fde_replica #(.WIDTH(1), .COPIES(MASK_COPIES)) mask_replica (
    .clk (clk),
    .d   (tag_load_next),
    .q   (mask_load)
  );

  fde_replica #(.WIDTH(1), .COPIES(TAG_DEPTH)) tag_replica (
    .clk (clk),
    .d   (tag_load_next),
    .q   (tag_load)
  );

  fde_replica #(.WIDTH(1), .COPIES(BASE_DEPTH)) base_replica (
    .clk (clk),
    .d   (tag_load_next),
    .q   (base_load)
  );

  for (genvar part = 0; part < 4; part++) begin : mask_first
    always_ff @(posedge clk) begin
      if (mask_load[part]) begin
        tag_mask[0][8*part +: 8] <= final_mask[8*part +: 8];
      end
    end
  end

  for (genvar level = 1; level < MASK_DEPTH; level++) begin : mask_levels
    for (genvar part = 0; part < 4; part++) begin : parts
      always_ff @(posedge clk) begin
        if (mask_load[4*level+part]) begin
          tag_mask[level][8*part +: 8] <= tag_mask[level-1][8*part +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (base_load[0]) begin
      tag_base[0] <= block_base;
    end
    if (tag_load[0]) begin
      tag_training[0] <= final_training;
      tag_first[0] <= final_first;
      tag_update[0] <= final_update;
      tag_bank[0] <= slot_number[6:5];
    end
  end

  for (genvar level = 1; level < BASE_DEPTH; level++) begin : base_levels
    always_ff @(posedge clk) begin
      if (base_load[level]) begin
        tag_base[level] <= tag_base[level-1];
      end
    end
  end

  for (genvar level = 1; level < TAG_DEPTH; level++) begin : tag_levels
    always_ff @(posedge clk) begin
      if (tag_load[level]) begin
        tag_training[level] <= tag_training[level-1];
        tag_first[level] <= tag_first[level-1];
        tag_bank[level] <= tag_bank[level-1];
        if (level == 1) begin
          tag_update[level] <= tag_update[0] | (tag_training[0] & !final_training);
        end else begin
          tag_update[level] <= tag_update[level-1];
        end
      end
    end
  end

  // Write each slot into the overlap ring, and clear it during initialization
  always_ff @(posedge clk) begin
    if (reset_ring) begin
      ring_write_enable <= 1'b0;
    end else begin
      ring_write_enable <= slot_ring | (init_write & !init_address[6]);
    end
  end

  always_ff @(posedge clk) begin
    ring_write_address <= slot_ring ? slot_number[5:0] : init_address[5:0];
    ring_write_data[11:0] <= slot_i & {12{slot_valid_copy[0]}};
    ring_write_data[23:12] <= slot_q & {12{slot_valid_copy[1]}};
  end

  // Read the previous and current halves, one sample a cycle, from cycle 3 after lock
  // The next block starts 32 words back, because each block repeats the previous half.
  always_ff @(posedge clk) begin
    if (reset_ring) begin
      ring_read_enable <= 1'b0;
      ring_read_address <= 6'd32;
      stream_position <= '0;
      forward_start <= 1'b0;
    end else begin
      ring_read_enable <= locked;
      if (ring_read_enable) begin
        ring_read_address <= ring_read_address + ((&stream_position) ? 6'd33 : 6'd1);
        stream_position <= stream_position + 1'b1;
      end
      forward_start <= ring_read_enable & (stream_position == 6'd1);
    end
  end

  fde_ram_2p #(.WORDS(64), .BITS(64)) ring (
    .clk           (clk),
    .read_enable   (ring_read_enable),
    .read_address  (ring_read_address),
    .read_data     (ring_read_data),
    .write_enable  (ring_write_enable),
    .write_address (ring_write_address),
    .write_data    ({40'd0, ring_write_data}),
    .write_mask    ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    ring_sample <= ring_read_data[23:0];
  end

  // Place the 12-bit parts at bits 14 to 3
  assign forward_re = {ring_sample[11], ring_sample[11:0], 3'b000};
  assign forward_im = {ring_sample[23], ring_sample[23:12], 3'b000};

  // Hold BUSY until the last update that a block with adaptation on can start has become active
  always_ff @(posedge clk) begin
    if (reset_busy) begin
      busy_remaining <= '0;
      busy <= 1'b0;
    end else begin
      if (block_first && cfg_adapt_enable) begin
        busy_remaining <= 10'(BUSY_HOLD);
      end else if (busy_remaining != 10'd0) begin
        busy_remaining <= busy_remaining - 1'b1;
      end
      busy <= cfg_adapt_enable | adapt_applied | (busy_remaining != 10'd0);
    end
  end

endmodule

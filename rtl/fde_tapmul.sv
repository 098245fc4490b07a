// Tap multiply

module fde_tapmul #(
  parameter int FORWARD_OUT = 84,
  parameter int UPDATE_START = 213
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        lock_start,
  input  logic        init_write,
  input  logic [6:0]  init_address,
  input  logic        forward_out_start,
  input  logic [15:0] spectrum_re,
  input  logic [15:0] spectrum_im,
  output logic        inverse_start,
  output logic [15:0] product_re,
  output logic [15:0] product_im,
  input  logic        update_start,
  input  logic        update_read,
  input  logic [4:0]  update_read_word,
  output logic [63:0] update_read_data,
  input  logic        update_write,
  input  logic [4:0]  update_write_word,
  input  logic [55:0] update_write_data,
  input  logic        tap_request,
  input  logic [2:0]  host_op,
  input  logic [5:0]  host_bin,
  input  logic [31:0] host_write_data,
  input  logic        host_cancel,
  output logic        tap_done,
  output logic [31:0] tap_read_data,
  output logic        event_update,
  output logic        saturation_toggle
);

  localparam logic [2:0] OP_TAP_READ = 3'd0;
  localparam logic [2:0] OP_TAP_WRITE = 3'd1;
  localparam logic [2:0] OP_COMMIT = 3'd2;

  // Two 1.0 taps, (4096, 0), in the 56 used bits of a word
  localparam logic [55:0] UNITY_WORD = {14'd0, 14'd4096, 14'd0, 14'd4096};
  localparam int SEGMENTS = 8;

  // Count the tap-multiply block starts after an update starts, up to block b+4
  function automatic int activation_blocks();
    int count;
    count = 0;
    for (int block = 0; block <= 4; block++) begin
      if (FORWARD_OUT - 4 + 64 * block > UPDATE_START) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int CHAIN = activation_blocks();

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  logic        reset_copy [3];
  logic        reset_banks;
  logic        reset_ports;
  logic        reset_host;

  logic [5:0]  phase;
  logic [5:0]  stream_phase;
  logic [5:0]  phase_copy [2];
  logic        timer_active;
  logic        boundary;

  logic [1:0]  active_bank;
  logic [1:0]  source_bank;
  logic [1:0]  load_bank;
  logic [1:0]  dest_bank;
  logic [3:0]  used_banks;
  logic [CHAIN-1:0]      chain_valid;
  logic [CHAIN-1:0][1:0] chain_bank;
  logic        pending_commit;
  logic [1:0]  commit_bank;

  logic        updating;
  logic [1:0]  next_read_bank;
  logic [1:0]  next_write_bank;
  logic [1:0]  read_bank;
  logic [1:0]  written_bank;
  logic [1:0]  update_read_bank;
  logic [1:0]  update_write_bank;
  logic [5:0]  words_written;

  logic        read_enable;
  logic [6:0]  read_address;
  logic        read_by_tapmul;
  logic        read_by_host;
  logic        tapmul_read_data;
  logic        tap_load_copy [SEGMENTS+1];
  logic        host_read_data;
  logic        host_read_returned;
  logic [4:0]  read_word;
  logic [63:0] read_data;
  logic [55:0] read_taps;
  logic [55:0] tap_data;
  logic [4:0]  tap_word;
  logic        tap_data_valid;

  logic [2:0]  write_next;
  logic [2:0]  write_source [SEGMENTS];
  logic [55:0] update_held;
  logic [27:0] host_held;
  logic [55:0] host_pair;
  logic [6:0]  address_held;
  logic        host_half_held;
  logic [1:0]  mask_next;
  logic [1:0]  mask_copy [3];
  logic        write_enable;
  logic [6:0]  write_address;
  logic [55:0] write_data;
  logic [55:0] write_mask;

  logic        host_reading;
  logic        host_waiting;
  logic        host_issue;
  logic        host_direct_issued;
  logic [4:0]  host_read_bin;
  logic [4:0]  host_read_word;
  logic        host_direct;
  logic        host_capture;
  logic        host_read_start;
  logic        host_half_copy [4];
  logic [27:0] host_tap;
  logic        host_write;
  logic        host_commit;
  logic [4:0]  host_word;

  logic        high_copy [4];
  logic [13:0] tap_re;
  logic [13:0] tap_im;
  logic [18:0] raw_re;
  logic [18:0] raw_im;

  // Copy the reset for each group of control flops
  fde_replica #(.WIDTH(1), .COPIES(3)) reset_replica (
    .clk (clk),
    .d   (rst),
    .q   (reset_copy)
  );

  assign reset_banks = reset_copy[0];
  assign reset_ports = reset_copy[1];
  assign reset_host = reset_copy[2];

  // Time the tap reads from the lock
  fde_timer #(.OFFSET(FORWARD_OUT - 4), .COPIES(2)) timer (
    .clk        (clk),
    .rst        (rst),
    .lock_start (lock_start),
    .phase      (phase_copy),
    .active     (timer_active),
    .block_next ()
  );

  assign phase = phase_copy[0];
  assign stream_phase = phase_copy[1];
  assign boundary = timer_active & (phase == 6'd0);

  // Pick banks for the update and for host writes
  always_comb begin
    used_banks = '0;
    used_banks[active_bank] = 1'b1;
    used_banks[source_bank] = 1'b1;
    load_bank = used_banks[0] ? (used_banks[1] ? 2'd2 : 2'd1) : 2'd0;
    for (int stage = 0; stage < CHAIN; stage++) begin
      if (chain_valid[stage]) begin
        used_banks[chain_bank[stage]] = 1'b1;
      end
    end
    dest_bank = 2'd3;
    for (int bank = 2; bank >= 0; bank--) begin
      if (!used_banks[bank]) begin
        dest_bank = 2'(bank);
      end
    end
  end

  // Move bank pointers at update starts, commits and block starts
  always_ff @(posedge clk) begin
    if (reset_banks) begin
      active_bank <= '0;
      source_bank <= '0;
      pending_commit <= 1'b0;
      event_update <= 1'b0;
      for (int stage = 0; stage < CHAIN; stage++) begin
        chain_valid[stage] <= 1'b0;
      end
    end else begin
      event_update <= 1'b0;
      if (boundary) begin
        for (int stage = CHAIN - 1; stage > 0; stage--) begin
          chain_valid[stage] <= chain_valid[stage-1];
        end
        chain_valid[0] <= 1'b0;
        if (chain_valid[CHAIN-1]) begin
          active_bank <= chain_bank[CHAIN-1];
          event_update <= 1'b1;
        end else if (pending_commit) begin
          active_bank <= commit_bank;
          pending_commit <= 1'b0;
        end
      end
      if (update_start) begin
        chain_valid[0] <= 1'b1;
        source_bank <= dest_bank;
      end
      if (host_commit && timer_active) begin
        source_bank <= load_bank;
        pending_commit <= 1'b1;
      end else if (host_commit) begin
        source_bank <= load_bank;
        active_bank <= load_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      for (int stage = CHAIN - 1; stage > 0; stage--) begin
        chain_bank[stage] <= chain_bank[stage-1];
      end
    end
    if (update_start) begin
      chain_bank[0] <= dest_bank;
      next_read_bank <= source_bank;
      next_write_bank <= dest_bank;
    end
    if (update_read) begin
      read_bank <= update_read_bank;
    end
    if (update_write) begin
      written_bank <= update_write_bank;
    end
    if (host_commit) begin
      commit_bank <= load_bank;
    end
  end

  // Switch banks at word 0, because an update still writes its last words when the next one starts
  assign update_read_bank = (update_read_word == 5'd0) ? next_read_bank : read_bank;
  assign update_write_bank = (update_write_word == 5'd0) ? next_write_bank : written_bank;

  // Track the words that the running update has written
  always_ff @(posedge clk) begin
    if (reset_ports) begin
      updating <= 1'b0;
      words_written <= '0;
    end else if (update_write) begin
      updating <= update_write_word != 5'd31;
      words_written <= {1'b0, update_write_word} + 1'b1;
    end
  end

  // Share the read port: tap multiply, then update, then host before the multiply runs
  assign host_direct = host_reading & !host_direct_issued & !timer_active;

  always_ff @(posedge clk) begin
    if (reset_ports) begin
      read_enable <= 1'b0;
      read_by_tapmul <= 1'b0;
      read_by_host <= 1'b0;
      tapmul_read_data <= 1'b0;
      host_read_data <= 1'b0;
      host_read_returned <= 1'b0;
    end else begin
      read_by_tapmul <= timer_active & stream_phase[0];
      read_by_host <= host_direct & !update_read;
      read_enable <= (timer_active & stream_phase[0]) | update_read | host_direct;
      tapmul_read_data <= read_by_tapmul;
      host_read_data <= read_by_host;
      host_read_returned <= host_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (timer_active && phase[0]) begin
      read_address <= {active_bank, phase[5:1]};
    end else if (update_read) begin
      read_address <= {update_read_bank, update_read_word};
    end else begin
      read_address <= {active_bank, host_read_word};
    end
    read_word <= read_address[4:0];
  end

  fde_ram_2p #(.WORDS(128), .BITS(64)) taps (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({4'd0, write_data[55:28], 4'd0, write_data[27:0]}),
    .write_mask    ({4'd0, write_mask[55:28], 4'd0, write_mask[27:0]})
  );

  // Capture the words of the tap multiply and of host reads, with an enable copy per segment
  assign read_taps = {read_data[59:32], read_data[27:0]};

  fde_replica #(.WIDTH(1), .COPIES(SEGMENTS + 1)) tap_load_replica (
    .clk (clk),
    .d   (read_by_tapmul | read_by_host),
    .q   (tap_load_copy)
  );

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : tap_segments
    always_ff @(posedge clk) begin
      if (tap_load_copy[segment]) begin
        tap_data[7*segment +: 7] <= read_taps[7*segment +: 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_load_copy[SEGMENTS]) begin
      tap_word <= read_word;
    end
  end

  // The gradient unit registers update words straight from the RAM
  assign update_read_data = read_data;

  // Flag that the tap data register holds words of the tap multiply, which it does from the first read on
  always_ff @(posedge clk) begin
    if (reset_ports) begin
      tap_data_valid <= 1'b0;
    end else if (tapmul_read_data) begin
      tap_data_valid <= 1'b1;
    end
  end

  // Register the write requests, then merge them into the RAM inputs one segment at a time
  assign write_next = {init_write, update_write, host_write} & {3{!reset_ports}};

  fde_replica #(.WIDTH(3), .COPIES(SEGMENTS)) write_replica (
    .clk (clk),
    .d   (write_next),
    .q   (write_source)
  );

  always_ff @(posedge clk) begin
    update_held <= update_write_data;
    host_held <= {host_write_data[29:16], host_write_data[13:0]};
    host_half_held <= host_bin[5];
    if (init_write) begin
      address_held <= init_address;
    end else if (update_write) begin
      address_held <= {update_write_bank, update_write_word};
    end else begin
      address_held <= {load_bank, host_word};
    end
  end

  assign host_pair = {host_held, host_held};

  always_ff @(posedge clk) begin
    if (reset_ports) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= |write_source[0];
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : write_segments
    always_ff @(posedge clk) begin
      write_data[7*segment +: 7] <= (update_held[7*segment +: 7] & {7{write_source[segment][1]}})
                                  | (host_pair[7*segment +: 7] & {7{write_source[segment][0]}})
                                  | (UNITY_WORD[7*segment +: 7] & {7{write_source[segment][2]}});
    end
  end

  // Write both bins for the initialization and updates, one bin for the host
  assign mask_next = {!(write_source[0][0] && !host_half_held), !(write_source[0][0] && host_half_held)};

  fde_replica #(.WIDTH(2), .COPIES(3)) mask_replica (
    .clk (clk),
    .d   (mask_next),
    .q   (mask_copy)
  );

  always_ff @(posedge clk) begin
    write_address <= address_held;
  end

  for (genvar third = 0; third < 3; third++) begin : mask_thirds
    assign write_mask[10*third +: (third == 2 ? 8 : 10)] = {(third == 2 ? 8 : 10){mask_copy[third][0]}};
    assign write_mask[28+10*third +: (third == 2 ? 8 : 10)] = {(third == 2 ? 8 : 10){mask_copy[third][1]}};
  end

  // Serve host jobs
  // Hold a tap write or commit while a commit waits for its block start, because the load bank
  // moves when the committed bank becomes active.
  assign host_word = reverse5(host_bin[4:0]);
  assign host_issue = (tap_request | host_waiting) & !pending_commit;
  assign host_write = host_issue & (host_op == OP_TAP_WRITE);
  assign host_commit = host_issue & (host_op == OP_COMMIT);
  assign host_read_word = reverse5(host_read_bin[4:0]);
  assign host_read_start = tap_request & (host_op == OP_TAP_READ);
  assign host_capture = host_reading & ((tap_data_valid & (tap_word == host_read_word)) | host_read_returned);

  always_ff @(posedge clk) begin
    if (reset_host) begin
      host_reading <= 1'b0;
      host_waiting <= 1'b0;
      host_direct_issued <= 1'b0;
      tap_done <= 1'b0;
    end else begin
      tap_done <= 1'b0;
      if (host_cancel) begin
        host_reading <= 1'b0;
        host_waiting <= 1'b0;
        host_direct_issued <= 1'b0;
      end else if (tap_request) begin
        host_reading <= host_read_start;
        host_waiting <= !host_read_start & pending_commit;
        host_direct_issued <= 1'b0;
        tap_done <= !host_read_start & !pending_commit;
      end else if (host_waiting) begin
        if (!pending_commit) begin
          host_waiting <= 1'b0;
          tap_done <= 1'b1;
        end
      end else if (host_reading) begin
        if (host_direct && !update_read) begin
          host_direct_issued <= 1'b1;
        end
        if (host_capture) begin
          host_reading <= 1'b0;
          host_direct_issued <= 1'b0;
          tap_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tap_request) begin
      host_read_bin <= host_bin[4:0];
    end
  end

  fde_replica #(.WIDTH(1), .COPIES(4)) host_half_replica (
    .clk (clk),
    .d   (tap_request ? host_bin[5] : host_half_copy[0]),
    .q   (host_half_copy)
  );

  assign host_tap[6:0] = host_half_copy[0] ? tap_data[34:28] : tap_data[6:0];
  assign host_tap[13:7] = host_half_copy[1] ? tap_data[41:35] : tap_data[13:7];
  assign host_tap[20:14] = host_half_copy[2] ? tap_data[48:42] : tap_data[20:14];
  assign host_tap[27:21] = host_half_copy[3] ? tap_data[55:49] : tap_data[27:21];

  // Keep the answer zero outside the cycle that answers, so that the host side can OR the units
  always_ff @(posedge clk) begin
    if (host_capture) begin
      tap_read_data <= {{2{host_tap[27]}}, host_tap[27:14], {2{host_tap[13]}}, host_tap[13:0]};
    end else begin
      tap_read_data <= '0;
    end
  end

  // Select the bin of the word for each multiply, with one select copy per part
  fde_replica #(.WIDTH(1), .COPIES(4)) high_replica (
    .clk (clk),
    .d   (!stream_phase[0]),
    .q   (high_copy)
  );

  assign tap_re[6:0] = high_copy[0] ? tap_data[34:28] : tap_data[6:0];
  assign tap_re[13:7] = high_copy[1] ? tap_data[41:35] : tap_data[13:7];
  assign tap_im[6:0] = high_copy[2] ? tap_data[48:42] : tap_data[20:14];
  assign tap_im[13:7] = high_copy[3] ? tap_data[55:49] : tap_data[27:21];

  fde_cmul #(
    .A_WIDTH   (16),
    .B_WIDTH   (14),
    .SHIFT     (12),
    .CONJ_A    (1'b0),
    .OUT_WIDTH (19)
  ) multiply (
    .clk  (clk),
    .a_re (spectrum_re),
    .a_im (spectrum_im),
    .b_re (tap_re),
    .b_im (tap_im),
    .p_re (raw_re),
    .p_im (raw_im)
  );

  // Saturate each part to +-16383
  always_ff @(posedge clk) begin
    if ($signed(raw_re) > 19'sd16383) begin
      product_re <= 16'sd16383;
    end else if ($signed(raw_re) < -19'sd16383) begin
      product_re <= -16'sd16383;
    end else begin
      product_re <= raw_re[15:0];
    end
    if ($signed(raw_im) > 19'sd16383) begin
      product_im <= 16'sd16383;
    end else if ($signed(raw_im) < -19'sd16383) begin
      product_im <= -16'sd16383;
    end else begin
      product_im <= raw_im[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_ports) begin
      inverse_start <= 1'b0;
    end else begin
      inverse_start <= timer_active & (stream_phase == 6'd7);
    end
  end

  // Flag saturated tap products in each block
  // Products count from the first block start after reset, since the pipeline holds stale
  // spectra until then. A part at +-16383 counts, clipped or not.
  logic product_clipped;
  logic saturation_event;
  logic saturation_flag;
  logic saturation_window;

  assign product_clipped = (product_re == 16'h3FFF) | (product_re == 16'hC001)
                         | (product_im == 16'h3FFF) | (product_im == 16'hC001);
  assign saturation_event = product_clipped & (saturation_window | inverse_start);

  always_ff @(posedge clk) begin
    if (reset_ports) begin
      saturation_window <= 1'b0;
    end else if (inverse_start) begin
      saturation_window <= 1'b1;
    end
  end

  // Toggle once at the start of the block after one that had any
  always_ff @(posedge clk) begin
    if (host_cancel) begin
      saturation_flag   <= 1'b0;
      saturation_toggle <= 1'b0;
    end else begin
      saturation_flag   <= inverse_start ? saturation_event : (saturation_flag | saturation_event);
      saturation_toggle <= saturation_toggle ^ (inverse_start & saturation_flag);
    end
  end

  // Check the schedule and the bank hazards
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (forward_out_start == (timer_active && phase == 6'd4))
        else $error("forward transform output is off the tap-multiply schedule");
      assert (!(update_read && timer_active && phase[0]))
        else $error("update read collides with a tap-multiply read");
      assert (!(update_read && updating && update_read_bank == written_bank && {1'b0, update_read_word} >= words_written))
        else $error("update reads a word that the running update has not written");
      assert (!(read_by_tapmul && updating && read_address[6:5] == written_bank))
        else $error("tap multiply reads the bank that an update writes");
      assert (!(update_start && used_banks[dest_bank]))
        else $error("no free tap bank for the update");
      assert (!(update_write && update_write_bank == active_bank))
        else $error("update writes the active bank");
      assert (!(update_write && host_write) && !(init_write && (update_write || host_write)))
        else $error("tap RAM write port collision");
    end
  end

endmodule

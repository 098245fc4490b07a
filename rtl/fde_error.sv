// Error unit

module fde_error #(
  parameter int INVERSE_OUT = 168,
  parameter int BASE_DEPTH = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      lock_start,
  input  logic [BASE_DEPTH-1:0]      tag_training,
  input  logic [BASE_DEPTH-1:0][7:0] tag_base,
  input  logic [15:0]               equalized_re,
  input  logic [15:0]               equalized_im,
  output logic                      error_start,
  output logic [15:0]               error_re,
  output logic [15:0]               error_im,
  input  logic                      train_request,
  input  logic                      train_write,
  input  logic [7:0]                train_address,
  input  logic [31:0]               train_write_data,
  input  logic                      host_cancel,
  output logic                      train_done,
  output logic [31:0]               train_read_data
);

  // Phase 0 samples the tags, phase 2 starts the error transform 32 cycles before the first error
  localparam int OFFSET = INVERSE_OUT - 32;
  localparam int TAG_LEVEL = (OFFSET - 65) / 64;

  logic        reset_copy [1];
  logic        reset_state;

  logic [5:0]  phase;
  logic [5:0]  phase_copy [1];
  logic        timer_active;

  logic        training_block;
  logic [7:0]  training_base;
  logic        error_reading;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic        read_issued;
  logic        training_load [4];
  logic        training_valid [2];
  logic [31:0] training_word;

  logic        host_pending;
  logic        host_write;
  logic        host_issue;
  logic        host_issued;
  logic        host_read_issued;
  logic        host_returned;
  logic        host_answer [4];

  logic [16:0] difference_re;
  logic [16:0] difference_im;

  fde_replica #(.WIDTH(1), .COPIES(1)) reset_replica (
    .clk (clk),
    .d   (rst),
    .q   (reset_copy)
  );

  assign reset_state = reset_copy[0];

  fde_timer #(.OFFSET(OFFSET)) timer (
    .clk        (clk),
    .rst        (rst),
    .lock_start (lock_start),
    .phase      (phase_copy),
    .active     (timer_active),
    .block_next ()
  );

  assign phase = phase_copy[0];

  // Take the training flag and RAM base of the block
  always_ff @(posedge clk) begin
    if (reset_state) begin
      training_block <= 1'b0;
      error_start <= 1'b0;
    end else begin
      if (timer_active && phase == 6'd0) begin
        training_block <= tag_training[TAG_LEVEL];
      end
      error_start <= timer_active & (phase == 6'd1) & training_block;
    end
  end

  always_ff @(posedge clk) begin
    if (timer_active && phase == 6'd0) begin
      training_base <= tag_base[TAG_LEVEL];
    end
  end

  // Read the 32 training words from phase 31; host accesses use the other cycles
  assign error_reading = timer_active & training_block & (phase >= 6'd30) & (phase <= 6'd61);
  assign host_issue = host_pending & !host_issued & !error_reading;

  always_ff @(posedge clk) begin
    if (reset_state) begin
      ram_enable <= 1'b0;
      read_issued <= 1'b0;
      host_read_issued <= 1'b0;
      host_returned <= 1'b0;
    end else begin
      ram_enable <= error_reading | host_issue;
      read_issued <= error_reading;
      host_read_issued <= host_issue & !host_write;
      host_returned <= host_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (error_reading) begin
      ram_write <= 1'b0;
      ram_address <= training_base + 8'(phase - 6'd30);
    end else begin
      ram_write <= host_write;
      ram_address <= train_address;
    end
    ram_write_data <= train_write_data;
  end

  fde_ram_1p #(.WORDS(256), .BITS(32)) training (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Take the training word with an enable copy for each part, and flag it for the error stage
  fde_replica #(.WIDTH(1), .COPIES(4)) load_replica (
    .clk (clk),
    .d   (read_issued & !reset_state),
    .q   (training_load)
  );

  fde_replica #(.WIDTH(1), .COPIES(2)) valid_replica (
    .clk (clk),
    .d   (training_load[0]),
    .q   (training_valid)
  );

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (training_load[part]) begin
        training_word[8*part +: 8] <= ram_read_data[8*part +: 8];
      end
    end
    for (int part = 0; part < 4; part++) begin
      train_read_data[8*part +: 8] <= host_answer[part] ? ram_read_data[8*part +: 8] : 8'd0;
    end
  end

  // Answer reads with a copy of the return strobe per byte; the value is zero outside that cycle
  fde_replica #(.WIDTH(1), .COPIES(4)) answer_replica (
    .clk (clk),
    .d   (host_read_issued & host_pending & !host_cancel & !reset_state),
    .q   (host_answer)
  );

  // Form sat15s(T - o), or zero outside the 32 errors
  assign difference_re = 17'($signed(training_word[15:0])) - 17'($signed(equalized_re));
  assign difference_im = 17'($signed(training_word[31:16])) - 17'($signed(equalized_im));

  always_ff @(posedge clk) begin
    if (!training_valid[0]) begin
      error_re <= '0;
    end else if ($signed(difference_re) > 17'sd16383) begin
      error_re <= 16'sd16383;
    end else if ($signed(difference_re) < -17'sd16383) begin
      error_re <= -16'sd16383;
    end else begin
      error_re <= difference_re[15:0];
    end
    if (!training_valid[1]) begin
      error_im <= '0;
    end else if ($signed(difference_im) > 17'sd16383) begin
      error_im <= 16'sd16383;
    end else if ($signed(difference_im) < -17'sd16383) begin
      error_im <= -16'sd16383;
    end else begin
      error_im <= difference_im[15:0];
    end
  end

  // Serve TRAIN reads and writes
  always_ff @(posedge clk) begin
    if (reset_state) begin
      host_pending <= 1'b0;
      host_issued <= 1'b0;
      host_write <= 1'b0;
      train_done <= 1'b0;
    end else begin
      train_done <= 1'b0;
      if (host_issue) begin
        host_issued <= 1'b1;
      end
      if (host_cancel) begin
        host_pending <= 1'b0;
        host_issued <= 1'b0;
      end else if (train_request) begin
        host_pending <= 1'b1;
        host_issued <= 1'b0;
        host_write <= train_write;
      end else if (host_issue && host_write) begin
        host_pending <= 1'b0;
        train_done <= 1'b1;
      end else if (host_returned && host_pending) begin
        host_pending <= 1'b0;
        train_done <= 1'b1;
      end
    end
  end

endmodule

// Adaptation engine

module fde_adapt #(
  parameter int FORWARD_LATENCY = 79,
  parameter int FORWARD_OUT = 84,
  parameter int INVERSE_OUT = 168,
  parameter int GRADIENT_START = 217,
  parameter int BASE_DEPTH = 2,
  parameter int TAG_DEPTH = 3
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,
  input  logic                      lock_start [4],
  input  logic                      init_write,
  input  logic [6:0]                init_address,
  input  logic [3:0]                cfg_step,
  input  logic [15:0]               cfg_floor,
  input  logic [TAG_DEPTH-1:0]      tag_training,
  input  logic [TAG_DEPTH-1:0]      tag_first,
  input  logic [TAG_DEPTH-1:0]      tag_update,
  input  logic [BASE_DEPTH-1:0][7:0] tag_base,
  input  logic [TAG_DEPTH-1:0][1:0] tag_bank,
  input  logic [15:0]               spectrum_re,
  input  logic [15:0]               spectrum_im,
  input  logic [15:0]               equalized_re,
  input  logic [15:0]               equalized_im,
  output logic                      update_start,
  output logic                      update_read,
  output logic [4:0]                update_read_word,
  input  logic [63:0]               update_read_data,
  output logic                      update_write,
  output logic [4:0]                update_write_word,
  output logic [55:0]               update_write_data,
  input  logic                      gradient_request,
  input  logic                      train_request,
  input  logic [2:0]                host_op,
  input  logic [7:0]                host_address,
  input  logic [31:0]               host_write_data,
  input  logic                      host_cancel,
  output logic                      adapt_done,
  output logic [31:0]               adapt_read_data
);

  localparam logic [2:0] OP_GRAD_I = 3'd3;
  localparam logic [2:0] OP_GRAD_Q = 3'd4;
  localparam logic [2:0] OP_TRAIN_WRITE = 3'd7;

  // Schedule of a block, in cycles after the lock
  localparam int ERROR_START = INVERSE_OUT - 30;
  localparam int ERROR_OUT = ERROR_START + FORWARD_LATENCY;
  localparam bit ERROR_DELAY = GRADIENT_START != ERROR_OUT;

  // Timers sample the tags at these cycles
  localparam int SPECTRUM_OFFSET = FORWARD_OUT - 2;
  localparam int COMPUTE_OFFSET = GRADIENT_START - 5;
  localparam int ERROR_GATE_OFFSET = ERROR_START - 2;
  localparam int SPECTRUM_LEVEL = (SPECTRUM_OFFSET - 65) / 64;
  localparam int COMPUTE_LEVEL = (COMPUTE_OFFSET - 65) / 64;
  localparam int ERROR_GATE_LEVEL = (ERROR_GATE_OFFSET - 65) / 64;

  // Gates stay open from a cycle before the first clocked register until the last one settles
  localparam int GRADIENT_GATE_CYCLES = GRADIENT_START - FORWARD_OUT + 80;
  localparam int ERROR_GATE_CYCLES = FORWARD_LATENCY + 66;

  function automatic logic [5:0] reverse6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  logic        reset_copy [6];
  logic        reset_gates;
  logic        reset_host;
  logic        reset_units;
  logic        reset_transform;
  logic        reset_timers;
  logic        reset_error_timer;

  logic [5:0]  spectrum_phase [1];
  logic        spectrum_active;
  logic [5:0]  compute_phase [1];
  logic        compute_active;
  logic [5:0]  error_gate_phase [1];
  logic        error_gate_active;

  logic        spectrum_training;
  logic [1:0]  spectrum_bank;
  logic        spectrum_start;
  logic        compute_start;
  logic        compute_first;
  logic        compute_update;
  logic [1:0]  compute_bank;

  logic [8:0]  gradient_remaining;
  logic [8:0]  error_remaining;
  logic        gradient_enable;
  logic        error_enable;
  logic        gradient_clock;
  logic        error_clock;

  logic        error_start;
  logic [15:0] error_re;
  logic [15:0] error_im;
  logic        error_out_start;
  logic [15:0] error_spectrum_re;
  logic [15:0] error_spectrum_im;

  logic        spectra_write_request;
  logic [6:0]  spectra_write_address;
  logic [63:0] spectra_write_data;
  logic        spectra_read_request;
  logic [6:0]  spectra_read_address;
  logic [63:0] spectra_read_data;

  logic        gradient_read_request;
  logic [5:0]  gradient_read_address;
  logic        gradient_write_request;
  logic [5:0]  gradient_write_address;
  logic [63:0] gradient_write_data;
  logic        gradient_ram_read;
  logic [5:0]  gradient_ram_read_address;
  logic        gradient_ram_write;
  logic [5:0]  gradient_ram_write_address;
  logic [63:0] gradient_ram_write_data;
  logic        init_copy [8];
  logic [5:0]  init_address_held;
  logic [63:0] init_word;
  logic [63:0] gradient_read_data;

  logic        unit_update_start;
  logic        unit_update_read;
  logic        unit_update_write;

  logic        host_reading;
  logic        host_issued;
  logic        host_read_issue;
  logic        host_returned [4];
  logic [1:0]  field_next;
  logic [1:0]  field_copy [4];
  logic [31:0] field_value [4];
  logic        gradient_done;
  logic [31:0] gradient_read_value;
  logic        train_done;
  logic [31:0] train_read_data;

  fde_replica #(.WIDTH(1), .COPIES(6)) reset_replica (
    .clk (clk),
    .d   (rst),
    .q   (reset_copy)
  );

  assign reset_gates = reset_copy[0];
  assign reset_host = reset_copy[1];
  assign reset_units = reset_copy[2];
  assign reset_transform = reset_copy[3];
  assign reset_timers = reset_copy[4];
  assign reset_error_timer = reset_copy[5];

  // Follow training blocks on the ungated clock
  fde_timer #(.OFFSET(SPECTRUM_OFFSET)) spectrum_timer (
    .clk        (clk),
    .rst        (reset_timers),
    .lock_start (lock_start[0]),
    .phase      (spectrum_phase),
    .active     (spectrum_active),
    .block_next ()
  );

  fde_timer #(.OFFSET(COMPUTE_OFFSET)) compute_timer (
    .clk        (clk),
    .rst        (reset_timers),
    .lock_start (lock_start[1]),
    .phase      (compute_phase),
    .active     (compute_active),
    .block_next ()
  );

  fde_timer #(.OFFSET(ERROR_GATE_OFFSET)) error_gate_timer (
    .clk        (clk),
    .rst        (reset_error_timer),
    .lock_start (lock_start[2]),
    .phase      (error_gate_phase),
    .active     (error_gate_active),
    .block_next ()
  );

  always_ff @(posedge clk) begin
    if (reset_gates) begin
      spectrum_training <= 1'b0;
      spectrum_start <= 1'b0;
      compute_start <= 1'b0;
      gradient_remaining <= '0;
      error_remaining <= '0;
    end else begin
      if (spectrum_active && spectrum_phase[0] == 6'd0) begin
        spectrum_training <= tag_training[SPECTRUM_LEVEL];
      end
      spectrum_start <= spectrum_active & (spectrum_phase[0] == 6'd1) & spectrum_training;
      compute_start <= compute_active & (compute_phase[0] == 6'd0) & tag_training[COMPUTE_LEVEL];
      if (spectrum_active && spectrum_phase[0] == 6'd0 && tag_training[SPECTRUM_LEVEL]) begin
        gradient_remaining <= 9'(GRADIENT_GATE_CYCLES);
      end else if (gradient_remaining != 9'd0) begin
        gradient_remaining <= gradient_remaining - 1'b1;
      end
      if (error_gate_active && error_gate_phase[0] == 6'd0 && tag_training[ERROR_GATE_LEVEL]) begin
        error_remaining <= 9'(ERROR_GATE_CYCLES);
      end else if (error_remaining != 9'd0) begin
        error_remaining <= error_remaining - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spectrum_active && spectrum_phase[0] == 6'd0) begin
      spectrum_bank <= tag_bank[SPECTRUM_LEVEL];
    end
    compute_first <= tag_first[COMPUTE_LEVEL];
    compute_update <= tag_update[COMPUTE_LEVEL];
    compute_bank <= tag_bank[COMPUTE_LEVEL];
  end

  // Gate the error transform and the gradient unit, open during their own reset
  assign gradient_enable = gradient_remaining != 9'd0;
  assign error_enable = error_remaining != 9'd0;

  fde_clock_gate gradient_gate (
    .clk         (clk),
    .enable      (gradient_enable | reset_gates),
    .test_enable (test_mode),
    .gated_clock (gradient_clock)
  );

  fde_clock_gate error_gate (
    .clk         (clk),
    .enable      (error_enable | reset_gates),
    .test_enable (test_mode),
    .gated_clock (error_clock)
  );

  // Form the errors and keep the training RAM
  fde_error #(
    .INVERSE_OUT (INVERSE_OUT),
    .BASE_DEPTH  (BASE_DEPTH)
  ) error_unit (
    .clk              (clk),
    .rst              (reset_units),
    .lock_start       (lock_start[3]),
    .tag_training     (tag_training[BASE_DEPTH-1:0]),
    .tag_base         (tag_base),
    .equalized_re     (equalized_re),
    .equalized_im     (equalized_im),
    .error_start      (error_start),
    .error_re         (error_re),
    .error_im         (error_im),
    .train_request    (train_request),
    .train_write      (host_op == OP_TRAIN_WRITE),
    .train_address    (host_address),
    .train_write_data (host_write_data),
    .host_cancel      (host_cancel),
    .train_done       (train_done),
    .train_read_data  (train_read_data)
  );

  fde_fft error_transform (
    .clk        (error_clock),
    .ram_clock  (clk),
    .ram_enable (error_enable),
    .rst        (reset_transform),
    .in_start   (error_start),
    .in_re      (error_re),
    .in_im      (error_im),
    .out_start  (error_out_start),
    .out_re     (error_spectrum_re),
    .out_im     (error_spectrum_im)
  );

  // Accumulate gradients and write new taps on the gated clock
  fde_gradient #(
    .ERROR_DELAY (ERROR_DELAY)
  ) gradient_unit (
    .clk                    (gradient_clock),
    .rst                    (reset_units),
    .spectrum_start         (spectrum_start),
    .spectrum_bank          (spectrum_bank),
    .spectrum_re            (spectrum_re),
    .spectrum_im            (spectrum_im),
    .compute_start          (compute_start),
    .compute_first          (compute_first),
    .compute_update         (compute_update),
    .compute_bank           (compute_bank),
    .cfg_step               (cfg_step),
    .cfg_floor              (cfg_floor),
    .error_out_start        (error_out_start),
    .error_re               (error_spectrum_re),
    .error_im               (error_spectrum_im),
    .spectra_write_enable   (spectra_write_request),
    .spectra_write_address  (spectra_write_address),
    .spectra_write_data     (spectra_write_data),
    .spectra_read_enable    (spectra_read_request),
    .spectra_read_address   (spectra_read_address),
    .spectra_read_data      (spectra_read_data),
    .gradient_read_enable   (gradient_read_request),
    .gradient_read_address  (gradient_read_address),
    .gradient_read_data     (gradient_read_data),
    .gradient_write_enable  (gradient_write_request),
    .gradient_write_address (gradient_write_address),
    .gradient_write_data    (gradient_write_data),
    .update_start           (unit_update_start),
    .update_read            (unit_update_read),
    .update_read_word       (update_read_word),
    .update_read_data       (update_read_data),
    .update_write           (unit_update_write),
    .update_write_word      (update_write_word),
    .update_write_data      (update_write_data)
  );

  // Qualify every strobe from the gated unit with its gate
  assign update_start = unit_update_start & gradient_enable;
  assign update_read = unit_update_read & gradient_enable;
  assign update_write = unit_update_write & gradient_enable;

  fde_ram_2p #(.WORDS(128), .BITS(64)) spectra (
    .clk           (clk),
    .read_enable   (spectra_read_request & gradient_enable),
    .read_address  (spectra_read_address),
    .read_data     (spectra_read_data),
    .write_enable  (spectra_write_request & gradient_enable),
    .write_address (spectra_write_address),
    .write_data    (spectra_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Share the gradient RAM between the gradient unit, initialization and host reads
  assign host_read_issue = host_reading & !host_issued;
  assign gradient_ram_read = (gradient_read_request & gradient_enable) | host_read_issue;
  assign gradient_ram_read_address = host_read_issue ? reverse6(host_address[5:0]) : gradient_read_address;

  // Hold the initialization write for a cycle in copies, one per segment of the data word
  fde_replica #(.WIDTH(1), .COPIES(8)) init_replica (
    .clk (clk),
    .d   (init_write & !init_address[6] & !reset_host),
    .q   (init_copy)
  );

  always_ff @(posedge clk) begin
    init_address_held <= init_address[5:0];
  end

  assign init_word = {48'd0, cfg_floor};
  assign gradient_ram_write = (gradient_write_request & gradient_enable) | init_copy[7];
  assign gradient_ram_write_address = init_copy[7] ? init_address_held : gradient_write_address;

  for (genvar segment = 0; segment < 7; segment++) begin : init_segments
    localparam int LOW = 10 * segment;
    localparam int WIDTH = (segment == 6) ? 4 : 10;
    assign gradient_ram_write_data[LOW +: WIDTH] = init_copy[segment] ? init_word[LOW +: WIDTH] : gradient_write_data[LOW +: WIDTH];
  end

  fde_ram_2p #(.WORDS(64), .BITS(64)) gradients (
    .clk           (clk),
    .read_enable   (gradient_ram_read),
    .read_address  (gradient_ram_read_address),
    .read_data     (gradient_read_data),
    .write_enable  (gradient_ram_write),
    .write_address (gradient_ram_write_address),
    .write_data    (gradient_ram_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Serve GRAD_I, GRAD_Q and POWER reads, which the host sends only while adaptation is idle
  always_ff @(posedge clk) begin
    if (reset_host) begin
      host_reading <= 1'b0;
      host_issued <= 1'b0;
      gradient_done <= 1'b0;
    end else begin
      gradient_done <= 1'b0;
      if (host_cancel) begin
        host_reading <= 1'b0;
        host_issued <= 1'b0;
      end else if (gradient_request) begin
        host_reading <= 1'b1;
        host_issued <= 1'b0;
      end else if (host_read_issue) begin
        host_issued <= 1'b1;
      end else if (host_returned[0] && host_reading) begin
        host_reading <= 1'b0;
        host_issued <= 1'b0;
        gradient_done <= 1'b1;
      end
    end
  end

  // Format the word a byte at a time; the value is zero outside the cycle that answers
  fde_replica #(.WIDTH(1), .COPIES(4)) returned_replica (
    .clk (clk),
    .d   (host_read_issue & !reset_host),
    .q   (host_returned)
  );

  assign field_next = gradient_request ? {host_op == OP_GRAD_I, host_op == OP_GRAD_Q} : field_copy[0];

  fde_replica #(.WIDTH(2), .COPIES(4)) field_replica (
    .clk (clk),
    .d   (field_next),
    .q   (field_copy)
  );

  for (genvar part = 0; part < 4; part++) begin : read_bytes
    always_comb begin
      if (field_copy[part][1]) begin
        field_value[part] = {{8{gradient_read_data[63]}}, gradient_read_data[63:40]};
      end else if (field_copy[part][0]) begin
        field_value[part] = {{8{gradient_read_data[39]}}, gradient_read_data[39:16]};
      end else begin
        field_value[part] = {16'd0, gradient_read_data[15:0]};
      end
    end

    always_ff @(posedge clk) begin
      gradient_read_value[8*part +: 8] <= host_returned[part] ? field_value[part][8*part +: 8] : 8'd0;
    end
  end

  assign adapt_done = gradient_done | train_done;
  assign adapt_read_data = gradient_read_value | train_read_data;

  // Check that gated logic only works while its clock runs
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(error_start && !error_enable))
        else $error("error transform starts with its clock gated");
      assert (!(error_out_start && !error_enable))
        else $error("error spectrum leaves with its clock gated");
      assert (!(spectrum_start && !gradient_enable) && !(compute_start && !gradient_enable))
        else $error("gradient unit starts with its clock gated");
      assert (!(host_read_issue && gradient_read_request && gradient_enable))
        else $error("host read collides with the gradient unit");
      assert (COMPUTE_LEVEL >= 1)
        else $error("update flag is sampled before it is final");
    end
  end

endmodule

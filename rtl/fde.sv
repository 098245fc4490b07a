// Adaptive dispersion equalizer

module fde (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        in_valid,
  input  logic        in_train,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_valid,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Latencies of fde_fft and fde_ifft; the units check them against the transforms' start strobes
  localparam int FORWARD_LATENCY = 77;
  localparam int INVERSE_LATENCY = 77;

  // Block schedule, in cycles after the locking sample is on the pins
  localparam int FORWARD_START = 5;
  localparam int FORWARD_OUT = FORWARD_START + FORWARD_LATENCY;
  localparam int INVERSE_START = FORWARD_OUT + 4;
  localparam int INVERSE_OUT = INVERSE_START + INVERSE_LATENCY;
  localparam int ERROR_START = INVERSE_OUT - 30;
  localparam int ERROR_OUT = ERROR_START + FORWARD_LATENCY;
  localparam int GRADIENT_START = ERROR_OUT + (ERROR_OUT - FORWARD_OUT) % 2;
  localparam int UPDATE_START = GRADIENT_START - 3;

  // A block's tags are complete 65 cycles after its first sample, then move one level a block
  localparam int MASK_DEPTH = (INVERSE_OUT + 1 - 65) / 64 + 1;
  localparam int BASE_DEPTH = (INVERSE_OUT - 32 - 65) / 64 + 1;
  localparam int TAG_DEPTH = (GRADIENT_START - 5 - 65) / 64 + 1;
  localparam int BUSY_HOLD = FORWARD_OUT + 256;

  localparam int RESET_UNITS = 9;
  localparam int LOCK_COPIES = 6;

  logic                       reset_released;
  logic                       reset_unit [RESET_UNITS];
  logic                       reset_regs;
  logic                       reset_init;
  logic                       reset_input;
  logic                       reset_forward;
  logic                       reset_tapmul;
  logic                       reset_inverse;
  logic                       reset_output;
  logic                       reset_adapt;
  logic                       reset_host;

  logic                       cfg_strobe;
  logic                       cfg_adapt_enable;
  logic [3:0]                 cfg_shift;
  logic [3:0]                 cfg_step;
  logic [7:0]                 cfg_count;
  logic [7:0]                 cfg_delay;
  logic [15:0]                cfg_floor;
  logic                       cfg_wanted;
  logic                       running;
  logic                       locked;
  logic                       busy;
  logic                       event_update;
  logic                       event_phase;
  logic                       out_saturation_toggle;
  logic                       tap_saturation_toggle;

  logic                       host_request;
  logic [2:0]                 host_op;
  logic [7:0]                 host_address;
  logic [31:0]                host_write_data;
  logic                       host_done;
  logic [31:0]                host_read_data;
  logic                       host_error;
  logic                       host_cancel;
  logic                       tap_request;
  logic                       gradient_request;
  logic                       train_request;
  logic                       tap_done;
  logic [31:0]                tap_read_data;
  logic                       adapt_done;
  logic [31:0]                adapt_read_data;

  logic                       init_write [3];
  logic [6:0]                 init_address [3];
  logic                       lock_start [LOCK_COPIES];
  logic                       adapt_lock_start [4];

  logic [MASK_DEPTH-1:0][31:0] tag_mask;
  logic [TAG_DEPTH-1:0]       tag_training;
  logic [TAG_DEPTH-1:0]       tag_first;
  logic [TAG_DEPTH-1:0]       tag_update;
  logic [BASE_DEPTH-1:0][7:0] tag_base;
  logic [TAG_DEPTH-1:0][1:0]  tag_bank;

  logic                       forward_start;
  logic [15:0]                forward_re;
  logic [15:0]                forward_im;
  logic                       forward_out_start;
  logic [15:0]                spectrum_re;
  logic [15:0]                spectrum_im;
  logic                       inverse_start;
  logic [15:0]                product_re;
  logic [15:0]                product_im;
  logic                       inverse_out_start;
  logic [15:0]                inverse_re;
  logic [15:0]                inverse_im;
  logic [15:0]                equalized_re;
  logic [15:0]                equalized_im;

  logic                       update_start;
  logic                       update_read;
  logic [4:0]                 update_read_word;
  logic [63:0]                update_read_data;
  logic                       update_write;
  logic [4:0]                 update_write_word;
  logic [55:0]                update_write_data;

  // Synchronize the compute reset, then give each unit its own register
  fde_sync #(.STAGES(2)) reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_released)
  );

  fde_replica #(.WIDTH(1), .COPIES(RESET_UNITS)) reset_tree (
    .clk (clk),
    .d   (!reset_released),
    .q   (reset_unit)
  );

  assign reset_regs = reset_unit[0];
  assign reset_init = reset_unit[1];
  assign reset_input = reset_unit[2];
  assign reset_forward = reset_unit[3];
  assign reset_tapmul = reset_unit[4];
  assign reset_inverse = reset_unit[5];
  assign reset_output = reset_unit[6];
  assign reset_adapt = reset_unit[7];
  assign reset_host = reset_unit[8];

  // Registers and the clock crossing
  fde_regs regs (
    .pclk             (pclk),
    .presetn          (presetn),
    .apb_sel          (apb_sel),
    .apb_enable       (apb_enable),
    .apb_write        (apb_write),
    .apb_addr         (apb_addr),
    .apb_wdata        (apb_wdata),
    .apb_rdata        (apb_rdata),
    .apb_ready        (apb_ready),
    .apb_slverr       (apb_slverr),
    .irq              (irq),
    .clk              (clk),
    .crst             (reset_regs),
    .running          (running),
    .locked           (locked),
    .busy             (busy),
    .cfg_wanted       (cfg_wanted),
    .event_update     (event_update),
    .event_phase      (event_phase),
    .out_saturation_toggle (out_saturation_toggle),
    .tap_saturation_toggle (tap_saturation_toggle),
    .cfg_strobe       (cfg_strobe),
    .cfg_adapt_enable (cfg_adapt_enable),
    .cfg_shift        (cfg_shift),
    .cfg_step         (cfg_step),
    .cfg_count        (cfg_count),
    .cfg_delay        (cfg_delay),
    .cfg_floor        (cfg_floor),
    .host_request     (host_request),
    .host_op          (host_op),
    .host_address     (host_address),
    .host_write_data  (host_write_data),
    .host_done        (host_done),
    .host_read_data   (host_read_data),
    .host_error       (host_error),
    .host_cancel      (host_cancel)
  );

  fde_host host (
    .clk              (clk),
    .rst              (reset_host),
    .host_request     (host_request),
    .host_op          (host_op),
    .host_cancel      (host_cancel),
    .busy             (busy),
    .tap_request      (tap_request),
    .gradient_request (gradient_request),
    .train_request    (train_request),
    .tap_done         (tap_done),
    .tap_read_data    (tap_read_data),
    .adapt_done       (adapt_done),
    .adapt_read_data  (adapt_read_data),
    .host_done        (host_done),
    .host_read_data   (host_read_data),
    .host_error       (host_error)
  );

  // Initialization pass after each compute reset
  fde_init #(.COPIES(3)) init (
    .clk          (clk),
    .rst          (reset_init),
    .cfg_strobe   (cfg_strobe),
    .cfg_wanted   (cfg_wanted),
    .running      (running),
    .init_write   (init_write),
    .init_address (init_address)
  );

  // Sample path
  fde_input #(
    .MASK_DEPTH  (MASK_DEPTH),
    .BASE_DEPTH  (BASE_DEPTH),
    .TAG_DEPTH   (TAG_DEPTH),
    .BUSY_HOLD   (BUSY_HOLD),
    .LOCK_COPIES (LOCK_COPIES)
  ) input_stage (
    .clk              (clk),
    .rst              (reset_input),
    .in_i             (in_i),
    .in_q             (in_q),
    .in_valid         (in_valid),
    .in_train         (in_train),
    .running          (running),
    .host_cancel      (host_cancel),
    .cfg_adapt_enable (cfg_adapt_enable),
    .cfg_count        (cfg_count),
    .cfg_delay        (cfg_delay),
    .init_write       (init_write[0]),
    .init_address     (init_address[0]),
    .lock_start       (lock_start),
    .locked           (locked),
    .busy             (busy),
    .event_phase      (event_phase),
    .forward_start    (forward_start),
    .forward_re       (forward_re),
    .forward_im       (forward_im),
    .tag_mask         (tag_mask),
    .tag_training     (tag_training),
    .tag_first        (tag_first),
    .tag_update       (tag_update),
    .tag_base         (tag_base),
    .tag_bank         (tag_bank)
  );

  fde_fft forward_transform (
    .clk        (clk),
    .ram_clock  (clk),
    .ram_enable (1'b1),
    .rst        (reset_forward),
    .in_start   (forward_start),
    .in_re      (forward_re),
    .in_im      (forward_im),
    .out_start  (forward_out_start),
    .out_re     (spectrum_re),
    .out_im     (spectrum_im)
  );

  fde_tapmul #(
    .FORWARD_OUT  (FORWARD_OUT),
    .UPDATE_START (UPDATE_START)
  ) tap_multiply (
    .clk               (clk),
    .rst               (reset_tapmul),
    .lock_start        (lock_start[0]),
    .init_write        (init_write[1]),
    .init_address      (init_address[1]),
    .forward_out_start (forward_out_start),
    .spectrum_re       (spectrum_re),
    .spectrum_im       (spectrum_im),
    .inverse_start     (inverse_start),
    .product_re        (product_re),
    .product_im        (product_im),
    .update_start      (update_start),
    .update_read       (update_read),
    .update_read_word  (update_read_word),
    .update_read_data  (update_read_data),
    .update_write      (update_write),
    .update_write_word (update_write_word),
    .update_write_data (update_write_data),
    .tap_request       (tap_request),
    .host_op           (host_op),
    .host_bin          (host_address[5:0]),
    .host_write_data   (host_write_data),
    .host_cancel       (host_cancel),
    .tap_done          (tap_done),
    .tap_read_data     (tap_read_data),
    .event_update      (event_update),
    .saturation_toggle (tap_saturation_toggle)
  );

  fde_ifft inverse_transform (
    .clk       (clk),
    .rst       (reset_inverse),
    .in_start  (inverse_start),
    .in_re     (product_re),
    .in_im     (product_im),
    .out_start (inverse_out_start),
    .out_re    (inverse_re),
    .out_im    (inverse_im)
  );

  fde_output #(
    .INVERSE_OUT (INVERSE_OUT),
    .MASK_DEPTH  (MASK_DEPTH)
  ) output_stage (
    .clk               (clk),
    .rst               (reset_output),
    .host_cancel       (host_cancel),
    .lock_start        (lock_start[1]),
    .cfg_shift         (cfg_shift),
    .inverse_out_start (inverse_out_start),
    .inverse_re        (inverse_re),
    .inverse_im        (inverse_im),
    .tag_mask          (tag_mask),
    .equalized_re      (equalized_re),
    .equalized_im      (equalized_im),
    .out_i             (out_i),
    .out_q             (out_q),
    .out_valid         (out_valid),
    .saturation_toggle (out_saturation_toggle)
  );

  // Adaptation
  assign adapt_lock_start[0] = lock_start[2];
  assign adapt_lock_start[1] = lock_start[3];
  assign adapt_lock_start[2] = lock_start[4];
  assign adapt_lock_start[3] = lock_start[5];

  fde_adapt #(
    .FORWARD_LATENCY (FORWARD_LATENCY),
    .FORWARD_OUT     (FORWARD_OUT),
    .INVERSE_OUT     (INVERSE_OUT),
    .GRADIENT_START  (GRADIENT_START),
    .BASE_DEPTH      (BASE_DEPTH),
    .TAG_DEPTH       (TAG_DEPTH)
  ) adapt (
    .clk               (clk),
    .rst               (reset_adapt),
    .test_mode         (test_mode),
    .lock_start        (adapt_lock_start),
    .init_write        (init_write[2]),
    .init_address      (init_address[2]),
    .cfg_step          (cfg_step),
    .cfg_floor         (cfg_floor),
    .tag_training      (tag_training),
    .tag_first         (tag_first),
    .tag_update        (tag_update),
    .tag_base          (tag_base),
    .tag_bank          (tag_bank),
    .spectrum_re       (spectrum_re),
    .spectrum_im       (spectrum_im),
    .equalized_re      (equalized_re),
    .equalized_im      (equalized_im),
    .update_start      (update_start),
    .update_read       (update_read),
    .update_read_word  (update_read_word),
    .update_read_data  (update_read_data),
    .update_write      (update_write),
    .update_write_word (update_write_word),
    .update_write_data (update_write_data),
    .gradient_request  (gradient_request),
    .train_request     (train_request),
    .host_op           (host_op),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .host_cancel       (host_cancel),
    .adapt_done        (adapt_done),
    .adapt_read_data   (adapt_read_data)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule

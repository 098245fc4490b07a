// APB side of the register file

module fde_regs_apb (
  input  logic        pclk,
  input  logic        presetn_synced,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,
  input  logic        running_synced,
  input  logic        locked_synced,
  input  logic        busy_synced,
  input  logic        cfg_wanted_synced,
  input  logic        update_toggle_synced,
  input  logic        phase_toggle_synced,
  input  logic        out_saturation_synced,
  input  logic        tap_saturation_synced,
  input  logic        acknowledge_synced,
  output logic        request,
  output logic        job_config,
  output logic [2:0]  job_op,
  output logic [7:0]  job_address,
  output logic [31:0] job_write_data,
  output logic        send_adapt_enable,
  output logic [3:0]  send_shift,
  output logic [3:0]  send_step,
  output logic [7:0]  send_count,
  output logic [7:0]  send_delay,
  output logic [15:0] send_floor,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTITY = 32'h4644_0040;

  localparam logic [2:0] OP_TAP_READ    = 3'd0;
  localparam logic [2:0] OP_TAP_WRITE   = 3'd1;
  localparam logic [2:0] OP_COMMIT      = 3'd2;
  localparam logic [2:0] OP_GRAD_I_READ = 3'd3;
  localparam logic [2:0] OP_GRAD_Q_READ = 3'd4;
  localparam logic [2:0] OP_POWER_READ  = 3'd5;
  localparam logic [2:0] OP_TRAIN_READ  = 3'd6;
  localparam logic [2:0] OP_TRAIN_WRITE = 3'd7;

  // Reset tree
  // Five copies keep every reset register at 24 loads or fewer: two for the configuration,
  // one for control and two for the read data.
  logic [0:0] apb_reset [5];

  fde_replica #(
    .WIDTH  (1),
    .COPIES (5)
  ) reset_copy (
    .clk (pclk),
    .d   (~presetn_synced),
    .q   (apb_reset)
  );

  // Configuration registers
  logic        adapt_enable;
  logic [3:0]  shift;
  logic [3:0]  step;
  logic [7:0]  count;
  logic [7:0]  delay;
  logic [15:0] floor;

  // Interrupt and transfer state
  logic [4:0] irq_status;
  logic [4:0] irq_enable;
  logic       transfer_active;
  logic       job_pending;
  logic       config_dirty;

  // Decode the transfer in its first cycle
  logic       start;
  logic       aligned;
  logic [5:0] word;
  logic       local_region;
  logic       local_mapped;
  logic       tap_region;
  logic       grad_i_region;
  logic       grad_q_region;
  logic       power_region;
  logic       train_region;
  logic       commit_write;

  assign start         = apb_sel & ~transfer_active & ~apb_reset[2];
  assign aligned       = apb_addr[1:0] == 2'b00;
  assign word          = apb_addr[7:2];
  assign local_region  = aligned & (apb_addr[11:8] == 4'h0);
  assign local_mapped  = local_region & (word <= 6'd10);
  assign tap_region    = aligned & (apb_addr[11:8] == 4'h1);
  assign grad_i_region = aligned & (apb_addr[11:8] == 4'h2);
  assign grad_q_region = aligned & (apb_addr[11:8] == 4'h3);
  assign power_region  = aligned & (apb_addr[11:8] == 4'h4);
  assign train_region  = aligned & (apb_addr[11:10] == 2'b10);
  assign commit_write  = local_region & (word == 6'd10) & apb_write;

  // Classify handshake jobs
  logic       job_start;
  logic [2:0] op;
  logic [7:0] address;
  logic       job_refused;

  always_comb begin
    job_start = 1'b1;
    op        = OP_TAP_READ;
    address   = {2'b00, word};
    if (tap_region) begin
      op = apb_write ? OP_TAP_WRITE : OP_TAP_READ;
    end else if (grad_i_region & ~apb_write) begin
      op = OP_GRAD_I_READ;
    end else if (grad_q_region & ~apb_write) begin
      op = OP_GRAD_Q_READ;
    end else if (power_region & ~apb_write) begin
      op = OP_POWER_READ;
    end else if (train_region) begin
      op      = apb_write ? OP_TRAIN_WRITE : OP_TRAIN_READ;
      address = apb_addr[9:2];
    end else if (commit_write) begin
      op      = OP_COMMIT;
      address = 8'd0;
    end else begin
      job_start = 1'b0;
    end
  end

  // Refuse jobs that the compute side must not see
  always_comb begin
    job_refused = ~running_synced;
    if (op == OP_TAP_WRITE || op == OP_COMMIT || op == OP_GRAD_I_READ || op == OP_GRAD_Q_READ || op == OP_POWER_READ) begin
      job_refused = job_refused | adapt_enable | busy_synced;
    end
  end

  // Read local registers
  logic [31:0] local_data;

  always_comb begin
    case (word)
      6'd0:    local_data = IDENTITY;
      6'd1:    local_data = {31'd0, adapt_enable};
      6'd2:    local_data = {28'd0, shift};
      6'd3:    local_data = {28'd0, step};
      6'd4:    local_data = {24'd0, count};
      6'd5:    local_data = {24'd0, delay};
      6'd6:    local_data = {16'd0, floor};
      6'd7:    local_data = {29'd0, busy_synced, locked_synced, running_synced};
      6'd8:    local_data = {27'd0, irq_status};
      6'd9:    local_data = {27'd0, irq_enable};
      default: local_data = 32'd0;
    endcase
  end

  // Write local registers
  logic config_write;

  assign config_write = start & apb_write & local_region & (word >= 6'd1) & (word <= 6'd6);

  always_ff @(posedge pclk) begin
    if (apb_reset[0]) begin
      adapt_enable <= 1'b0;
      shift        <= 4'd7;
      step         <= 4'd4;
      count        <= 8'd7;
    end else if (start & apb_write & local_region) begin
      case (word)
        6'd1:    adapt_enable <= apb_wdata[0];
        6'd2:    shift <= apb_wdata[3:0];
        6'd3:    step <= apb_wdata[3:0];
        6'd4:    count <= apb_wdata[7:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset[1]) begin
      delay <= 8'd16;
      floor <= 16'd64;
    end else if (start & apb_write & local_region) begin
      case (word)
        6'd5:    delay <= apb_wdata[7:0];
        6'd6:    floor <= apb_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Detect events
  // The previous values follow the synchronizers without reset, so an edge seen during reset is dropped.
  logic       update_toggle_previous;
  logic       phase_toggle_previous;
  logic       running_previous;
  logic       out_saturation_previous;
  logic       tap_saturation_previous;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  always_ff @(posedge pclk) begin
    update_toggle_previous <= update_toggle_synced;
    phase_toggle_previous  <= phase_toggle_synced;
    running_previous       <= running_synced;
    out_saturation_previous <= out_saturation_synced;
    tap_saturation_previous <= tap_saturation_synced;
  end

  assign irq_set[0] = update_toggle_synced ^ update_toggle_previous;
  assign irq_set[1] = phase_toggle_synced ^ phase_toggle_previous;
  assign irq_set[2] = running_synced & ~running_previous;
  assign irq_set[3] = out_saturation_synced ^ out_saturation_previous;
  assign irq_set[4] = tap_saturation_synced ^ tap_saturation_previous;
  assign irq_clear  = (start & apb_write & local_region & (word == 6'd8)) ? apb_wdata[4:0] : 5'd0;

  // Update interrupt registers
  always_ff @(posedge pclk) begin
    if (apb_reset[2]) begin
      irq_status <= 5'd0;
      irq_enable <= 5'd0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (start & apb_write & local_region & (word == 6'd9)) begin
        irq_enable <= apb_wdata[4:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // Send jobs through the handshake
  // A pending configuration goes first, so a configuration write reaches the compute side before
  // any later job. A new request rises only while the acknowledge is low, so a late acknowledge
  // from a job cut short by reset cannot answer the next one. After an aborted job the request
  // is low for one cycle only, which the compute side sees because its clock is far faster.
  logic send_config;
  logic send_job;
  logic job_answered;
  logic job_aborted;

  assign send_config  = ~request & ~acknowledge_synced & (config_dirty | cfg_wanted_synced);
  assign send_job     = ~request & ~acknowledge_synced & ~send_config & job_pending & running_synced;
  assign job_answered = request & ~job_config & acknowledge_synced;
  assign job_aborted  = job_pending & ~running_synced & ~job_answered;

  always_ff @(posedge pclk) begin
    if (apb_reset[2]) begin
      request      <= 1'b0;
      config_dirty <= 1'b1;
    end else begin
      if (send_config | send_job) begin
        request <= 1'b1;
      end else if (request & acknowledge_synced) begin
        request <= 1'b0;
      end else if (request & ~job_config & ~running_synced) begin
        request <= 1'b0;
      end
      if (config_write) begin
        config_dirty <= 1'b1;
      end else if (send_config) begin
        config_dirty <= 1'b0;
      end
    end
  end

  // Hold the job while the request is high
  always_ff @(posedge pclk) begin
    if (send_config | send_job) begin
      job_config <= send_config;
    end
  end

  always_ff @(posedge pclk) begin
    if (send_config) begin
      send_adapt_enable <= adapt_enable;
      send_shift        <= shift;
      send_step         <= step;
      send_count        <= count;
      send_delay        <= delay;
      send_floor        <= floor;
    end
  end

  always_ff @(posedge pclk) begin
    if (start & job_start & ~job_refused) begin
      job_op         <= op;
      job_address    <= address;
      job_write_data <= apb_wdata;
    end
  end

  // Track the transfer
  // A transfer is decoded in its setup cycle, so that a local register answers in the first
  // access cycle. One that first appears in an access cycle, as it can right after reset, is
  // decoded there and answered one cycle later.
  logic complete;
  logic answer;
  logic answer_error;

  assign complete     = apb_sel & apb_enable & apb_ready;
  assign answer       = (start & ~(job_start & ~job_refused)) | job_answered | job_aborted;
  assign answer_error = (start & ((job_start & job_refused) | ~(job_start | local_mapped | grad_i_region | grad_q_region | power_region)))
                      | (job_answered & response_error)
                      | job_aborted;

  always_ff @(posedge pclk) begin
    if (apb_reset[2]) begin
      transfer_active <= 1'b0;
      job_pending     <= 1'b0;
      apb_ready       <= 1'b0;
      apb_slverr      <= 1'b0;
    end else begin
      if (start) begin
        transfer_active <= 1'b1;
      end else if (complete) begin
        transfer_active <= 1'b0;
      end
      if (start & job_start & ~job_refused) begin
        job_pending <= 1'b1;
      end else if (job_answered | job_aborted) begin
        job_pending <= 1'b0;
      end
      if (answer) begin
        apb_ready  <= 1'b1;
        apb_slverr <= answer_error;
      end else if (complete) begin
        apb_ready  <= 1'b0;
        apb_slverr <= 1'b0;
      end
    end
  end

  // Return read data
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    if (start & ~apb_write & local_mapped) begin
      read_data = local_data;
    end else if (job_answered & ~response_error) begin
      read_data = response_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset[3]) begin
      apb_rdata[15:0] <= 16'd0;
    end else if (start | job_answered | job_aborted) begin
      apb_rdata[15:0] <= read_data[15:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset[4]) begin
      apb_rdata[31:16] <= 16'd0;
    end else if (start | job_answered | job_aborted) begin
      apb_rdata[31:16] <= read_data[31:16];
    end
  end

endmodule

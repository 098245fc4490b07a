// Compute side of the register handshake

module fde_regs_host (
  input  logic        clk,
  input  logic        crst,
  input  logic        presetn_synced,
  input  logic        request_synced,
  input  logic        job_config,
  input  logic [2:0]  job_op,
  input  logic [7:0]  job_address,
  input  logic [31:0] job_write_data,
  input  logic        send_adapt_enable,
  input  logic [3:0]  send_shift,
  input  logic [3:0]  send_step,
  input  logic [7:0]  send_count,
  input  logic [7:0]  send_delay,
  input  logic [15:0] send_floor,
  output logic        acknowledge,
  output logic [31:0] response_data,
  output logic        response_error,
  input  logic        running,
  input  logic        locked,
  input  logic        busy,
  input  logic        cfg_wanted,
  output logic [3:0]  status,
  input  logic        event_update,
  input  logic        event_phase,
  output logic        update_toggle,
  output logic        phase_toggle,
  output logic        cfg_strobe,
  output logic        cfg_adapt_enable,
  output logic [3:0]  cfg_shift,
  output logic [3:0]  cfg_step,
  output logic [7:0]  cfg_count,
  output logic [7:0]  cfg_delay,
  output logic [15:0] cfg_floor,
  output logic        host_request,
  output logic [2:0]  host_op,
  output logic [7:0]  host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic [31:0] host_read_data,
  input  logic        host_error,
  output logic        host_cancel
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    FORWARD,
    ANSWER
  } state_t;

  // Reset tree
  // Copy 0 resets the control flops, and copies 1 to 3 the configuration.
  logic [0:0] host_reset [4];

  fde_replica #(
    .WIDTH  (1),
    .COPIES (4)
  ) reset_copy (
    .clk (clk),
    .d   (crst),
    .q   (host_reset)
  );

  // Register the cancel
  // One copy goes to the units and one stays here, so the synchronizer drives two loads.
  logic cancel;

  always_ff @(posedge clk) begin
    cancel      <= ~presetn_synced;
    host_cancel <= ~presetn_synced;
  end

  // Arm after a cancel once the request is low
  // The compute reset leaves this flop alone, so a configuration request that was
  // already high is still served after it.
  logic armed;

  always_ff @(posedge clk) begin
    if (cancel) begin
      armed <= 1'b0;
    end else if (~request_synced) begin
      armed <= 1'b1;
    end
  end

  // Mark a configuration request as sent after the compute reset
  // One that was already high when the reset ended holds values from before, so it is applied
  // without starting the initialization pass, and the APB side sends again for cfg_wanted.
  logic config_fresh;

  always_ff @(posedge clk) begin
    if (host_reset[0]) begin
      config_fresh <= 1'b0;
    end else if (~request_synced) begin
      config_fresh <= 1'b1;
    end
  end

  // Take a request
  // Each load enable and the done flag are copied, so that no copy drives more than 24 loads.
  // Copy 0 steps the handshake, and every other copy enables a byte or less. A configuration
  // waits while the initialization pass runs, so that the pass writes one floor.
  state_t     state;
  logic       take;
  logic [0:0] load_config [6];
  logic [0:0] load_job [6];
  logic [0:0] done_delayed [5];

  assign take = (state == IDLE) & ~host_reset[0] & request_synced & armed & ~cancel & (running | (job_config & cfg_wanted));

  fde_replica #(
    .WIDTH  (1),
    .COPIES (6)
  ) load_config_copy (
    .clk (clk),
    .d   (take & job_config),
    .q   (load_config)
  );

  fde_replica #(
    .WIDTH  (1),
    .COPIES (6)
  ) load_job_copy (
    .clk (clk),
    .d   (take & ~job_config),
    .q   (load_job)
  );

  fde_replica #(
    .WIDTH  (1),
    .COPIES (5)
  ) done_copy (
    .clk (clk),
    .d   (host_done & (state == FORWARD)),
    .q   (done_delayed)
  );

  // Step the handshake
  always_ff @(posedge clk) begin
    if (host_reset[0]) begin
      state        <= IDLE;
      acknowledge  <= 1'b0;
      cfg_strobe   <= 1'b0;
      host_request <= 1'b0;
    end else begin
      cfg_strobe   <= load_config[0] & config_fresh;
      host_request <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (cancel) begin
            state <= IDLE;
          end else if (load_config[0]) begin
            acknowledge <= 1'b1;
            state       <= ANSWER;
          end else if (presetn_synced) begin
            host_request <= 1'b1;
            state        <= FORWARD;
          end else begin
            state <= IDLE;
          end
        end
        FORWARD: begin
          if (cancel) begin
            state <= IDLE;
          end else if (done_delayed[0]) begin
            acknowledge <= 1'b1;
            state       <= ANSWER;
          end
        end
        ANSWER: begin
          if (cancel | ~request_synced) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // Apply the configuration
  always_ff @(posedge clk) begin
    if (host_reset[1]) begin
      cfg_adapt_enable <= 1'b0;
      cfg_shift        <= 4'd7;
      cfg_step         <= 4'd4;
    end else if (load_config[1]) begin
      cfg_adapt_enable <= send_adapt_enable;
      cfg_shift        <= send_shift;
      cfg_step         <= send_step;
    end
  end

  always_ff @(posedge clk) begin
    if (host_reset[1]) begin
      cfg_count <= 8'd7;
    end else if (load_config[2]) begin
      cfg_count <= send_count;
    end
  end

  always_ff @(posedge clk) begin
    if (host_reset[2]) begin
      cfg_delay <= 8'd16;
    end else if (load_config[3]) begin
      cfg_delay <= send_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (host_reset[2]) begin
      cfg_floor[7:0] <= 8'd64;
    end else if (load_config[4]) begin
      cfg_floor[7:0] <= send_floor[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (host_reset[3]) begin
      cfg_floor[15:8] <= 8'd0;
    end else if (load_config[5]) begin
      cfg_floor[15:8] <= send_floor[15:8];
    end
  end

  // Capture the job
  always_ff @(posedge clk) begin
    if (load_job[0]) begin
      host_op <= job_op;
    end
  end

  always_ff @(posedge clk) begin
    if (load_job[1]) begin
      host_address <= job_address;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : job_bytes
    always_ff @(posedge clk) begin
      if (load_job[2+part]) begin
        host_write_data[8*part +: 8] <= job_write_data[8*part +: 8];
      end
    end
  end

  // Hold the answer while the acknowledge is high
  // The answer is staged one cycle so that the enables come from local copies of host_done.
  logic [31:0] staged_data;
  logic        staged_error;

  always_ff @(posedge clk) begin
    staged_data  <= host_read_data;
    staged_error <= host_error;
  end

  always_ff @(posedge clk) begin
    if (done_delayed[1]) begin
      response_error <= staged_error;
    end
  end

  for (genvar part = 0; part < 4; part++) begin : response_bytes
    always_ff @(posedge clk) begin
      if (done_delayed[1+part]) begin
        response_data[8*part +: 8] <= staged_data[8*part +: 8];
      end
    end
  end

  // Register the status levels
  // The synchronizers in the APB clock then see flop outputs only, never a glitch of the logic
  // that forms these levels.
  always_ff @(posedge clk) begin
    status <= {cfg_wanted, busy, locked, running};
  end

  // Toggle on events
  // The cancel clears the toggles, and the APB side ignores edges while it is in reset,
  // so the compute reset alone never makes a false interrupt.
  always_ff @(posedge clk) begin
    if (cancel) begin
      update_toggle <= 1'b0;
      phase_toggle  <= 1'b0;
    end else begin
      update_toggle <= update_toggle ^ event_update;
      phase_toggle  <= phase_toggle ^ event_phase;
    end
  end

endmodule

// Register file and clock crossing

module fde_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        irq,
  input  logic        clk,
  input  logic        crst,
  input  logic        running,
  input  logic        locked,
  input  logic        busy,
  input  logic        cfg_wanted,
  input  logic        event_update,
  input  logic        event_phase,
  input  logic        out_saturation_toggle,
  input  logic        tap_saturation_toggle,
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

  logic        presetn_apb;
  logic [3:0]  status;
  logic        presetn_host;
  logic        running_synced;
  logic        locked_synced;
  logic        busy_synced;
  logic        cfg_wanted_synced;
  logic        update_toggle;
  logic        update_toggle_synced;
  logic        phase_toggle;
  logic        phase_toggle_synced;
  logic        out_saturation_synced;
  logic        tap_saturation_synced;
  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic        job_config;
  logic [2:0]  job_op;
  logic [7:0]  job_address;
  logic [31:0] job_write_data;
  logic        send_adapt_enable;
  logic [3:0]  send_shift;
  logic [3:0]  send_step;
  logic [7:0]  send_count;
  logic [7:0]  send_delay;
  logic [15:0] send_floor;
  logic [31:0] response_data;
  logic        response_error;

  // Synchronize the APB reset into both clocks
  fde_sync presetn_apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_apb)
  );

  fde_sync presetn_host_sync (
    .clk (clk),
    .d   (presetn),
    .q   (presetn_host)
  );

  // Bring compute status into the APB clock
  fde_sync running_sync (
    .clk (pclk),
    .d   (status[0]),
    .q   (running_synced)
  );

  fde_sync locked_sync (
    .clk (pclk),
    .d   (status[1]),
    .q   (locked_synced)
  );

  fde_sync busy_sync (
    .clk (pclk),
    .d   (status[2]),
    .q   (busy_synced)
  );

  fde_sync cfg_wanted_sync (
    .clk (pclk),
    .d   (status[3]),
    .q   (cfg_wanted_synced)
  );

  fde_sync update_sync (
    .clk (pclk),
    .d   (update_toggle),
    .q   (update_toggle_synced)
  );

  fde_sync phase_sync (
    .clk (pclk),
    .d   (phase_toggle),
    .q   (phase_toggle_synced)
  );

  fde_sync out_saturation_sync (
    .clk (pclk),
    .d   (out_saturation_toggle),
    .q   (out_saturation_synced)
  );

  fde_sync tap_saturation_sync (
    .clk (pclk),
    .d   (tap_saturation_toggle),
    .q   (tap_saturation_synced)
  );

  // Cross the handshake both ways
  fde_sync request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  fde_sync acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  // APB side
  fde_regs_apb apb (
    .pclk                 (pclk),
    .presetn_synced       (presetn_apb),
    .apb_sel              (apb_sel),
    .apb_enable           (apb_enable),
    .apb_write            (apb_write),
    .apb_addr             (apb_addr),
    .apb_wdata            (apb_wdata),
    .apb_rdata            (apb_rdata),
    .apb_ready            (apb_ready),
    .apb_slverr           (apb_slverr),
    .irq                  (irq),
    .running_synced       (running_synced),
    .locked_synced        (locked_synced),
    .busy_synced          (busy_synced),
    .cfg_wanted_synced    (cfg_wanted_synced),
    .update_toggle_synced (update_toggle_synced),
    .phase_toggle_synced  (phase_toggle_synced),
    .out_saturation_synced (out_saturation_synced),
    .tap_saturation_synced (tap_saturation_synced),
    .acknowledge_synced   (acknowledge_synced),
    .request              (request),
    .job_config           (job_config),
    .job_op               (job_op),
    .job_address          (job_address),
    .job_write_data       (job_write_data),
    .send_adapt_enable    (send_adapt_enable),
    .send_shift           (send_shift),
    .send_step            (send_step),
    .send_count           (send_count),
    .send_delay           (send_delay),
    .send_floor           (send_floor),
    .response_data        (response_data),
    .response_error       (response_error)
  );

  // Compute side
  fde_regs_host host (
    .clk               (clk),
    .crst              (crst),
    .presetn_synced    (presetn_host),
    .request_synced    (request_synced),
    .job_config        (job_config),
    .job_op            (job_op),
    .job_address       (job_address),
    .job_write_data    (job_write_data),
    .send_adapt_enable (send_adapt_enable),
    .send_shift        (send_shift),
    .send_step         (send_step),
    .send_count        (send_count),
    .send_delay        (send_delay),
    .send_floor        (send_floor),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error),
    .running           (running),
    .locked            (locked),
    .busy              (busy),
    .cfg_wanted        (cfg_wanted),
    .status            (status),
    .event_update      (event_update),
    .event_phase       (event_phase),
    .update_toggle     (update_toggle),
    .phase_toggle      (phase_toggle),
    .cfg_strobe        (cfg_strobe),
    .cfg_adapt_enable  (cfg_adapt_enable),
    .cfg_shift         (cfg_shift),
    .cfg_step          (cfg_step),
    .cfg_count         (cfg_count),
    .cfg_delay         (cfg_delay),
    .cfg_floor         (cfg_floor),
    .host_request      (host_request),
    .host_op           (host_op),
    .host_address      (host_address),
    .host_write_data   (host_write_data),
    .host_done         (host_done),
    .host_read_data    (host_read_data),
    .host_error        (host_error),
    .host_cancel       (host_cancel)
  );

endmodule

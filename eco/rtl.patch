--- a/rtl/fde.sv
+++ b/rtl/fde.sv
@@ -75,6 +75,8 @@
   logic                       busy;
   logic                       event_update;
   logic                       event_phase;
+  logic                       out_saturation_toggle;
+  logic                       tap_saturation_toggle;
 
   logic                       host_request;
   logic [2:0]                 host_op;
@@ -171,6 +173,8 @@
     .cfg_wanted       (cfg_wanted),
     .event_update     (event_update),
     .event_phase      (event_phase),
+    .out_saturation_toggle (out_saturation_toggle),
+    .tap_saturation_toggle (tap_saturation_toggle),
     .cfg_strobe       (cfg_strobe),
     .cfg_adapt_enable (cfg_adapt_enable),
     .cfg_shift        (cfg_shift),
@@ -295,7 +299,8 @@
     .host_cancel       (host_cancel),
     .tap_done          (tap_done),
     .tap_read_data     (tap_read_data),
-    .event_update      (event_update)
+    .event_update      (event_update),
+    .saturation_toggle (tap_saturation_toggle)
   );
 
   fde_ifft inverse_transform (
@@ -315,6 +320,7 @@
   ) output_stage (
     .clk               (clk),
     .rst               (reset_output),
+    .host_cancel       (host_cancel),
     .lock_start        (lock_start[1]),
     .cfg_shift         (cfg_shift),
     .inverse_out_start (inverse_out_start),
@@ -325,7 +331,8 @@
     .equalized_im      (equalized_im),
     .out_i             (out_i),
     .out_q             (out_q),
-    .out_valid         (out_valid)
+    .out_valid         (out_valid),
+    .saturation_toggle (out_saturation_toggle)
   );
 
   // Adaptation
--- a/rtl/fde_output.sv
+++ b/rtl/fde_output.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                       clk,
   input  logic                       rst,
+  input  logic                       host_cancel,
   input  logic                       lock_start,
   input  logic [3:0]                 cfg_shift,
   input  logic                       inverse_out_start,
@@ -16,7 +17,8 @@
   output logic [15:0]                equalized_im,
   output logic [15:0]                out_i,
   output logic [15:0]                out_q,
-  output logic                       out_valid
+  output logic                       out_valid,
+  output logic                       saturation_toggle
 );
 
   // The first sample of a block is written at phase 0 and leaves at phase 1
@@ -262,6 +264,29 @@
     end
   end
 
+  // Flag saturated parts of the samples sent in each block
+  // A part at 0x7FFF or 0x8000 counts, which also catches one that lands there without clipping.
+  logic out_i_clipped;
+  logic out_q_clipped;
+  logic saturation_event;
+  logic saturation_flag;
+
+  assign out_i_clipped = (out_i == 16'h7FFF) | (out_i == 16'h8000);
+  assign out_q_clipped = (out_q == 16'h7FFF) | (out_q == 16'h8000);
+  assign saturation_event = out_valid & (out_i_clipped | out_q_clipped);
+
+  // Toggle once at the end of a block that had any
+  // The compute reset leaves both, so a block cut short reports at the first block after it.
+  always_ff @(posedge clk) begin
+    if (host_cancel) begin
+      saturation_flag   <= 1'b0;
+      saturation_toggle <= 1'b0;
+    end else begin
+      saturation_flag   <= mask_load[0] ? saturation_event : (saturation_flag | saturation_event);
+      saturation_toggle <= saturation_toggle ^ (mask_load[0] & saturation_flag);
+    end
+  end
+
   // Check the schedule
   always_ff @(posedge clk) begin
     if (!rst) begin
--- a/rtl/fde_regs.sv
+++ b/rtl/fde_regs.sv
@@ -20,6 +20,8 @@
   input  logic        cfg_wanted,
   input  logic        event_update,
   input  logic        event_phase,
+  input  logic        out_saturation_toggle,
+  input  logic        tap_saturation_toggle,
   output logic        cfg_strobe,
   output logic        cfg_adapt_enable,
   output logic [3:0]  cfg_shift,
@@ -48,6 +50,8 @@
   logic        update_toggle_synced;
   logic        phase_toggle;
   logic        phase_toggle_synced;
+  logic        out_saturation_synced;
+  logic        tap_saturation_synced;
   logic        request;
   logic        request_synced;
   logic        acknowledge;
@@ -115,6 +119,18 @@
     .q   (phase_toggle_synced)
   );
 
+  fde_sync out_saturation_sync (
+    .clk (pclk),
+    .d   (out_saturation_toggle),
+    .q   (out_saturation_synced)
+  );
+
+  fde_sync tap_saturation_sync (
+    .clk (pclk),
+    .d   (tap_saturation_toggle),
+    .q   (tap_saturation_synced)
+  );
+
   // Cross the handshake both ways
   fde_sync request_sync (
     .clk (clk),
@@ -147,6 +163,8 @@
     .cfg_wanted_synced    (cfg_wanted_synced),
     .update_toggle_synced (update_toggle_synced),
     .phase_toggle_synced  (phase_toggle_synced),
+    .out_saturation_synced (out_saturation_synced),
+    .tap_saturation_synced (tap_saturation_synced),
     .acknowledge_synced   (acknowledge_synced),
     .request              (request),
     .job_config           (job_config),
--- a/rtl/fde_regs_apb.sv
+++ b/rtl/fde_regs_apb.sv
@@ -18,6 +18,8 @@
   input  logic        cfg_wanted_synced,
   input  logic        update_toggle_synced,
   input  logic        phase_toggle_synced,
+  input  logic        out_saturation_synced,
+  input  logic        tap_saturation_synced,
   input  logic        acknowledge_synced,
   output logic        request,
   output logic        job_config,
@@ -68,8 +70,8 @@
   logic [15:0] floor;
 
   // Interrupt and transfer state
-  logic [2:0] irq_status;
-  logic [2:0] irq_enable;
+  logic [4:0] irq_status;
+  logic [4:0] irq_enable;
   logic       transfer_active;
   logic       job_pending;
   logic       config_dirty;
@@ -149,8 +151,8 @@
       6'd5:    local_data = {24'd0, delay};
       6'd6:    local_data = {16'd0, floor};
       6'd7:    local_data = {29'd0, busy_synced, locked_synced, running_synced};
-      6'd8:    local_data = {29'd0, irq_status};
-      6'd9:    local_data = {29'd0, irq_enable};
+      6'd8:    local_data = {27'd0, irq_status};
+      6'd9:    local_data = {27'd0, irq_enable};
       default: local_data = 32'd0;
     endcase
   end
@@ -195,30 +197,36 @@
   logic       update_toggle_previous;
   logic       phase_toggle_previous;
   logic       running_previous;
-  logic [2:0] irq_set;
-  logic [2:0] irq_clear;
+  logic       out_saturation_previous;
+  logic       tap_saturation_previous;
+  logic [4:0] irq_set;
+  logic [4:0] irq_clear;
 
   always_ff @(posedge pclk) begin
     update_toggle_previous <= update_toggle_synced;
     phase_toggle_previous  <= phase_toggle_synced;
     running_previous       <= running_synced;
+    out_saturation_previous <= out_saturation_synced;
+    tap_saturation_previous <= tap_saturation_synced;
   end
 
   assign irq_set[0] = update_toggle_synced ^ update_toggle_previous;
   assign irq_set[1] = phase_toggle_synced ^ phase_toggle_previous;
   assign irq_set[2] = running_synced & ~running_previous;
-  assign irq_clear  = (start & apb_write & local_region & (word == 6'd8)) ? apb_wdata[2:0] : 3'd0;
+  assign irq_set[3] = out_saturation_synced ^ out_saturation_previous;
+  assign irq_set[4] = tap_saturation_synced ^ tap_saturation_previous;
+  assign irq_clear  = (start & apb_write & local_region & (word == 6'd8)) ? apb_wdata[4:0] : 5'd0;
 
   // Update interrupt registers
   always_ff @(posedge pclk) begin
     if (apb_reset[2]) begin
-      irq_status <= 3'd0;
-      irq_enable <= 3'd0;
+      irq_status <= 5'd0;
+      irq_enable <= 5'd0;
       irq        <= 1'b0;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
       if (start & apb_write & local_region & (word == 6'd9)) begin
-        irq_enable <= apb_wdata[2:0];
+        irq_enable <= apb_wdata[4:0];
       end
       irq <= |(irq_status & irq_enable);
     end
--- a/rtl/fde_tapmul.sv
+++ b/rtl/fde_tapmul.sv
@@ -29,7 +29,8 @@
   input  logic        host_cancel,
   output logic        tap_done,
   output logic [31:0] tap_read_data,
-  output logic        event_update
+  output logic        event_update,
+  output logic        saturation_toggle
 );
 
   localparam logic [2:0] OP_TAP_READ = 3'd0;
@@ -504,6 +505,37 @@
     end
   end
 
+  // Flag saturated tap products in each block
+  // Products count from the first block start after reset, since the pipeline holds stale
+  // spectra until then. A part at +-16383 counts, clipped or not.
+  logic product_clipped;
+  logic saturation_event;
+  logic saturation_flag;
+  logic saturation_window;
+
+  assign product_clipped = (product_re == 16'h3FFF) | (product_re == 16'hC001)
+                         | (product_im == 16'h3FFF) | (product_im == 16'hC001);
+  assign saturation_event = product_clipped & (saturation_window | inverse_start);
+
+  always_ff @(posedge clk) begin
+    if (reset_ports) begin
+      saturation_window <= 1'b0;
+    end else if (inverse_start) begin
+      saturation_window <= 1'b1;
+    end
+  end
+
+  // Toggle once at the start of the block after one that had any
+  always_ff @(posedge clk) begin
+    if (host_cancel) begin
+      saturation_flag   <= 1'b0;
+      saturation_toggle <= 1'b0;
+    end else begin
+      saturation_flag   <= inverse_start ? saturation_event : (saturation_flag | saturation_event);
+      saturation_toggle <= saturation_toggle ^ (inverse_start & saturation_flag);
+    end
+  end
+
   // Check the schedule and the bank hazards
   always_ff @(posedge clk) begin
     if (!rst) begin

--- a/tb/fde_tb.sv
+++ b/tb/fde_tb.sv
@@ -14,6 +14,7 @@
   localparam int TAG_IGNORED = -2;
   localparam int TAG_UNCHECKED = -1;
   localparam int TAG_CAPTURED = -3;
+  localparam int MAX_BLOCKS = MAX_SLOTS / 32 + 1;
 
   // Register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -40,10 +41,13 @@
   localparam logic [31:0] IRQ_UPDATE = 32'h1;
   localparam logic [31:0] IRQ_PHASE = 32'h2;
   localparam logic [31:0] IRQ_READY = 32'h4;
+  localparam logic [31:0] IRQ_OUT_SAT = 32'h8;
+  localparam logic [31:0] IRQ_TAP_SAT = 32'h10;
+  localparam logic [31:0] IRQ_SATURATION = 32'h18;
 
   // Local register reset values and writable fields, by word offset
   localparam logic [31:0] RESET_VALUE [10] = '{32'h4644_0040, 32'h0, 32'h7, 32'h4, 32'h7, 32'h10, 32'h40, 32'h0, 32'h0, 32'h0};
-  localparam logic [31:0] FIELD_MASK [10] = '{32'h0, 32'h1, 32'hF, 32'hF, 32'hFF, 32'hFF, 32'hFFFF, 32'h0, 32'h7, 32'h7};
+  localparam logic [31:0] FIELD_MASK [10] = '{32'h0, 32'h1, 32'hF, 32'hF, 32'hFF, 32'hFF, 32'hFFFF, 32'h0, 32'h1F, 32'h1F};
 
   logic clk;
   logic pclk;
@@ -169,6 +173,323 @@
       register_shadow[index] = RESET_VALUE[index];
   endfunction
 
+  // Saturation status
+  // An event happens between first and last, and its set is readable after the time after and by the
+  // time due. A sure event must set its bit, an unsure one may.
+  typedef struct {
+    int kind;
+    int epoch;
+    int block;
+    real first;
+    real last;
+    real after;
+    real due;
+    bit sure;
+  } saturation_event_t;
+
+  localparam int OUT_SAT = 0;
+  localparam int TAP_SAT = 1;
+  localparam real NEVER = 1.0e30;
+
+  // Tap products of a block come one a cycle, after its last input and before its first output
+  localparam int PRODUCT_FIRST = 63;
+  localparam int PRODUCT_LAST = 166;
+
+  // A 64-slot window whose parts add up to less than this cannot reach +-16383 with any tap, since
+  // the forward transform scales by 8/64 and no tap exceeds 2.83 in magnitude
+  localparam int LOUD_WINDOW = 46000;
+
+  saturation_event_t saturation_events [$];
+  real saturation_bound;
+  real saturation_clear [2];
+  bit saturation_surely [2];
+  bit saturation_possibly [2];
+  real saturation_margin [2];
+  int saturation_reads;
+  int saturation_reads_fixed;
+  real apb_reset_release;
+  bit irq_monitor_on;
+  bit awaiting_lock;
+  int lock_epoch;
+  int lock_cycle;
+  real lock_time;
+  real last_clip_time;
+  int last_clip_position;
+  int window_cycles [$];
+  int window_parts [$];
+  bit window_unchecked [$];
+  int window_sum;
+  int window_unchecked_count;
+  logic [32:0] case_events [MAX_BLOCKS];
+  int case_event_blocks;
+  bit case_clip_blocks [MAX_BLOCKS];
+
+  function automatic string saturation_name(int kind);
+    return kind == OUT_SAT ? "OUT_SAT" : "TAP_SAT";
+  endfunction
+
+  function automatic bit at_clip_level(logic [15:0] part);
+    return part == 16'h7FFF || part == 16'h8000;
+  endfunction
+
+  // Fold due events into flags. Every later question must be asked for this time or a later one.
+  function automatic void saturation_settle(real at);
+    saturation_event_t item;
+    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
+      item = saturation_events[index];
+      if (item.due <= at) begin
+        if (item.sure && item.after >= saturation_clear[item.kind])
+          saturation_surely[item.kind] = 1'b1;
+        if (item.due >= saturation_clear[item.kind])
+          saturation_possibly[item.kind] = 1'b1;
+        saturation_events.delete(index);
+      end
+    end
+  endfunction
+
+  function automatic void saturation_add(int kind, int block, real first, real last, real after, bit sure);
+    saturation_event_t item;
+
+    // Drop or doubt events near presetn
+    if (last < apb_reset_release + 2 * clk_period)
+      return;
+    if (first < apb_reset_release + 4 * pclk_period)
+      sure = 1'b0;
+    item.kind = kind;
+    item.epoch = lock_epoch;
+    item.block = block;
+    item.first = first;
+    item.last = last;
+    item.after = after;
+    item.due = last + saturation_bound;
+    item.sure = sure;
+    saturation_events.push_back(item);
+    if (saturation_events.size() > 256)
+      saturation_settle($realtime - 3 * pclk_period);
+  endfunction
+
+  // Group clipped outputs by input block
+  function automatic void saturation_output(int input_cycle);
+    int block;
+    block = (input_cycle - lock_cycle) / BLOCK_CYCLES;
+    last_clip_time = $realtime;
+    last_clip_position = ((input_cycle - lock_cycle) / 2) % 32;
+    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
+      if (saturation_events[index].kind == OUT_SAT) begin
+        if (saturation_events[index].epoch == lock_epoch && saturation_events[index].block == block
+            && saturation_events[index].due < NEVER) begin
+          saturation_events[index].last = $realtime;
+          saturation_events[index].after = $realtime + pclk_period;
+          saturation_events[index].due = $realtime + saturation_bound;
+          return;
+        end
+        break;
+      end
+    end
+    saturation_add(OUT_SAT, block, $realtime, $realtime, $realtime + pclk_period, 1'b1);
+  endfunction
+
+  // Time the model's TAP_SAT blocks
+  function automatic void saturation_case_start(bit at_lock);
+    real start;
+    for (int block = 0; block < case_event_blocks; block++) begin
+      if (case_events[block][1]) begin
+        start = $realtime + block * BLOCK_CYCLES * clk_period;
+        saturation_add(TAP_SAT, block, start + PRODUCT_FIRST * clk_period, start + PRODUCT_LAST * clk_period,
+                       start + (PRODUCT_FIRST + 63) * clk_period + pclk_period, at_lock);
+      end
+    end
+  endfunction
+
+  // Follow unchecked traffic
+  function automatic void saturation_sample(int parts, bit unchecked, int now_cycle);
+    real last;
+    window_cycles.push_back(now_cycle);
+    window_parts.push_back(parts);
+    window_unchecked.push_back(unchecked);
+    window_sum += parts;
+    if (unchecked)
+      window_unchecked_count++;
+    while (window_cycles[0] <= now_cycle - 2 * BLOCK_CYCLES) begin
+      window_sum -= window_parts.pop_front();
+      if (window_unchecked.pop_front())
+        window_unchecked_count--;
+      void'(window_cycles.pop_front());
+    end
+
+    if (unchecked)
+      foreach (saturation_events[index])
+        if (saturation_events[index].kind == TAP_SAT && saturation_events[index].last >= $realtime)
+          saturation_events[index].sure = 1'b0;
+    if (window_unchecked_count == 0 || window_sum < LOUD_WINDOW)
+      return;
+    last = $realtime + (BLOCK_CYCLES + PRODUCT_LAST) * clk_period;
+    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
+      if (saturation_events[index].kind == TAP_SAT) begin
+        if (saturation_events[index].block < 0 && saturation_events[index].last >= $realtime
+            && saturation_events[index].due < NEVER) begin
+          saturation_events[index].last = last;
+          saturation_events[index].due = last + saturation_bound;
+          return;
+        end
+        break;
+      end
+    end
+    saturation_add(TAP_SAT, -1, $realtime, last, $realtime, 1'b0);
+  endfunction
+
+  // rst_n drops what has not happened and holds back a set whose block it cut until the next lock,
+  // since the compute reset keeps the toggles and the flags
+  function automatic void saturation_compute_reset();
+    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
+      if (saturation_events[index].first >= $realtime + 6 * clk_period) begin
+        saturation_events.delete(index);
+      end else begin
+        if (saturation_events[index].last >= $realtime) begin
+          saturation_events[index].sure = 1'b0;
+          saturation_events[index].last = $realtime + 6 * clk_period;
+        end
+        if (saturation_events[index].due > $realtime)
+          saturation_events[index].due = NEVER;
+      end
+    end
+    window_cycles.delete();
+    window_parts.delete();
+    window_unchecked.delete();
+    window_sum = 0;
+    window_unchecked_count = 0;
+    awaiting_lock = 1'b1;
+  endfunction
+
+  // Release held sets at the lock
+  function automatic void saturation_lock(int now_cycle);
+    lock_epoch++;
+    lock_cycle = now_cycle;
+    lock_time = $realtime;
+    awaiting_lock = 1'b0;
+    foreach (saturation_events[index])
+      if (saturation_events[index].due >= NEVER)
+        saturation_events[index].due = $realtime + (BLOCK_CYCLES + PRODUCT_LAST) * clk_period + saturation_bound;
+  endfunction
+
+  // presetn cancels the toggles, and an edge can be lost while the APB side is still in reset
+  function automatic void saturation_apb_reset();
+    apb_reset_release = $realtime;
+    for (int kind = 0; kind < 2; kind++) begin
+      saturation_clear[kind] = $realtime;
+      saturation_surely[kind] = 1'b0;
+      saturation_possibly[kind] = 1'b0;
+    end
+    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
+      if (saturation_events[index].last < $realtime + 2 * clk_period)
+        saturation_events.delete(index);
+      else if (saturation_events[index].first < $realtime + 4 * pclk_period)
+        saturation_events[index].sure = 1'b0;
+    end
+  endfunction
+
+  // Apply a write of 1
+  function automatic void saturation_write_clear(logic [1:0] bits, real at);
+    for (int kind = 0; kind < 2; kind++) begin
+      if (bits[kind]) begin
+        saturation_clear[kind] = at;
+        saturation_surely[kind] = 1'b0;
+        saturation_possibly[kind] = 1'b0;
+      end
+    end
+    for (int index = saturation_events.size() - 1; index >= 0; index--)
+      if (bits[saturation_events[index].kind] && saturation_events[index].due < at)
+        saturation_events.delete(index);
+  endfunction
+
+  // Expect a bit at a read
+  function automatic void saturation_expect(int kind, real at, output bit must, output bit may);
+    saturation_settle(at);
+    must = saturation_surely[kind];
+    may = must | saturation_possibly[kind];
+    foreach (saturation_events[index])
+      if (saturation_events[index].kind == kind && saturation_events[index].due >= saturation_clear[kind]
+          && saturation_events[index].after < at)
+        may = 1'b1;
+  endfunction
+
+  // Record the margin to the bound
+  function automatic void saturation_seen(int kind, real at);
+    real due;
+    due = NEVER;
+    foreach (saturation_events[index])
+      if (saturation_events[index].kind == kind && saturation_events[index].sure
+          && saturation_events[index].after >= saturation_clear[kind] && saturation_events[index].due < due)
+        due = saturation_events[index].due;
+    if (due < NEVER && (saturation_margin[kind] < 0.0 || due - at < saturation_margin[kind]))
+      saturation_margin[kind] = due - at;
+  endfunction
+
+  // Check bits 4:3 of a read
+  function automatic void saturation_check_read(logic [31:0] data, real at);
+    bit must;
+    bit may;
+    saturation_reads++;
+    for (int kind = 0; kind < 2; kind++) begin
+      saturation_expect(kind, at, must, may);
+      if (must || !may)
+        saturation_reads_fixed++;
+      if (must && !data[3 + kind])
+        fail($sformatf("IRQ_STATUS.%s is clear at %0.1f ns, after a saturation whose bound has passed", saturation_name(kind), at));
+      else if (!may && data[3 + kind])
+        fail($sformatf("IRQ_STATUS.%s is set at %0.1f ns with no saturation that can set it", saturation_name(kind), at));
+    end
+  endfunction
+
+  // Run the checks in one process each, so that the simulator does not copy them into every access
+  event irq_status_access;
+  event compute_reset_asserted;
+  event apb_reset_released;
+  bit irq_status_write;
+  logic [31:0] irq_status_data;
+  real irq_status_time;
+
+  always @(irq_status_access) begin : irq_status_check
+    if (irq_status_write)
+      saturation_write_clear(irq_status_data[4:3], irq_status_time);
+    else
+      saturation_check_read(irq_status_data, irq_status_time);
+  end
+
+  always @(compute_reset_asserted)
+    saturation_compute_reset();
+
+  always @(apb_reset_released)
+    saturation_apb_reset();
+
+  // Check irq against the enables
+  always @(negedge pclk) begin : irq_monitor
+    logic [4:0] enable;
+    bit must;
+    bit may;
+    bit high;
+    bit low;
+    real at;
+    at = $realtime - 1.5 * pclk_period;
+    if (irq_monitor_on && presetn && at > apb_reset_release + 3 * pclk_period && at >= saturation_clear[0]
+        && at >= saturation_clear[1]) begin
+      enable = register_shadow[9][4:0];
+      high = 1'b0;
+      low = enable[2:0] == 3'd0;
+      for (int kind = 0; kind < 2; kind++) begin
+        if (enable[3 + kind]) begin
+          saturation_expect(kind, at, must, may);
+          high |= must;
+          low &= !may;
+        end
+      end
+      if (high && irq !== 1'b1)
+        fail($sformatf("irq low with an enabled saturation bit set (IRQ_ENABLE 0x%02h)", enable));
+      else if (low && irq !== 1'b0)
+        fail($sformatf("irq high with no enabled status bit set (IRQ_ENABLE 0x%02h)", enable));
+    end
+  end
+
   // Slot driver
   logic [25:0] queued_words [$];
   int queued_tags [$];
@@ -275,11 +596,16 @@
     hold_known = 1'b0;
   endfunction
 
+  function automatic int part_size(logic [11:0] part);
+    return $signed(part) < 0 ? -int'($signed(part)) : int'($signed(part));
+  endfunction
+
   always @(posedge clk) begin : monitor
     int tag;
     int slot;
     logic [31:0] seen;
     int age;
+    bit locking;
     cycle <= cycle + 1;
 
     // Record accepted samples
@@ -290,6 +616,12 @@
         tag = driven_tags.pop_front();
         slot = driven_slots.pop_front();
         if (!ignore_inputs && tag != TAG_IGNORED) begin
+          locking = awaiting_lock;
+          if (awaiting_lock)
+            saturation_lock(cycle);
+          if (tag == 0 && slot == 0)
+            saturation_case_start(locking);
+          saturation_sample(part_size(in_i) + part_size(in_q), tag < 0, cycle);
           pending_tags.push_back(tag);
           pending_slots.push_back(slot);
           pending_cycles.push_back(cycle);
@@ -316,6 +648,11 @@
         tag = pending_tags.pop_front();
         slot = pending_slots.pop_front();
         age = cycle - pending_cycles.pop_front();
+        if (at_clip_level(out_i) || at_clip_level(out_q)) begin
+          saturation_output(cycle - age);
+          if (tag >= 0 && slot >= 0)
+            case_clip_blocks[slot / 32] = 1'b1;
+        end
         if (latency < 0) begin
           latency = age;
           note($sformatf("first output, latency %0d cycles", latency));
@@ -488,6 +825,14 @@
     end
     if (!write && !error)
       check_format(address, read_data);
+
+    // Pass saturation bits on
+    if (!error && address == REG_IRQ_STATUS) begin
+      irq_status_write = write;
+      irq_status_data = write ? data : read_data;
+      irq_status_time = apb_end_time - (write ? 1 : 2) * pclk_period;
+      -> irq_status_access;
+    end
   endtask
 
   // The register file may hold apb_ready low while its own reset synchronizer drains
@@ -515,6 +860,10 @@
     bit error;
     bit aborted;
     int waits;
+
+    // Leave bits 4:3 to the saturation checks
+    if (address == REG_IRQ_STATUS)
+      mask &= ~IRQ_SATURATION;
     apb_transfer(1'b0, address, 32'h0, read_data, error, aborted, waits);
     if (aborted)
       fail($sformatf("read of 0x%03h was aborted", address));
@@ -544,6 +893,7 @@
 
   task automatic assert_compute_reset();
     rst_n = 1'b0;
+    -> compute_reset_asserted;
     ignore_inputs = 1'b1;
     flush_cycle = cycle + RESET_GRACE;
     last_compute_reset = $realtime;
@@ -558,6 +908,7 @@
     #(PRESET_CYCLES * pclk_period);
     presetn = 1'b1;
     last_apb_reset_end = $realtime;
+    -> apb_reset_released;
   endtask
 
   task automatic pulse_compute_reset();
@@ -649,6 +1000,13 @@
     return {"tests/cases/", name, ".", kind, ".hex"};
   endfunction
 
+  // Saturation events of every case are in tests/cases/eco
+  function automatic string event_file(string name);
+    if (name.len() > 4 && name.substr(0, 3) == "eco/")
+      return case_file(name, "sat");
+    return case_file({"eco/", name}, "sat");
+  endfunction
+
   task automatic load_case(string name);
     string path;
     for (int index = 0; index < MAX_SLOTS; index++) begin
@@ -682,6 +1040,19 @@
     if (expected[case_outputs - 1][32] || (case_outputs < MAX_SLOTS && !expected[case_outputs][32]))
       stop_failed($sformatf("case %s: %0d valid slots but a different number of outputs", name, case_outputs));
 
+    // Read the saturation events
+    path = event_file(name);
+    if (!file_exists(path))
+      stop_failed({"missing vector file ", path});
+    for (int index = 0; index < MAX_BLOCKS; index++) begin
+      case_events[index] = 33'h1_0000_0000;
+      case_clip_blocks[index] = 1'b0;
+    end
+    $readmemh(path, case_events);
+    case_event_blocks = case_slots / 32 + 1;
+    if (case_slots % 32 != 0 || case_events[case_event_blocks - 1][32] || !case_events[case_event_blocks][32])
+      stop_failed($sformatf("case %s: %s does not give one word for each of %0d blocks", name, path, case_event_blocks));
+
     // Scalar expectations
     case_has_info = file_exists(case_file(name, "info"));
     case_updates = 0;
@@ -770,6 +1141,7 @@
       fail($sformatf("case %s: %0d of %0d outputs compared", case_name, case_compared, case_outputs));
     else
       note($sformatf("case %s: all %0d outputs compared", case_name, case_outputs));
+    compare_clip_blocks();
 
     // Let the last update become active before the checks that read taps
     wait_blocks(6);
@@ -784,6 +1156,28 @@
       update_blocks_figure = case_update_blocks;
   endtask
 
+  // Compare clipped blocks with the model
+  function automatic void compare_clip_blocks();
+    int out_blocks;
+    int tap_blocks;
+    int differences;
+    out_blocks = 0;
+    tap_blocks = 0;
+    differences = 0;
+    for (int block = 0; block < case_event_blocks; block++) begin
+      out_blocks += case_events[block][0];
+      tap_blocks += case_events[block][1];
+      if (case_clip_blocks[block] != case_events[block][0]) begin
+        differences++;
+        if (differences <= 4)
+          fail($sformatf("case %s: block %0d %s a sent part at a clip level, the model %s", case_name, block,
+                         case_clip_blocks[block] ? "has" : "has no", case_events[block][0] ? "has" : "has not"));
+      end
+    end
+    note($sformatf("case %s: outputs at a clip level in %0d blocks, as in the model, tap products at +-16383 in %0d",
+                   case_name, out_blocks, tap_blocks));
+  endfunction
+
   task automatic run_case(string name);
     case_setup(name);
     case_stream();
@@ -948,14 +1342,15 @@
   // Harmless reads while the case streams
   task automatic status_reads_during_stream();
     int local_index [8];
-    int counts [5];
+    int counts [6];
     int kind;
     int index;
+    int rounds;
     logic [11:0] address;
     logic [31:0] data;
     bit error;
     local_index = '{0, 1, 2, 3, 4, 5, 6, 9};
-    counts = '{0, 0, 0, 0, 0};
+    counts = '{0, 0, 0, 0, 0, 0};
     handshake_max_waits = 0;
 
     // Wait until lock has reached STATUS
@@ -963,7 +1358,12 @@
       @(posedge clk);
 
     kind = 0;
+    rounds = 0;
     while (queued_words.size() > 0) begin
+      if (kind % 40 == 20 && rounds < 4 && queued_words.size() > 24 * 32) begin
+        saturation_round(rounds);
+        rounds++;
+      end
       case (kind % 8)
         1: begin
           index = $urandom_range(0, 255);
@@ -983,6 +1383,10 @@
           apb_read_check(12'(4 * index), register_shadow[index], 32'hFFFF_FFFF, 1'b0);
           counts[3]++;
         end
+        6: begin
+          apb_read(REG_IRQ_STATUS, data, error);
+          counts[5]++;
+        end
         7: begin
           address = 12'(REG_GRAD_I + 12'h100 * $urandom_range(0, 2) + 4 * $urandom_range(0, 63));
           apb_read_check(address, 32'h0, 32'h0, 1'b1);
@@ -995,8 +1399,9 @@
       endcase
       kind++;
     end
-    note($sformatf("reads during the stream: %0d STATUS, %0d TRAIN, %0d TAP, %0d local, %0d refused GRAD or POWER", counts[0],
-                   counts[1], counts[2], counts[3], counts[4]));
+    note($sformatf("reads during the stream: %0d STATUS, %0d TRAIN, %0d TAP, %0d local, %0d refused GRAD or POWER, %0d IRQ_STATUS",
+                   counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]));
+    note($sformatf("%0d clears of both saturation bits during the stream", rounds));
     note($sformatf("at most %0d wait states (limit %0d)", handshake_max_waits, handshake_wait_limit));
   endtask
 
@@ -1411,7 +1816,7 @@
       apb_write_check(12'(4 * index), RESET_VALUE[index], 1'b0);
     end
     apb_write_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
-    apb_read_check(REG_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, 1'b0);
+    apb_read_check(REG_IRQ_ENABLE, FIELD_MASK[9], 32'hFFFF_FFFF, 1'b0);
 
     // Interrupt status is write-one-to-clear
     apb_write_check(REG_IRQ_ENABLE, IRQ_UPDATE | IRQ_PHASE, 1'b0);
@@ -1585,8 +1990,386 @@
     run_case(name);
   endtask
 
+  // Saturation status checks
+  task automatic expect_saturation(logic [1:0] bits, string where);
+    logic [31:0] data;
+    bit error;
+    apb_read(REG_IRQ_STATUS, data, error);
+    if (error || data[4:3] !== bits)
+      fail($sformatf("%s: IRQ_STATUS[4:3] reads %b, expected %b", where, data[4:3], bits));
+  endtask
+
+  // Check irq after an access
+  task automatic expect_irq(logic value, string where);
+    @(negedge pclk);
+    if (irq !== value)
+      fail($sformatf("%s: irq is %b, expected %b", where, irq, value));
+  endtask
+
+  // Poll until bits set
+  task automatic wait_saturation(logic [31:0] bits, int blocks, string where);
+    logic [31:0] data;
+    bit error;
+    real start;
+    start = $realtime;
+    forever begin
+      apb_read(REG_IRQ_STATUS, data, error);
+      if (!error && (data & bits) == bits) begin
+        for (int kind = 0; kind < 2; kind++)
+          if (bits[3 + kind])
+            saturation_seen(kind, apb_end_time - 2 * pclk_period);
+        return;
+      end
+      if ($realtime - start > blocks * BLOCK_CYCLES * clk_period) begin
+        fail($sformatf("%s: IRQ_STATUS reads 0x%02h after %0d blocks", where, data, blocks));
+        return;
+      end
+    end
+  endtask
+
+  // Hold bits until a time
+  task automatic hold_saturation(logic [1:0] bits, real deadline, string where);
+    int reads;
+    reads = 0;
+    while ($realtime < deadline - 2 * pclk_period) begin
+      expect_saturation(bits, where);
+      reads++;
+      repeat (2 * BLOCK_CYCLES) @(posedge clk);
+    end
+    note($sformatf("%s: IRQ_STATUS[4:3] read %b %0d times", where, bits, reads));
+  endtask
+
+  function automatic int first_event_block(int column, int from);
+    for (int block = from; block < case_event_blocks; block++)
+      if (case_events[block][column])
+        return block;
+    return -1;
+  endfunction
+
+  // Queue quiet traffic
+  task automatic queue_quiet(int count);
+    for (int slot = 0; slot < count; slot++)
+      queue_slot({2'b10, 12'($urandom_range(0, 400) - 200), 12'($urandom_range(0, 400) - 200)}, TAG_UNCHECKED, -1);
+  endtask
+
+  // Place words at a block start
+  task automatic place_at_block_start(logic [25:0] word, int count);
+    int next_slot;
+    int index;
+    @(negedge clk);
+    next_slot = int'($floor(($realtime + clk_period - lock_time) / (2 * clk_period))) + 1;
+    index = (32 - next_slot % 32) % 32;
+    if (index < 4)
+      index += 32;
+    if (queued_words.size() < index + count) begin
+      fail($sformatf("%0d words queued, too few to reach a block start", queued_words.size()));
+      return;
+    end
+    for (int offset = 0; offset < count; offset++)
+      queued_words[index + offset] = word;
+  endtask
+
+  // Probe the release as a driver does
+  task automatic release_probe(string where);
+    logic [31:0] status;
+    logic [31:0] old;
+    logic [31:0] data;
+    bit error;
+    apb_read(REG_IRQ_STATUS, status, error);
+    apb_read(REG_IRQ_ENABLE, old, error);
+    if (error || old !== register_shadow[9])
+      fail($sformatf("release probe %s: IRQ_ENABLE reads 0x%08h, last written 0x%08h", where, old, register_shadow[9]));
+    apb_write_check(REG_IRQ_ENABLE, old | IRQ_SATURATION, 1'b0);
+    expect_irq(|(status[4:0] & (old[4:0] | 5'h18)), {"release probe ", where, ", bits 4 and 3 enabled"});
+    apb_read(REG_IRQ_ENABLE, data, error);
+    if (error || data[4:3] !== 2'b11 || data[2:0] !== old[2:0])
+      fail($sformatf("release probe %s: IRQ_ENABLE reads back 0x%08h after a write of 0x%08h", where, data, old | IRQ_SATURATION));
+    apb_write_check(REG_IRQ_ENABLE, old, 1'b0);
+    expect_irq(|(status[4:0] & old[4:0]), {"release probe ", where, ", enables restored"});
+    apb_read_check(REG_IRQ_ENABLE, old, 32'hFFFF_FFFF, 1'b0);
+    expect_saturation(status[4:3], {"release probe ", where});
+    note($sformatf("release probe %s: IRQ_ENABLE 0x%02h, 0x%02h read back, irq %b then %b", where, old, data,
+                   |(status[4:0] & data[4:0]), |(status[4:0] & old[4:0])));
+  endtask
+
+  // Hold bits clear in a clean stream
+  task automatic hold_clear_during_stream();
+    int reads;
+    for (int block = 0; block < case_event_blocks; block++)
+      if (case_events[block][1:0] != 2'b00)
+        fail($sformatf("case %s: the model finds saturation in block %0d of a clean stream", case_name, block));
+    reads = 0;
+    while (queued_words.size() > 0 || pending_tags.size() > 0) begin
+      repeat (8 * BLOCK_CYCLES) @(posedge clk);
+      expect_saturation(2'b00, {"case ", case_name});
+      reads++;
+    end
+    note($sformatf("case %s: IRQ_STATUS[4:3] read 00 %0d times during the stream", case_name, reads));
+  endtask
+
+  // Clear and wait for sets
+  task automatic saturation_round(int round);
+    real cleared;
+    apb_write_check(REG_IRQ_STATUS, IRQ_SATURATION, 1'b0);
+    cleared = apb_end_time - pclk_period;
+    wait_saturation(IRQ_OUT_SAT, 12, "OUT_SAT after a clear in the stream");
+    note($sformatf("clear %0d in the stream: OUT_SAT set again after %0.1f ns", round, apb_end_time - 2 * pclk_period - cleared));
+    wait_saturation(IRQ_TAP_SAT, 12, "TAP_SAT after a clear in the stream");
+    note($sformatf("clear %0d in the stream: TAP_SAT set again after %0.1f ns", round, apb_end_time - 2 * pclk_period - cleared));
+  endtask
+
+  // One saturating block of each kind
+  task automatic single_block_run();
+    note("one saturating block of each kind in clean traffic");
+    case_setup("eco/single");
+    apb_write_check(REG_IRQ_ENABLE, IRQ_TAP_SAT, 1'b0);
+    expect_saturation(2'b00, "before the stream");
+    case_stream();
+
+    // Check OUT_SAT and its enable
+    wait_saturation(IRQ_OUT_SAT, 16, "the saturated output");
+    expect_irq(1'b0, "OUT_SAT set, TAP_SAT enabled");
+    release_probe("with OUT_SAT alone set");
+    apb_write_check(REG_IRQ_ENABLE, IRQ_OUT_SAT, 1'b0);
+    expect_irq(1'b1, "OUT_SAT set and enabled");
+    apb_write_check(REG_IRQ_ENABLE, IRQ_TAP_SAT, 1'b0);
+    expect_irq(1'b0, "OUT_SAT set, TAP_SAT enabled again");
+    apb_write_check(REG_IRQ_STATUS, IRQ_OUT_SAT, 1'b0);
+    expect_saturation(2'b00, "after OUT_SAT was cleared");
+
+    // Check TAP_SAT and irq
+    wait_saturation(IRQ_TAP_SAT, 24, "the saturated tap product");
+    expect_irq(1'b1, "TAP_SAT set and enabled");
+    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
+    expect_irq(1'b0, "TAP_SAT set, nothing enabled");
+    release_probe("with TAP_SAT alone set");
+
+    // Neither bit sets again
+    case_finish();
+    expect_saturation(2'b10, "after the stream");
+    apb_write_check(REG_IRQ_STATUS, IRQ_TAP_SAT, 1'b0);
+    expect_saturation(2'b00, "after TAP_SAT was cleared");
+  endtask
+
+  // Race clears against sets. The clear slides over the pclk cycles between sets, and a clear in the
+  // cycle of a set loses, so irq then stays high.
+  task automatic race_clears(int kind, real deadline);
+    logic [31:0] mask;
+    int races;
+    int clears;
+    int waited;
+    int trial;
+    mask = kind == OUT_SAT ? IRQ_OUT_SAT : IRQ_TAP_SAT;
+    apb_write_check(REG_IRQ_ENABLE, mask, 1'b0);
+    races = 0;
+    clears = 0;
+    trial = 0;
+    while ($realtime < deadline) begin
+      waited = 0;
+      @(negedge pclk);
+      while (irq !== 1'b1) begin
+        @(negedge pclk);
+        waited++;
+        if (waited > 2 * BLOCK_CYCLES * clk_period / pclk_period + 8) begin
+          fail($sformatf("%s: irq did not rise again within two blocks of a clear", saturation_name(kind)));
+          return;
+        end
+      end
+      apb_idle(trial % 8);
+      apb_write_check(REG_IRQ_STATUS, mask, 1'b0);
+      @(negedge pclk);
+      if (irq === 1'b1)
+        races++;
+      else
+        clears++;
+      trial++;
+    end
+    note($sformatf("%s: %0d clears, %0d of them in the cycle of a set, which won", saturation_name(kind), trial, races));
+    if (races == 0 || clears == 0)
+      fail($sformatf("%s: of %0d clears %0d met a set and %0d cleared the bit", saturation_name(kind), trial, races, clears));
+  endtask
+
+  // Clip each position of a block
+  task automatic positions_run();
+    int blocks;
+    note("loud constant input cut by both resets");
+    ignore_inputs = 1'b0;
+    for (int slot = 0; slot < 8 * 32; slot++)
+      queue_slot({2'b10, 12'h800, 12'h800}, TAG_UNCHECKED, -1);
+    wait_blocks(6);
+    fresh_start();
+
+    // Wait for each block, then clear
+    case_setup("eco/positions");
+    case_stream();
+    blocks = 0;
+    for (int block = 0; block < case_event_blocks - 1; block++) begin
+      if (case_events[block][1:0] == 2'b01 && case_events[block + 1][0] == 1'b0) begin
+        wait (!awaiting_lock);
+        while ($realtime < lock_time + block * BLOCK_CYCLES * clk_period)
+          @(posedge clk);
+        wait_saturation(IRQ_OUT_SAT, 8, $sformatf("case eco/positions, block %0d", block));
+        apb_write_check(REG_IRQ_STATUS, IRQ_OUT_SAT, 1'b0);
+        blocks++;
+      end
+    end
+    note($sformatf("OUT_SAT set by %0d blocks, each with one saturated output at its own position", blocks));
+    wait_saturation(IRQ_SATURATION, 12, "case eco/positions, the constant window");
+    case_finish();
+    expect_saturation(2'b11, "after the stream");
+  endtask
+
+  // Saturate the first product after lock
+  task automatic first_block_run();
+    note("saturation in the first tap product after the lock");
+    fresh_start();
+    case_setup("eco/first_block");
+    case_stream();
+    wait_saturation(IRQ_TAP_SAT, 8, "case eco/first_block");
+    case_finish();
+  endtask
+
+  // Saturate at SHIFT 15 without adaptation
+  task automatic shift15_run();
+    int tone_block;
+    note("SHIFT 15 with adaptation off");
+    case_setup("eco/shift15");
+    apb_read_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0);
+    apb_read_check(REG_SHIFT, 32'hF, 32'hFFFF_FFFF, 1'b0);
+    case_stream();
+    wait_saturation(IRQ_OUT_SAT, 8, "SHIFT 15 with adaptation off");
+    note("OUT_SAT set with CTRL.ADAPT_EN at 0 and SHIFT at 15");
+
+    // Race clears against sets
+    tone_block = first_event_block(1, 0);
+    if (tone_block < 0) begin
+      fail("case eco/shift15 has no saturated tap product");
+      return;
+    end
+    race_clears(OUT_SAT, lock_time + tone_block * BLOCK_CYCLES * clk_period);
+    race_clears(TAP_SAT, lock_time + (case_event_blocks - 4) * BLOCK_CYCLES * clk_period);
+    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
+    case_finish();
+    expect_saturation(2'b11, "after the stream");
+
+    // The last output stays on the port at a clip level and must set nothing without out_valid
+    apb_write_check(REG_IRQ_STATUS, IRQ_SATURATION, 1'b0);
+    hold_saturation(2'b00, $realtime + 4 * BLOCK_CYCLES * clk_period + saturation_bound, "after the stream ended");
+  endtask
+
+  // Saturate around presetn alone
+  task automatic apb_reset_saturation();
+    int previous;
+    int gap_start;
+    int gap_end;
+    int reset_block;
+    note("saturation around presetn alone");
+    case_setup("eco/apb_reset");
+    for (int index = 1; index <= 6; index++)
+      if (register_shadow[index] != RESET_VALUE[index])
+        stop_failed("case eco/apb_reset changes a configuration register, so presetn would change its stream");
+
+    // Pick the longest clean gap
+    previous = -1;
+    gap_start = 0;
+    gap_end = 0;
+    for (int block = 0; block < case_event_blocks; block++) begin
+      if (case_events[block][1:0] != 2'b00) begin
+        if (previous >= 0 && block - previous > gap_end - gap_start) begin
+          gap_start = previous;
+          gap_end = block;
+        end
+        previous = block;
+      end
+    end
+    reset_block = (gap_start + gap_end) / 2;
+    case_stream();
+    wait (!awaiting_lock);
+    while ($realtime < lock_time + (gap_start * BLOCK_CYCLES + PRODUCT_LAST) * clk_period + saturation_bound)
+      @(posedge clk);
+    expect_saturation(2'b11, "before presetn");
+    while ($realtime < lock_time + reset_block * BLOCK_CYCLES * clk_period)
+      @(posedge clk);
+
+    // Each toggle has flipped once since the last presetn, so the cancel takes both from 1 to 0
+    note($sformatf("presetn alone in block %0d, both toggles at 1", reset_block));
+    assert_apb_reset();
+    expect_saturation(2'b00, "first access after presetn");
+    hold_saturation(2'b00, lock_time + (gap_end * BLOCK_CYCLES + PRODUCT_LAST) * clk_period, "clean blocks after presetn");
+    wait_saturation(IRQ_SATURATION, 16, "saturation after presetn");
+    case_finish();
+    expect_saturation(2'b11, "after the stream");
+  endtask
+
+  // Saturate around rst_n alone
+  task automatic compute_reset_saturation();
+    real placed;
+    int waited;
+    note("saturation around rst_n alone");
+    pulse_compute_reset();
+    wait_running();
+    run_case("eco/compute_reset_pre");
+    expect_saturation(2'b11, "after the stream before rst_n");
+    apb_write_check(REG_IRQ_STATUS, IRQ_SATURATION, 1'b0);
+    expect_saturation(2'b00, "cleared before rst_n");
+
+    // Each toggle has flipped once since the last presetn
+    ignore_inputs = 1'b0;
+    queue_quiet(24 * 32);
+    wait_blocks(6);
+    note("rst_n alone in quiet traffic, both toggles at 1");
+    pulse_compute_reset();
+    expect_saturation(2'b00, "first access after rst_n");
+    repeat (100) @(posedge clk);
+    clear_queue();
+    wait_running();
+    expect_saturation(2'b00, "after rst_n");
+
+    // Check the stream after rst_n
+    case_setup("eco/compute_reset_post");
+    case_stream();
+    wait (!awaiting_lock);
+    hold_saturation(2'b00, lock_time + (first_event_block(0, 0) * BLOCK_CYCLES + PRODUCT_LAST) * clk_period,
+                    "clean blocks after rst_n");
+    wait_saturation(IRQ_SATURATION, 16, "saturation after rst_n");
+    case_finish();
+    expect_saturation(2'b11, "after the stream");
+
+    // Cut a block after its clipped output. Its set comes at the first block after the next lock.
+    apb_write_check(REG_IRQ_STATUS, IRQ_SATURATION, 1'b0);
+    expect_saturation(2'b00, "before the cut block");
+    ignore_inputs = 1'b0;
+    queue_quiet(16 * 32);
+    place_at_block_start({2'b10, 12'h800, 12'h800}, 4);
+    placed = $realtime;
+    waited = 0;
+    while (!(last_clip_time > placed && last_clip_position < 4)) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 24 * BLOCK_CYCLES) begin
+        fail("no saturated output from the samples placed at a block start");
+        break;
+      end
+    end
+    note($sformatf("rst_n alone just after a saturated output at position %0d of a block", last_clip_position));
+    @(posedge clk);
+    #(0.2 * clk_period);
+    assert_compute_reset();
+    repeat (100) @(posedge clk);
+    clear_queue();
+    wait_running();
+    ignore_inputs = 1'b0;
+    queue_quiet(12 * 32);
+    wait (!awaiting_lock);
+    while ($realtime < lock_time + (BLOCK_CYCLES + PRODUCT_LAST) * clk_period + saturation_bound)
+      @(posedge clk);
+    expect_saturation(2'b01, "after the stream resumed");
+    wait_idle(2 * queued_words.size() + 4 * LATENCY_LIMIT);
+  endtask
+
   // Figures and verdict
   task automatic finish_run();
+    @(negedge pclk);
     if (queued_words.size() > 0 || pending_tags.size() > 0)
       fail($sformatf("run ended with %0d slots queued and %0d samples in flight", queued_words.size(), pending_tags.size()));
     note($sformatf("run %s: %0d outputs in all", test_name, outputs_seen));
@@ -1598,6 +2381,12 @@
       $display("FIGURE residual_before %0d", residual_before);
       $display("FIGURE residual_after %0d", residual_after);
     end
+    note($sformatf("IRQ_STATUS read %0d times, with bits 3 and 4 fixed by the traffic in %0d of the %0d checks", saturation_reads,
+                   saturation_reads_fixed, 2 * saturation_reads));
+    for (int kind = 0; kind < 2; kind++)
+      if (saturation_margin[kind] >= 0.0)
+        note($sformatf("%s read set at least %0.1f ns inside its bound after a clear", saturation_name(kind),
+                       saturation_margin[kind]));
     if (test_name == "workload" && outputs_seen == 0)
       fail("workload produced no output");
     if (errors > 0)
@@ -1666,6 +2455,26 @@
     update_blocks_figure = -1;
     residual_known = 1'b0;
     chaos_stop = 1'b0;
+    saturation_events.delete();
+    for (int kind = 0; kind < 2; kind++) begin
+      saturation_clear[kind] = 0.0;
+      saturation_surely[kind] = 1'b0;
+      saturation_possibly[kind] = 1'b0;
+      saturation_margin[kind] = -1.0;
+    end
+    saturation_reads = 0;
+    saturation_reads_fixed = 0;
+    apb_reset_release = 0.0;
+    irq_monitor_on = 1'b0;
+    awaiting_lock = 1'b1;
+    lock_epoch = 0;
+    lock_cycle = 0;
+    lock_time = 0.0;
+    last_clip_time = 0.0;
+    last_clip_position = -1;
+    window_sum = 0;
+    window_unchecked_count = 0;
+    case_event_blocks = 0;
     reset_register_shadow();
     for (int address = 0; address < 256; address++) begin
       train_shadow[address] = 32'h0;
@@ -1703,6 +2512,9 @@
     pclk_phase = 3.217 + 0.113 * run_number;
     handshake_wait_limit = int'($ceil((64 + 8) * clk_period / pclk_period)) + 6;
     watchdog_ns = 400.0e3;
+
+    // A saturation is readable at most 65 clk and 4 pclk cycles after its block's last saturated part
+    saturation_bound = 65 * clk_period + 4 * pclk_period;
     clocks_ready = 1'b1;
     note($sformatf("run %s: clk %0.4f ns, pclk %0.4f ns, handshake limit %0d wait states", test_name, clk_period, pclk_period,
                    handshake_wait_limit));
@@ -1714,6 +2526,8 @@
     rst_n = 1'b1;
     presetn = 1'b1;
     last_apb_reset_end = $realtime;
+    -> apb_reset_released;
+    irq_monitor_on = 1'b1;
     repeat (2) @(posedge clk);
     monitor_on = 1'b1;
 
@@ -1727,10 +2541,17 @@
         case_finish();
         print_cadence();
         print_busy_part();
+        expect_saturation(2'b11, "after the workload");
+        release_probe("with both bits set");
+        apb_write_check(REG_IRQ_ENABLE, IRQ_UPDATE, 1'b0);
+        release_probe("with both bits set and UPDATE enabled");
+        apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
       end
       "fullscale": begin
         run_case("fullscale");
         shift_step_check();
+        fresh_start();
+        shift15_run();
       end
       "windows": begin
         run_case("windows_c8");
@@ -1740,7 +2561,10 @@
         run_case("windows_long");
       end
       "converge": begin
-        run_case("converge");
+        case_setup("converge");
+        case_stream();
+        hold_clear_during_stream();
+        case_finish();
         if (case_has_info && !info[5][32]) begin
           residual_before = int'(info[4][31:0]);
           residual_after = int'(info[5][31:0]);
@@ -1750,6 +2574,8 @@
         end else begin
           fail("converge info gives no residuals");
         end
+        expect_saturation(2'b00, "after the clean stream");
+        release_probe("with neither bit set");
       end
       "highgain":
         run_case("highgain");
@@ -1764,17 +2590,27 @@
       "gaps": begin
         run_case("gaps");
         phase_error_check();
+        positions_run();
+        first_block_run();
       end
-      "edges":
+      "edges": begin
         run_case("edges");
+        fresh_start();
+        single_block_run();
+      end
       "tapload": begin
         run_case("tapload");
         disable_mid_window();
       end
-      "reset_compute":
+      "reset_compute": begin
         compute_reset_run();
-      "reset_apb":
+        compute_reset_saturation();
+      end
+      "reset_apb": begin
         apb_reset_run("fullscale");
+        fresh_start();
+        apb_reset_saturation();
+      end
       "resets_both":
         both_resets_run("edges");
       default:

// Bossage-FDE top-level testbench

module fde_tb;

  localparam int MAX_SLOTS = 32768;
  localparam int MAX_OPS = 2048;
  localparam int MAX_INFO = 1024;
  localparam int LATENCY_LIMIT = 240;
  localparam int BLOCK_CYCLES = 64;
  localparam int APB_WAIT_LIMIT = 400;

  // Handshake wait states of a compute access at the nominal clocks, late synchronizers included
  localparam int HANDSHAKE_IDLE_LIMIT = 12;
  localparam int HANDSHAKE_CONFIG_LIMIT = 24;

  localparam int RESET_GRACE = 8;
  localparam int RESET_CYCLES = 4;
  localparam int PRESET_CYCLES = 3;
  localparam int TAG_IGNORED = -2;
  localparam int TAG_UNCHECKED = -1;
  localparam int TAG_CAPTURED = -3;
  localparam int MAX_BLOCKS = MAX_SLOTS / 32 + 1;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_SHIFT = 12'h008;
  localparam logic [11:0] REG_STEP = 12'h00C;
  localparam logic [11:0] REG_COUNT = 12'h010;
  localparam logic [11:0] REG_DELAY = 12'h014;
  localparam logic [11:0] REG_FLOOR = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] REG_COMMIT = 12'h028;
  localparam logic [11:0] REG_TAP = 12'h100;
  localparam logic [11:0] REG_GRAD_I = 12'h200;
  localparam logic [11:0] REG_GRAD_Q = 12'h300;
  localparam logic [11:0] REG_POWER = 12'h400;
  localparam logic [11:0] REG_TRAIN = 12'h800;

  localparam logic [31:0] UNIT_TAP = 32'h0000_1000;
  localparam logic [31:0] STATUS_RUNNING = 32'h1;
  localparam logic [31:0] STATUS_LOCKED = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h4;
  localparam logic [31:0] IRQ_UPDATE = 32'h1;
  localparam logic [31:0] IRQ_PHASE = 32'h2;
  localparam logic [31:0] IRQ_READY = 32'h4;
  localparam logic [31:0] IRQ_OUT_SAT = 32'h8;
  localparam logic [31:0] IRQ_TAP_SAT = 32'h10;
  localparam logic [31:0] IRQ_SATURATION = 32'h18;

  // Local register reset values and writable fields, by word offset
  localparam logic [31:0] RESET_VALUE [10] = '{32'h4644_0040, 32'h0, 32'h7, 32'h4, 32'h7, 32'h10, 32'h40, 32'h0, 32'h0, 32'h0};
  localparam logic [31:0] FIELD_MASK [10] = '{32'h0, 32'h1, 32'hF, 32'hF, 32'hFF, 32'hFF, 32'hFFFF, 32'h0, 32'h1F, 32'h1F};

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic in_valid;
  logic in_train;
  wire [15:0] out_i;
  wire [15:0] out_q;
  wire out_valid;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire irq;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  fde dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_i(in_i),
    .in_q(in_q),
    .in_valid(in_valid),
    .in_train(in_train),
    .out_i(out_i),
    .out_q(out_q),
    .out_valid(out_valid),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .irq(irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  string test_name;
  int run_number;
  real clk_period;
  real pclk_period;
  real clk_high;
  real clk_low;
  real pclk_high;
  real pclk_low;
  real pclk_phase;
  real watchdog_ns;
  bit clocks_ready;

  // Clocks
  initial begin : compute_clock
    clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : apb_clock
    pclk = 1'b0;
    wait (clocks_ready);
    #(pclk_phase);
    forever begin
      #(pclk_low) pclk = 1'b1;
      #(pclk_high) pclk = 1'b0;
    end
  end

  // Reporting
  int errors;
  int error_limit;

  function automatic void note(string message);
    $display("%11.3f ns  %s", $realtime, message);
  endfunction

  function automatic void stop_failed(string reason);
    $display("%11.3f ns  stopping: %s", $realtime, reason);
    $display("BENCH FAIL");
    $error("run %s failed with %0d errors: %s", test_name, errors, reason);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("%11.3f ns  ERROR %s", $realtime, message);
    if (errors >= error_limit)
      stop_failed("error limit reached");
  endfunction

  initial begin : watchdog
    wait (clocks_ready);
    #(watchdog_ns);
    stop_failed($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // Register shadows
  logic [31:0] register_shadow [10];
  logic [31:0] train_shadow [256];
  bit train_known [256];

  function automatic void reset_register_shadow();
    for (int index = 0; index < 10; index++)
      register_shadow[index] = RESET_VALUE[index];
  endfunction

  // Saturation status
  // An event happens between first and last, and its set is readable after the time after and by the
  // time due. A sure event must set its bit, an unsure one may.
  typedef struct {
    int kind;
    int epoch;
    int block;
    real first;
    real last;
    real after;
    real due;
    bit sure;
  } saturation_event_t;

  localparam int OUT_SAT = 0;
  localparam int TAP_SAT = 1;
  localparam real NEVER = 1.0e30;

  // Tap products of a block come one a cycle, after its last input and before its first output
  localparam int PRODUCT_FIRST = 63;
  localparam int PRODUCT_LAST = 166;

  // A 64-slot window whose parts add up to less than this cannot reach +-16383 with any tap, since
  // the forward transform scales by 8/64 and no tap exceeds 2.83 in magnitude
  localparam int LOUD_WINDOW = 46000;

  saturation_event_t saturation_events [$];
  real saturation_bound;
  real saturation_clear [2];
  bit saturation_surely [2];
  bit saturation_possibly [2];
  real saturation_margin [2];
  int saturation_reads;
  int saturation_reads_fixed;
  real apb_reset_release;
  bit irq_monitor_on;
  bit awaiting_lock;
  int lock_epoch;
  int lock_cycle;
  real lock_time;
  real last_clip_time;
  int last_clip_position;
  int window_cycles [$];
  int window_parts [$];
  bit window_unchecked [$];
  int window_sum;
  int window_unchecked_count;
  logic [32:0] case_events [MAX_BLOCKS];
  int case_event_blocks;
  bit case_clip_blocks [MAX_BLOCKS];

  function automatic string saturation_name(int kind);
    return kind == OUT_SAT ? "OUT_SAT" : "TAP_SAT";
  endfunction

  function automatic bit at_clip_level(logic [15:0] part);
    return part == 16'h7FFF || part == 16'h8000;
  endfunction

  // Fold due events into flags. Every later question must be asked for this time or a later one.
  function automatic void saturation_settle(real at);
    saturation_event_t item;
    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
      item = saturation_events[index];
      if (item.due <= at) begin
        if (item.sure && item.after >= saturation_clear[item.kind])
          saturation_surely[item.kind] = 1'b1;
        if (item.due >= saturation_clear[item.kind])
          saturation_possibly[item.kind] = 1'b1;
        saturation_events.delete(index);
      end
    end
  endfunction

  function automatic void saturation_add(int kind, int block, real first, real last, real after, bit sure);
    saturation_event_t item;

    // Drop or doubt events near presetn
    if (last < apb_reset_release + 2 * clk_period)
      return;
    if (first < apb_reset_release + 4 * pclk_period)
      sure = 1'b0;
    item.kind = kind;
    item.epoch = lock_epoch;
    item.block = block;
    item.first = first;
    item.last = last;
    item.after = after;
    item.due = last + saturation_bound;
    item.sure = sure;
    saturation_events.push_back(item);
    if (saturation_events.size() > 256)
      saturation_settle($realtime - 3 * pclk_period);
  endfunction

  // Group clipped outputs by input block
  function automatic void saturation_output(int input_cycle);
    int block;
    block = (input_cycle - lock_cycle) / BLOCK_CYCLES;
    last_clip_time = $realtime;
    last_clip_position = ((input_cycle - lock_cycle) / 2) % 32;
    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
      if (saturation_events[index].kind == OUT_SAT) begin
        if (saturation_events[index].epoch == lock_epoch && saturation_events[index].block == block
            && saturation_events[index].due < NEVER) begin
          saturation_events[index].last = $realtime;
          saturation_events[index].after = $realtime + pclk_period;
          saturation_events[index].due = $realtime + saturation_bound;
          return;
        end
        break;
      end
    end
    saturation_add(OUT_SAT, block, $realtime, $realtime, $realtime + pclk_period, 1'b1);
  endfunction

  // Time the model's TAP_SAT blocks
  function automatic void saturation_case_start(bit at_lock);
    real start;
    for (int block = 0; block < case_event_blocks; block++) begin
      if (case_events[block][1]) begin
        start = $realtime + block * BLOCK_CYCLES * clk_period;
        saturation_add(TAP_SAT, block, start + PRODUCT_FIRST * clk_period, start + PRODUCT_LAST * clk_period,
                       start + (PRODUCT_FIRST + 63) * clk_period + pclk_period, at_lock);
      end
    end
  endfunction

  // Follow unchecked traffic
  function automatic void saturation_sample(int parts, bit unchecked, int now_cycle);
    real last;
    window_cycles.push_back(now_cycle);
    window_parts.push_back(parts);
    window_unchecked.push_back(unchecked);
    window_sum += parts;
    if (unchecked)
      window_unchecked_count++;
    while (window_cycles[0] <= now_cycle - 2 * BLOCK_CYCLES) begin
      window_sum -= window_parts.pop_front();
      if (window_unchecked.pop_front())
        window_unchecked_count--;
      void'(window_cycles.pop_front());
    end

    if (unchecked)
      foreach (saturation_events[index])
        if (saturation_events[index].kind == TAP_SAT && saturation_events[index].last >= $realtime)
          saturation_events[index].sure = 1'b0;
    if (window_unchecked_count == 0 || window_sum < LOUD_WINDOW)
      return;
    last = $realtime + (BLOCK_CYCLES + PRODUCT_LAST) * clk_period;
    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
      if (saturation_events[index].kind == TAP_SAT) begin
        if (saturation_events[index].block < 0 && saturation_events[index].last >= $realtime
            && saturation_events[index].due < NEVER) begin
          saturation_events[index].last = last;
          saturation_events[index].due = last + saturation_bound;
          return;
        end
        break;
      end
    end
    saturation_add(TAP_SAT, -1, $realtime, last, $realtime, 1'b0);
  endfunction

  // rst_n drops what has not happened and holds back a set whose block it cut until the next lock,
  // since the compute reset keeps the toggles and the flags
  function automatic void saturation_compute_reset();
    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
      if (saturation_events[index].first >= $realtime + 6 * clk_period) begin
        saturation_events.delete(index);
      end else begin
        if (saturation_events[index].last >= $realtime) begin
          saturation_events[index].sure = 1'b0;
          saturation_events[index].last = $realtime + 6 * clk_period;
        end
        if (saturation_events[index].due > $realtime)
          saturation_events[index].due = NEVER;
      end
    end
    window_cycles.delete();
    window_parts.delete();
    window_unchecked.delete();
    window_sum = 0;
    window_unchecked_count = 0;
    awaiting_lock = 1'b1;
  endfunction

  // Release held sets at the lock
  function automatic void saturation_lock(int now_cycle);
    lock_epoch++;
    lock_cycle = now_cycle;
    lock_time = $realtime;
    awaiting_lock = 1'b0;
    foreach (saturation_events[index])
      if (saturation_events[index].due >= NEVER)
        saturation_events[index].due = $realtime + (BLOCK_CYCLES + PRODUCT_LAST) * clk_period + saturation_bound;
  endfunction

  // presetn cancels the toggles, and an edge can be lost while the APB side is still in reset
  function automatic void saturation_apb_reset();
    apb_reset_release = $realtime;
    for (int kind = 0; kind < 2; kind++) begin
      saturation_clear[kind] = $realtime;
      saturation_surely[kind] = 1'b0;
      saturation_possibly[kind] = 1'b0;
    end
    for (int index = saturation_events.size() - 1; index >= 0; index--) begin
      if (saturation_events[index].last < $realtime + 2 * clk_period)
        saturation_events.delete(index);
      else if (saturation_events[index].first < $realtime + 4 * pclk_period)
        saturation_events[index].sure = 1'b0;
    end
  endfunction

  // Apply a write of 1
  function automatic void saturation_write_clear(logic [1:0] bits, real at);
    for (int kind = 0; kind < 2; kind++) begin
      if (bits[kind]) begin
        saturation_clear[kind] = at;
        saturation_surely[kind] = 1'b0;
        saturation_possibly[kind] = 1'b0;
      end
    end
    for (int index = saturation_events.size() - 1; index >= 0; index--)
      if (bits[saturation_events[index].kind] && saturation_events[index].due < at)
        saturation_events.delete(index);
  endfunction

  // Expect a bit at a read
  function automatic void saturation_expect(int kind, real at, output bit must, output bit may);
    saturation_settle(at);
    must = saturation_surely[kind];
    may = must | saturation_possibly[kind];
    foreach (saturation_events[index])
      if (saturation_events[index].kind == kind && saturation_events[index].due >= saturation_clear[kind]
          && saturation_events[index].after < at)
        may = 1'b1;
  endfunction

  // Record the margin to the bound
  function automatic void saturation_seen(int kind, real at);
    real due;
    due = NEVER;
    foreach (saturation_events[index])
      if (saturation_events[index].kind == kind && saturation_events[index].sure
          && saturation_events[index].after >= saturation_clear[kind] && saturation_events[index].due < due)
        due = saturation_events[index].due;
    if (due < NEVER && (saturation_margin[kind] < 0.0 || due - at < saturation_margin[kind]))
      saturation_margin[kind] = due - at;
  endfunction

  // Check bits 4:3 of a read
  function automatic void saturation_check_read(logic [31:0] data, real at);
    bit must;
    bit may;
    saturation_reads++;
    for (int kind = 0; kind < 2; kind++) begin
      saturation_expect(kind, at, must, may);
      if (must || !may)
        saturation_reads_fixed++;
      if (must && !data[3 + kind])
        fail($sformatf("IRQ_STATUS.%s is clear at %0.1f ns, after a saturation whose bound has passed", saturation_name(kind), at));
      else if (!may && data[3 + kind])
        fail($sformatf("IRQ_STATUS.%s is set at %0.1f ns with no saturation that can set it", saturation_name(kind), at));
    end
  endfunction

  // Run the checks in one process each, so that the simulator does not copy them into every access
  event irq_status_access;
  event compute_reset_asserted;
  event apb_reset_released;
  bit irq_status_write;
  logic [31:0] irq_status_data;
  real irq_status_time;

  always @(irq_status_access) begin : irq_status_check
    if (irq_status_write)
      saturation_write_clear(irq_status_data[4:3], irq_status_time);
    else
      saturation_check_read(irq_status_data, irq_status_time);
  end

  always @(compute_reset_asserted)
    saturation_compute_reset();

  always @(apb_reset_released)
    saturation_apb_reset();

  // Check irq against the enables
  always @(negedge pclk) begin : irq_monitor
    logic [4:0] enable;
    bit must;
    bit may;
    bit high;
    bit low;
    real at;
    at = $realtime - 1.5 * pclk_period;
    if (irq_monitor_on && presetn && at > apb_reset_release + 3 * pclk_period && at >= saturation_clear[0]
        && at >= saturation_clear[1]) begin
      enable = register_shadow[9][4:0];
      high = 1'b0;
      low = enable[2:0] == 3'd0;
      for (int kind = 0; kind < 2; kind++) begin
        if (enable[3 + kind]) begin
          saturation_expect(kind, at, must, may);
          high |= must;
          low &= !may;
        end
      end
      if (high && irq !== 1'b1)
        fail($sformatf("irq low with an enabled saturation bit set (IRQ_ENABLE 0x%02h)", enable));
      else if (low && irq !== 1'b0)
        fail($sformatf("irq high with no enabled status bit set (IRQ_ENABLE 0x%02h)", enable));
    end
  end

  // Slot driver
  logic [25:0] queued_words [$];
  int queued_tags [$];
  int queued_slots [$];
  int driven_tags [$];
  int driven_slots [$];
  int pending_tags [$];
  int pending_slots [$];
  int pending_cycles [$];
  bit phase_error_request;
  int slot_starts;
  real slot_start_time;

  function automatic void queue_slot(logic [25:0] word, int tag, int slot);
    queued_words.push_back(word);
    queued_tags.push_back(tag);
    queued_slots.push_back(slot);
  endfunction

  function automatic void clear_queue();
    queued_words.delete();
    queued_tags.delete();
    queued_slots.delete();
  endfunction

  initial begin : slot_driver
    logic [25:0] word;
    int tag;
    int slot;
    wait (clocks_ready);
    forever begin
      @(posedge clk);
      if (queued_words.size() > 0) begin
        word = queued_words.pop_front();
        tag = queued_tags.pop_front();
        slot = queued_slots.pop_front();
      end else begin
        word = 26'h0;
        tag = TAG_IGNORED;
        slot = -1;
      end

      // Empty slots carry noise, which must be written to the ring as zero
      if (!word[25])
        word[24:0] = 25'($urandom);
      in_valid <= word[25];
      in_train <= word[24];
      in_i <= word[23:12];
      in_q <= word[11:0];
      if (word[25]) begin
        driven_tags.push_back(tag);
        driven_slots.push_back(slot);
      end
      slot_starts++;
      slot_start_time = $realtime;

      // Second cycle of the slot
      @(posedge clk);
      in_valid <= phase_error_request;
      if (phase_error_request) begin
        driven_tags.push_back(TAG_IGNORED);
        driven_slots.push_back(-1);
        phase_error_request = 1'b0;
      end
      in_train <= 1'($urandom);
      in_i <= 12'($urandom);
      in_q <= 12'($urandom);
    end
  end

  // Output monitor
  int cycle;
  bit monitor_on;
  bit ignore_inputs;
  int flush_cycle;
  int latency;
  int outputs_seen;
  bit hold_known;
  logic [31:0] hold_value;
  string case_name;
  int case_compared;
  int case_first_cycle;
  int case_last_cycle;
  real stream_end_time;
  int busy_first_slot;
  int busy_last_slot;
  real busy_start_time;
  real busy_end_time;
  logic [32:0] expected [MAX_SLOTS];
  logic [31:0] captured_outputs [$];
  int captured_cycles [$];

  function automatic string pair_text(logic [31:0] word);
    return $sformatf("(%0d, %0d)", $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  function automatic void flush_pending();
    int lost;
    lost = 0;
    foreach (pending_tags[index])
      if (pending_tags[index] >= 0)
        lost++;
    if (lost > 0)
      fail($sformatf("case %s: %0d compared samples were still in flight at a compute reset", case_name, lost));
    pending_tags.delete();
    pending_slots.delete();
    pending_cycles.delete();
    hold_known = 1'b0;
  endfunction

  function automatic int part_size(logic [11:0] part);
    return $signed(part) < 0 ? -int'($signed(part)) : int'($signed(part));
  endfunction

  always @(posedge clk) begin : monitor
    int tag;
    int slot;
    logic [31:0] seen;
    int age;
    bit locking;
    cycle <= cycle + 1;

    // Record accepted samples
    if (in_valid) begin
      if (driven_tags.size() == 0) begin
        fail("in_valid seen with no slot driven");
      end else begin
        tag = driven_tags.pop_front();
        slot = driven_slots.pop_front();
        if (!ignore_inputs && tag != TAG_IGNORED) begin
          locking = awaiting_lock;
          if (awaiting_lock)
            saturation_lock(cycle);
          if (tag == 0 && slot == 0)
            saturation_case_start(locking);
          saturation_sample(part_size(in_i) + part_size(in_q), tag < 0, cycle);
          pending_tags.push_back(tag);
          pending_slots.push_back(slot);
          pending_cycles.push_back(cycle);
          if (busy_first_slot >= 0 && slot == busy_first_slot)
            busy_start_time = $realtime;
          if (busy_first_slot >= 0 && slot == busy_last_slot)
            busy_end_time = $realtime;
        end
      end
    end

    if (flush_cycle != 0 && cycle >= flush_cycle) begin
      flush_pending();
      flush_cycle = 0;
    end

    // Check outputs against the accepted samples, in order. The output registers need not hold while a
    // compute reset takes effect, since the specification leaves them to the datapath then.
    seen = {out_i, out_q};
    if (monitor_on && out_valid) begin
      if (pending_tags.size() == 0) begin
        fail($sformatf("case %s: out_valid at cycle %0d with no sample in flight, output %s", case_name, cycle, pair_text(seen)));
      end else begin
        tag = pending_tags.pop_front();
        slot = pending_slots.pop_front();
        age = cycle - pending_cycles.pop_front();
        if (at_clip_level(out_i) || at_clip_level(out_q)) begin
          saturation_output(cycle - age);
          if (tag >= 0 && slot >= 0)
            case_clip_blocks[slot / 32] = 1'b1;
        end
        if (latency < 0) begin
          latency = age;
          note($sformatf("first output, latency %0d cycles", latency));
        end else if (age != latency) begin
          fail($sformatf("case %s: slot %0d has latency %0d cycles, earlier samples %0d", case_name, slot, age, latency));
        end
        if (age > LATENCY_LIMIT)
          fail($sformatf("case %s: slot %0d has latency %0d cycles, over %0d", case_name, slot, age, LATENCY_LIMIT));
        if (tag >= 0) begin
          if (seen !== expected[tag][31:0])
            fail($sformatf("case %s: output %0d (slot %0d) at cycle %0d is %s, expected %s", case_name, tag, slot, cycle,
                           pair_text(seen), pair_text(expected[tag][31:0])));
          if (case_compared == 0)
            case_first_cycle = cycle;
          case_last_cycle = cycle;
          stream_end_time = $realtime;
          case_compared++;
          if (case_compared % 1024 == 0)
            note($sformatf("case %s: %0d outputs compared", case_name, case_compared));
        end
        if (tag == TAG_CAPTURED) begin
          captured_outputs.push_back(seen);
          captured_cycles.push_back(cycle);
        end
        outputs_seen++;
      end
      hold_known = 1'b1;
      hold_value = seen;
    end else if (monitor_on && hold_known && flush_cycle == 0 && seen !== hold_value) begin
      fail($sformatf("case %s: output changed to %s at cycle %0d without out_valid", case_name, pair_text(seen), cycle));
      hold_value = seen;
    end

    // Catch samples whose output never came
    if (monitor_on && flush_cycle == 0 && pending_tags.size() > 0) begin
      age = cycle - pending_cycles[0];
      if (age > LATENCY_LIMIT) begin
        tag = pending_tags.pop_front();
        slot = pending_slots.pop_front();
        age = pending_cycles.pop_front();
        fail($sformatf("case %s: no output for slot %0d within %0d cycles", case_name, slot, LATENCY_LIMIT));
      end
    end
  end

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (queued_words.size() > 0 || driven_tags.size() > 0 || pending_tags.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("case %s: %0d slots queued and %0d samples in flight after %0d cycles", case_name, queued_words.size(),
                       pending_tags.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_blocks(int blocks);
    repeat (blocks * BLOCK_CYCLES) @(posedge clk);
  endtask

  // Return in the first cycle of a slot, after the driver has set it up
  task automatic wait_slots(int count);
    int target;
    target = slot_starts + count;
    wait (slot_starts >= target);
  endtask

  // APB master
  int apb_setups;
  real apb_end_time;
  real last_apb_reset_end;
  real apb_setup_time;
  real last_config_write;
  int handshake_max_waits [2];
  int handshake_run_max [2];
  int handshake_accesses [2];

  function automatic bit is_local(logic [11:0] address);
    return address[11:2] <= 10'd9;
  endfunction

  function automatic bit is_config(logic [11:0] address);
    return address[1:0] == 2'b00 && address[11:2] >= 10'd1 && address[11:2] <= 10'd6;
  endfunction

  // Tell whether a configuration transfer can still be ahead of the transfer being set up
  // A configuration write and the end of presetn each queue one. An access set up within 4 cycles
  // of either ends within HANDSHAKE_CONFIG_LIMIT wait states and is sent only after that transfer,
  // so the transfer is through 6 cycles beyond the limit.
  function automatic bit config_transfer_ahead();
    real queued;
    queued = last_config_write > last_apb_reset_end ? last_config_write : last_apb_reset_end;
    return apb_setup_time - queued < (HANDSHAKE_CONFIG_LIMIT + 6) * pclk_period;
  endfunction

  function automatic string handshake_summary();
    string text;
    text = $sformatf("at most %0d wait states with no configuration transfer ahead (limit %0d)", handshake_max_waits[0],
                     HANDSHAKE_IDLE_LIMIT);
    if (handshake_max_waits[1] >= 0)
      text = {text, $sformatf(", at most %0d behind one (limit %0d)", handshake_max_waits[1], HANDSHAKE_CONFIG_LIMIT)};
    return text;
  endfunction

  function automatic void clear_handshake_maxima();
    handshake_max_waits[0] = 0;
    handshake_max_waits[1] = -1;
  endfunction

  function automatic bit is_unmapped(logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    return (word >= 11 && word < 64) || (word >= 320 && word < 512) || word >= 768;
  endfunction

  // Check the sign extension of TAP, GRAD and POWER read data
  function automatic void check_format(logic [11:0] address, logic [31:0] data);
    bit good;
    good = 1'b1;
    if (address >= REG_TAP && address < REG_GRAD_I)
      good = data[15:14] == {2{data[13]}} && data[31:30] == {2{data[29]}};
    else if (address >= REG_GRAD_I && address < REG_POWER)
      good = data[31:24] == {8{data[23]}};
    else if (address >= REG_POWER && address < 12'h500)
      good = data[31:16] == 16'h0;
    if (!good)
      fail($sformatf("read of 0x%03h gave 0x%08h, outside the register's format", address, data));
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                              output bit error, output bit aborted, output int waits);
    bit local_register;
    bit behind_config;
    int limit;
    string place;
    local_register = is_local(address);
    aborted = 1'b0;
    error = 1'b0;
    waits = 0;
    read_data = 32'h0;
    if (!presetn)
      wait (presetn);

    // Start at once after a finished transfer, else at the next edge
    if ($realtime != apb_end_time)
      @(posedge pclk);
    apb_sel <= 1'b1;
    apb_enable <= 1'b0;
    apb_write <= write;
    apb_addr <= address;
    apb_wdata <= write ? data : $urandom;
    apb_setup_time = $realtime;
    apb_setups++;
    behind_config = config_transfer_ahead();
    if (write && is_config(address))
      last_config_write = apb_setup_time;

    // Access phase
    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      apb_enable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_ready)
          break;
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to 0x%03h got no apb_ready in %0d cycles", address, APB_WAIT_LIMIT));
          aborted = 1'b1;
          break;
        end
      end
    end
    read_data = apb_rdata;
    error = apb_slverr;
    apb_sel <= 1'b0;
    apb_enable <= 1'b0;
    apb_write <= 1'($urandom);
    apb_addr <= 12'($urandom);
    apb_wdata <= $urandom;
    apb_end_time = $realtime;
    if (aborted)
      return;

    // Check that an error carries no read data
    if (error && read_data != 32'h0)
      fail($sformatf("transfer to 0x%03h answered PSLVERR with read data 0x%08h", address, read_data));

    // Wait states, by whether a configuration transfer can be ahead
    if (!is_unmapped(address) && !local_register) begin
      limit = HANDSHAKE_IDLE_LIMIT;
      place = "with no configuration transfer ahead";
      if (behind_config) begin
        limit = HANDSHAKE_CONFIG_LIMIT;
        place = "behind a configuration transfer";
      end
      handshake_accesses[behind_config]++;
      if (waits > handshake_max_waits[behind_config])
        handshake_max_waits[behind_config] = waits;
      if (waits > handshake_run_max[behind_config])
        handshake_run_max[behind_config] = waits;
      if (waits > limit)
        fail($sformatf("APB access to 0x%03h took %0d wait states, over %0d %s", address, waits, limit, place));
    end

    // Shadows follow accepted writes
    if (write && !error) begin
      if (local_register && address[11:2] != 10'd8)
        register_shadow[int'(address[11:2])] = data & FIELD_MASK[int'(address[11:2])];
      if (address >= REG_TRAIN && address < 12'hC00) begin
        train_shadow[address[9:2]] = data;
        train_known[address[9:2]] = 1'b1;
      end
    end
    if (!write && !error)
      check_format(address, read_data);

    // Pass saturation bits on
    if (!error && address == REG_IRQ_STATUS) begin
      irq_status_write = write;
      irq_status_data = write ? data : read_data;
      irq_status_time = apb_end_time - (write ? 1 : 2) * pclk_period;
      -> irq_status_access;
    end
  endtask

  // The register file may hold apb_ready low while its own reset synchronizer drains
  function automatic bit just_after_apb_reset();
    return apb_setup_time - last_apb_reset_end < 4 * pclk_period;
  endfunction

  task automatic apb_write_check(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;
    apb_transfer(1'b1, address, data, read_data, error, aborted, waits);
    if (aborted)
      fail($sformatf("write of 0x%08h to 0x%03h was aborted", data, address));
    else if (error != expect_error)
      fail($sformatf("write of 0x%08h to 0x%03h answered %s, expected %s", data, address, error ? "PSLVERR" : "OKAY",
                     expect_error ? "PSLVERR" : "OKAY"));
    else if (is_local(address) && waits != 0 && !just_after_apb_reset())
      fail($sformatf("write to local register 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_read_check(logic [11:0] address, logic [31:0] value, logic [31:0] mask, bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int waits;

    // Leave bits 4:3 to the saturation checks
    if (address == REG_IRQ_STATUS)
      mask &= ~IRQ_SATURATION;
    apb_transfer(1'b0, address, 32'h0, read_data, error, aborted, waits);
    if (aborted)
      fail($sformatf("read of 0x%03h was aborted", address));
    else if (error != expect_error)
      fail($sformatf("read of 0x%03h answered %s, expected %s", address, error ? "PSLVERR" : "OKAY", expect_error ? "PSLVERR" : "OKAY"));
    else if (!error && (read_data & mask) != (value & mask))
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", address, read_data, value, mask));
    else if (is_local(address) && waits != 0 && !just_after_apb_reset())
      fail($sformatf("read of local register 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] read_data, output bit error);
    bit aborted;
    int waits;
    apb_transfer(1'b0, address, 32'h0, read_data, error, aborted, waits);
    if (aborted)
      fail($sformatf("read of 0x%03h was aborted", address));
  endtask

  task automatic apb_idle(int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Resets
  real last_compute_reset;
  bit compute_reset_seen;

  task automatic assert_compute_reset(int cycles = RESET_CYCLES);
    rst_n = 1'b0;
    -> compute_reset_asserted;
    ignore_inputs = 1'b1;
    flush_cycle = cycle + RESET_GRACE;
    last_compute_reset = $realtime;
    compute_reset_seen = 1'b1;
    #(cycles * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    reset_register_shadow();
    #(PRESET_CYCLES * pclk_period);
    presetn = 1'b1;
    last_apb_reset_end = $realtime;
    -> apb_reset_released;
  endtask

  task automatic pulse_compute_reset();
    @(posedge clk);
    #(0.2 * clk_period);
    assert_compute_reset();
  endtask

  task automatic pulse_both_resets();
    fork
      assert_compute_reset();
      assert_apb_reset();
    join
  endtask

  task automatic wait_running();
    logic [31:0] status;
    bit error;
    bit seen_low;
    real earliest;
    earliest = last_compute_reset + 6 * pclk_period;
    if ($realtime < earliest)
      #(earliest - $realtime);
    seen_low = 1'b0;
    for (int tries = 0; tries < 400; tries++) begin
      apb_read(REG_STATUS, status, error);
      if (error)
        fail("STATUS read answered PSLVERR");
      if (status[0]) begin
        if (compute_reset_seen && !seen_low)
          fail("STATUS.RUNNING did not fall after rst_n");
        compute_reset_seen = 1'b0;
        return;
      end
      seen_low = 1'b1;
      apb_idle(2);
    end
    stop_failed("STATUS.RUNNING did not rise");
  endtask

  // Poll STATUS until BUSY clears, for at most the given number of blocks
  task automatic wait_not_busy(int blocks);
    logic [31:0] status;
    bit error;
    real start;
    start = $realtime;
    do begin
      apb_read(REG_STATUS, status, error);
      if ($realtime - start > blocks * BLOCK_CYCLES * clk_period) begin
        fail($sformatf("STATUS.BUSY still set %0d blocks after adaptation was disabled", blocks));
        return;
      end
    end while (status[2]);
    note($sformatf("BUSY cleared %0.0f ns after the request", $realtime - start));
  endtask

  // Both resets from an idle input, as at the start of a case
  task automatic fresh_start();
    clear_queue();
    @(posedge clk);
    pulse_both_resets();
    apb_idle(4);
  endtask

  // Vector files
  logic [32:0] stimulus [MAX_SLOTS];
  logic [64:0] script [MAX_OPS];
  logic [32:0] info [MAX_INFO];
  int case_slots;
  int case_outputs;
  int case_updates;
  int case_update_blocks;
  bit case_has_info;
  int update_blocks_figure;
  int residual_before;
  int residual_after;
  bit residual_known;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic string case_file(string name, string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  // Saturation events of every case are in tests/cases/sat
  function automatic string event_file(string name);
    if (name.len() > 4 && name.substr(0, 3) == "sat/")
      return case_file(name, "sat");
    return case_file({"sat/", name}, "sat");
  endfunction

  task automatic load_case(string name);
    string path;
    for (int index = 0; index < MAX_SLOTS; index++) begin
      stimulus[index] = 33'h1_0000_0000;
      expected[index] = 33'h1_0000_0000;
    end
    for (int index = 0; index < MAX_INFO; index++)
      info[index] = 33'h1_0000_0000;

    path = case_file(name, "in");
    if (!file_exists(path))
      stop_failed({"missing vector file ", path});
    $readmemh(path, stimulus);
    path = case_file(name, "out");
    if (!file_exists(path))
      stop_failed({"missing vector file ", path});
    $readmemh(path, expected);
    if (!file_exists(case_file(name, "apb")))
      stop_failed({"missing vector file ", case_file(name, "apb")});

    // Count slots and outputs
    case_slots = 0;
    case_outputs = 0;
    while (case_slots < MAX_SLOTS && !stimulus[case_slots][32]) begin
      if (stimulus[case_slots][25])
        case_outputs++;
      case_slots++;
    end
    if (case_slots == 0 || !stimulus[0][25])
      stop_failed({"case ", name, " does not start with a valid slot"});
    if (expected[case_outputs - 1][32] || (case_outputs < MAX_SLOTS && !expected[case_outputs][32]))
      stop_failed($sformatf("case %s: %0d valid slots but a different number of outputs", name, case_outputs));

    // Read the saturation events
    path = event_file(name);
    if (!file_exists(path))
      stop_failed({"missing vector file ", path});
    for (int index = 0; index < MAX_BLOCKS; index++) begin
      case_events[index] = 33'h1_0000_0000;
      case_clip_blocks[index] = 1'b0;
    end
    $readmemh(path, case_events);
    case_event_blocks = case_slots / 32 + 1;
    if (case_slots % 32 != 0 || case_events[case_event_blocks - 1][32] || !case_events[case_event_blocks][32])
      stop_failed($sformatf("case %s: %s does not give one word for each of %0d blocks", name, path, case_event_blocks));

    // Scalar expectations
    case_has_info = file_exists(case_file(name, "info"));
    case_updates = 0;
    case_update_blocks = -1;
    if (case_has_info) begin
      $readmemh(case_file(name, "info"), info);
      if (info[0][32] || info[3][32])
        stop_failed({"case ", name, ": info file has fewer than four values"});
      if (info[0][31:0] != case_slots || info[1][31:0] != case_outputs)
        stop_failed($sformatf("case %s: info gives %0d slots and %0d outputs, the vectors %0d and %0d", name, info[0][31:0],
                              info[1][31:0], case_slots, case_outputs));
      case_updates = int'(info[2][31:0]);
      case_update_blocks = int'(info[3][31:0]);
    end
    case_name = name;
  endtask

  task automatic run_script(string name, string kind);
    string path;
    logic [3:0] operation;
    logic [11:0] address;
    logic [31:0] data;
    int count;
    bit ended;
    path = case_file(name, kind);
    for (int index = 0; index < MAX_OPS; index++)
      script[index] = 65'h1_0000_0000_0000_0000;
    $readmemh(path, script);
    count = 0;
    ended = 1'b0;
    for (int index = 0; index < MAX_OPS && !ended; index++) begin
      if (script[index][64])
        break;
      operation = script[index][63:60];
      address = script[index][43:32];
      data = script[index][31:0];
      case (operation)
        4'd0: ended = 1'b1;
        4'd1: apb_write_check(address, data, 1'b0);
        4'd2: apb_read_check(address, data, 32'hFFFF_FFFF, 1'b0);
        4'd3: apb_write_check(address, data, 1'b1);
        4'd4: apb_read_check(address, 32'h0, 32'h0, 1'b1);
        4'd5: wait_running();
        4'd6: apb_idle(int'(data));
        default: stop_failed($sformatf("%s: unknown operation %0d at line %0d", path, operation, index));
      endcase
      count++;
    end
    if (!ended)
      stop_failed({path, " has no end operation"});
    note($sformatf("case %s: %s script done, %0d operations", name, kind, count - 1));
  endtask

  // Case phases
  task automatic case_setup(string name);
    load_case(name);
    note($sformatf("case %s: %0d slots, %0d outputs, %0d updates", name, case_slots, case_outputs, case_updates));
    run_script(name, "apb");

    // Let the configuration reach the compute domain before lock
    apb_idle(20);
    apb_write_check(REG_IRQ_STATUS, IRQ_UPDATE, 1'b0);
  endtask

  task automatic case_stream();
    int index;
    case_compared = 0;
    ignore_inputs = 1'b0;
    index = 0;
    for (int slot = 0; slot < case_slots; slot++) begin
      if (stimulus[slot][25]) begin
        queue_slot(stimulus[slot][25:0], index, slot);
        index++;
      end else begin
        queue_slot(stimulus[slot][25:0], TAG_IGNORED, slot);
      end
    end
    note($sformatf("case %s: stream started", case_name));
  endtask

  task automatic case_finish(bit with_post = 1'b1);
    logic [31:0] status;
    bit error;
    wait_idle(2 * queued_words.size() + 4 * LATENCY_LIMIT);
    if (case_compared != case_outputs)
      fail($sformatf("case %s: %0d of %0d outputs compared", case_name, case_compared, case_outputs));
    else
      note($sformatf("case %s: all %0d outputs compared", case_name, case_outputs));
    compare_clip_blocks();

    // Let the last update become active before the checks that read taps
    wait_blocks(6);
    if (case_has_info) begin
      apb_read(REG_IRQ_STATUS, status, error);
      if (status[0] != (case_updates > 0))
        fail($sformatf("case %s: IRQ_STATUS.UPDATE is %0d after %0d updates", case_name, status[0], case_updates));
    end
    if (with_post && file_exists(case_file(case_name, "post")))
      run_script(case_name, "post");
    if (case_has_info && case_updates > 0 && errors == 0 && case_update_blocks > update_blocks_figure)
      update_blocks_figure = case_update_blocks;
  endtask

  // Compare clipped blocks with the model
  function automatic void compare_clip_blocks();
    int out_blocks;
    int tap_blocks;
    int differences;
    out_blocks = 0;
    tap_blocks = 0;
    differences = 0;
    for (int block = 0; block < case_event_blocks; block++) begin
      out_blocks += case_events[block][0];
      tap_blocks += case_events[block][1];
      if (case_clip_blocks[block] != case_events[block][0]) begin
        differences++;
        if (differences <= 4)
          fail($sformatf("case %s: block %0d %s a sent part at a clip level, the model %s", case_name, block,
                         case_clip_blocks[block] ? "has" : "has no", case_events[block][0] ? "has" : "has not"));
      end
    end
    note($sformatf("case %s: outputs at a clip level in %0d blocks, as in the model, tap products at +-16383 in %0d",
                   case_name, out_blocks, tap_blocks));
  endfunction

  task automatic run_case(string name);
    case_setup(name);
    case_stream();
    case_finish();
  endtask

  function automatic logic [15:0] doubled_part(logic [15:0] value);
    int doubled;
    doubled = 2 * int'($signed(value));
    if (doubled > 32767)
      return 16'h7FFF;
    if (doubled < -32768)
      return 16'h8000;
    return 16'(doubled);
  endfunction

  // Compare SHIFT 8 with SHIFT 7 on a block that repeats, whose output is the same in every block
  task automatic shift_step_check();
    localparam int BLOCKS_BEFORE = 12;
    localparam int BLOCKS_AFTER = 16;
    logic [23:0] pattern [32];
    logic [31:0] reference [32];
    logic [31:0] doubled [32];
    logic [31:0] seen;
    int total;
    int waited;
    int write_cycle;
    int settle_cycle;
    int eight_from;
    int eight_count;
    int saturating;
    bit at_seven;
    bit at_eight;
    note("SHIFT 7 then 8 on a repeating block");
    apb_write_check(REG_SHIFT, 32'h7, 1'b0);
    apb_idle(20);

    // Spread Q over the whole input range, so that about half the outputs clip at SHIFT 8
    for (int position = 0; position < 32; position++)
      pattern[position] = {12'($urandom), 12'(position * 128 - 2048 + $urandom_range(0, 127))};
    captured_outputs.delete();
    captured_cycles.delete();
    ignore_inputs = 1'b0;
    total = (BLOCKS_BEFORE + BLOCKS_AFTER) * 32;
    for (int slot = 0; slot < total; slot++)
      queue_slot({2'b10, pattern[slot % 32]}, TAG_CAPTURED, slot);

    // Change SHIFT once four blocks of output are in
    waited = 0;
    while (captured_outputs.size() < 128) begin
      @(posedge clk);
      waited++;
      if (waited > BLOCKS_BEFORE * BLOCK_CYCLES + 2 * LATENCY_LIMIT) begin
        fail($sformatf("repeating block: %0d outputs after %0d cycles", captured_outputs.size(), waited));
        return;
      end
    end
    write_cycle = cycle;
    apb_write_check(REG_SHIFT, 32'h8, 1'b0);
    settle_cycle = cycle + int'($ceil(12 * pclk_period / clk_period)) + 4 * BLOCK_CYCLES;
    wait_idle(2 * total + 4 * LATENCY_LIMIT);
    if (captured_outputs.size() != total) begin
      fail($sformatf("repeating block: %0d of %0d outputs came", captured_outputs.size(), total));
      return;
    end

    // Take the reference after two whole blocks, and skip the last block, whose successor is empty
    for (int index = 64; index < 96; index++) begin
      reference[index % 32] = captured_outputs[index];
      doubled[index % 32] = {doubled_part(captured_outputs[index][31:16]), doubled_part(captured_outputs[index][15:0])};
    end
    saturating = 0;
    foreach (reference[position])
      if ($signed(reference[position][15:0]) >= 16384 || $signed(reference[position][15:0]) < -16384)
        saturating++;
    eight_from = -1;
    eight_count = 0;
    for (int index = 64; index < total - 32; index++) begin
      seen = captured_outputs[index];
      at_seven = seen == reference[index % 32];
      at_eight = seen == doubled[index % 32];
      if (at_eight)
        eight_count++;
      if (!at_seven && !at_eight)
        fail($sformatf("repeating block: output %0d is %s, expected %s at SHIFT 7 or %s at SHIFT 8", index, pair_text(seen),
                       pair_text(reference[index % 32]), pair_text(doubled[index % 32])));
      else if (!at_seven && captured_cycles[index] < write_cycle)
        fail($sformatf("repeating block: output %0d changed before SHIFT was written", index));
      else if (!at_eight && captured_cycles[index] >= settle_cycle)
        fail($sformatf("repeating block: output %0d at cycle %0d still at SHIFT 7, write at cycle %0d", index,
                       captured_cycles[index], write_cycle));
      else if (at_seven && !at_eight && eight_from >= 0)
        fail($sformatf("repeating block: output %0d went back to SHIFT 7 after output %0d", index, eight_from));
      else if (at_eight && !at_seven && eight_from < 0)
        eight_from = index;
    end
    note($sformatf("repeating block: SHIFT 8 from output %0d, %0d of 32 Q parts clip", eight_from, saturating));
    if (saturating < 4)
      fail($sformatf("repeating block: only %0d of 32 Q parts clip at SHIFT 8", saturating));
    if (eight_count < 4 * 32)
      fail($sformatf("repeating block: only %0d outputs at SHIFT 8", eight_count));
    apb_write_check(REG_SHIFT, 32'h7, 1'b0);
  endtask

  // SHIFT written around the first block after lock
  localparam int SHIFT_OLD = 4;
  localparam int SHIFT_NEW = 6;
  localparam int FIRST_ALL_NEW = 0;
  localparam int FIRST_ALL_OLD = 1;
  localparam int FIRST_SPLIT = 2;
  localparam int FIRST_UNKNOWN = 3;

  logic [23:0] first_block_input [32];
  logic [31:0] first_block_old [32];

  function automatic logic [15:0] quadrupled_part(logic [15:0] value);
    return doubled_part(doubled_part(value));
  endfunction

  // Lock on block 0 and write SHIFT so that its setup edge comes about offset ns after the lock edge,
  // strictly between low and high where it can, or not at all for a negative offset. Returns how
  // block 0 was shifted and the offset achieved.
  task automatic first_block_trial(real offset, real low, real high, output int outcome, output real achieved);
    real pclk_edge;
    real lock_edge;
    real write_edge;
    real best_error;
    real candidate;
    real error;
    int best_slot;
    int old_count;
    int new_count;
    logic [31:0] seen;
    pulse_compute_reset();
    wait_running();
    captured_outputs.delete();
    captured_cycles.delete();
    ignore_inputs = 1'b0;

    // Pick the lock slot and pclk edge that come closest to the offset
    @(posedge pclk);
    pclk_edge = $realtime;
    wait_slots(1);
    best_slot = 1;
    best_error = NEVER;
    write_edge = NEVER;
    if (offset >= 0.0) begin
      for (int slot = 1; slot <= 150; slot++) begin
        lock_edge = slot_start_time + (2 * slot + 1) * clk_period;
        for (int side = 0; side < 2; side++) begin
          candidate = pclk_edge + ($floor((lock_edge + offset - pclk_edge) / pclk_period) + side) * pclk_period;
          error = candidate - lock_edge - offset;
          error = error < 0.0 ? -error : error;
          if (candidate - lock_edge <= low || candidate - lock_edge >= high)
            error += 1000.0;
          if (candidate > $realtime + clk_period && error < best_error) begin
            best_error = error;
            best_slot = slot;
            write_edge = candidate;
          end
        end
      end
    end
    for (int slot = 1; slot < best_slot; slot++)
      queue_slot({2'b00, 24'h0}, TAG_IGNORED, -1);
    foreach (first_block_input[position])
      queue_slot({2'b10, first_block_input[position]}, TAG_CAPTURED, position);

    // Write SHIFT at the chosen edge
    achieved = NEVER;
    if (offset >= 0.0) begin
      #(write_edge - $realtime - 0.25 * clk_period);
      apb_write_check(REG_SHIFT, SHIFT_NEW, 1'b0);
      achieved = apb_setup_time - lock_time;
      if (awaiting_lock || apb_setup_time - write_edge > 0.001 || write_edge - apb_setup_time > 0.001)
        stop_failed($sformatf("SHIFT write set up at %0.3f ns, planned %0.3f ns", apb_setup_time, write_edge));
    end
    wait_idle(4 * LATENCY_LIMIT);

    // Compare block 0 with SHIFT 4 and with SHIFT 6
    old_count = 0;
    new_count = 0;
    if (captured_outputs.size() != 32)
      fail($sformatf("first block after lock: %0d of 32 outputs", captured_outputs.size()));
    for (int position = 0; position < 32 && position < captured_outputs.size(); position++) begin
      seen = captured_outputs[position];
      if (seen == first_block_old[position])
        old_count++;
      else if (seen == {quadrupled_part(first_block_old[position][31:16]), quadrupled_part(first_block_old[position][15:0])})
        new_count++;
    end
    if (old_count == 32)
      outcome = FIRST_ALL_OLD;
    else if (new_count == 32)
      outcome = FIRST_ALL_NEW;
    else if (old_count + new_count == 32)
      outcome = FIRST_SPLIT;
    else
      outcome = FIRST_UNKNOWN;
    if (outcome == FIRST_SPLIT)
      fail($sformatf("SHIFT written %0.2f ns after lock: block 0 has %0d outputs at SHIFT %0d and %0d at SHIFT %0d; a new SHIFT applies from the output stage's next block start, so a block is shifted by one value",
                     achieved, old_count, SHIFT_OLD, new_count, SHIFT_NEW));
    else if (outcome == FIRST_UNKNOWN && offset >= 0.0)
      fail($sformatf("SHIFT written %0.2f ns after lock: %0d outputs of block 0 match neither SHIFT %0d nor SHIFT %0d", achieved,
                     32 - old_count - new_count, SHIFT_OLD, SHIFT_NEW));
    apb_write_check(REG_SHIFT, SHIFT_OLD, 1'b0);
    apb_idle(20);
  endtask

  // Sweep the SHIFT write over the first block after lock. A bisection between a write that reaches
  // all of block 0 and one that reaches none of it ends with the two less than a clk cycle apart, so
  // no arrival cycle between them goes untried, and a fine sweep then steps across that point.
  task automatic shift_first_block_check();
    int outcome;
    real achieved;
    real early;
    real late;
    real middle;
    int trials;
    int splits;
    note($sformatf("SHIFT %0d to %0d around the first block after lock", SHIFT_OLD, SHIFT_NEW));
    foreach (first_block_input[position])
      first_block_input[position] = {12'($urandom_range(300, 2000)) ^ {12{position[0]}}, 12'($urandom_range(300, 2000)) ^ {12{position[1]}}};
    apb_write_check(REG_SHIFT, SHIFT_OLD, 1'b0);
    apb_idle(20);

    // Take block 0 at SHIFT 4, and check it at SHIFT 6
    first_block_old = '{default: 32'h0};
    first_block_trial(-1.0, 0.0, 0.0, outcome, achieved);
    foreach (first_block_old[position])
      first_block_old[position] = position < captured_outputs.size() ? captured_outputs[position] : 32'h0;
    apb_write_check(REG_SHIFT, SHIFT_NEW, 1'b0);
    apb_idle(20);
    first_block_trial(-1.0, 0.0, 0.0, outcome, achieved);
    if (outcome != FIRST_ALL_NEW)
      fail("first block after lock at SHIFT 6 is not 4 times the block at SHIFT 4");

    // Bracket the point at which the write stops reaching block 0
    first_block_trial(0.0, -NEVER, NEVER, outcome, early);
    if (outcome != FIRST_ALL_NEW)
      fail($sformatf("SHIFT written at lock does not reach block 0 (outcome %0d)", outcome));
    first_block_trial(300.0 * clk_period, -NEVER, NEVER, outcome, late);
    if (outcome != FIRST_ALL_OLD)
      fail($sformatf("SHIFT written 300 cycles after lock reaches block 0 (outcome %0d)", outcome));
    trials = 4;
    splits = 0;
    while (late - early >= 0.9 * clk_period && trials < 30) begin
      first_block_trial((early + late) / 2.0, early, late, outcome, achieved);
      trials++;
      if (achieved <= early || achieved >= late)
        continue;
      if (outcome == FIRST_ALL_NEW)
        early = achieved;
      else if (outcome == FIRST_ALL_OLD)
        late = achieved;
      else begin
        splits++;
        break;
      end
    end
    if (splits == 0 && late - early >= clk_period)
      fail($sformatf("SHIFT sweep left %0.2f ns between the last write that reached block 0 and the first that did not",
                     late - early));
    note($sformatf("SHIFT reaches block 0 when written up to %0.2f ns after lock, and not from %0.2f ns", early, late));

    // Step across that point
    middle = (early + late) / 2.0;
    for (int point = -5; point <= 5; point++) begin
      first_block_trial(middle + 0.4 * point * clk_period, -NEVER, NEVER, outcome, achieved);
      trials++;
      if (outcome == FIRST_SPLIT)
        splits++;
    end
    note($sformatf("SHIFT written at %0d points around the first block after lock, %0d split the block", trials, splits));
  endtask

  // Unchecked traffic: a lead-in of inactive samples, then one training window
  task automatic queue_window(int lead, int length, int tag);
    for (int slot = 0; slot < lead; slot++)
      queue_slot({1'b1, 1'b0, 24'($urandom)}, tag, -1);
    for (int slot = 0; slot < length; slot++)
      queue_slot({1'b1, 1'b1, 24'($urandom)}, tag, -1);
  endtask

  function automatic logic [31:0] tap_word(int i_part, int q_part);
    logic [13:0] i_bits;
    logic [13:0] q_bits;
    i_bits = 14'(i_part);
    q_bits = 14'(q_part);
    return {{2{q_bits[13]}}, q_bits, {2{i_bits[13]}}, i_bits};
  endfunction

  function automatic int pattern_part(int bin, int salt);
    if (bin == 0)
      return salt[0] ? -8192 : 8191;
    if (bin == 1)
      return salt[0] ? 8191 : -8192;
    return ((bin * 2731 + salt * 977) % 16384) - 8192;
  endfunction

  // Load a full tap set, commit it and read it back
  task automatic load_taps(int salt);
    logic [31:0] word;
    for (int bin = 0; bin < 64; bin++) begin
      word = tap_word(pattern_part(bin, salt), pattern_part(bin + 64, salt));

      // Bits 15:14 and 31:30 of the write data are ignored
      apb_write_check(REG_TAP + 12'(4 * bin), word ^ 32'hC000_C000, 1'b0);
    end
    apb_write_check(REG_COMMIT, 32'h0, 1'b0);
    wait_blocks(3);
    for (int bin = 0; bin < 64; bin++)
      apb_read_check(REG_TAP + 12'(4 * bin), tap_word(pattern_part(bin, salt), pattern_part(bin + 64, salt)), 32'hFFFF_FFFF, 1'b0);
    note("tap set loaded, committed and read back");
  endtask

  // TAP reads while the case streams
  task automatic tap_reads_during_stream();
    logic [31:0] data;
    bit error;
    int reads;
    reads = 0;
    clear_handshake_maxima();
    while (queued_words.size() > 0) begin
      apb_read(REG_TAP + 12'(4 * $urandom_range(0, 63)), data, error);
      if (error)
        fail("TAP read during training answered PSLVERR");
      reads++;
    end
    note($sformatf("%0d TAP reads during the stream, %s", reads, handshake_summary()));
  endtask

  // Harmless reads while the case streams
  task automatic status_reads_during_stream();
    int local_index [8];
    int counts [6];
    int kind;
    int index;
    int rounds;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    local_index = '{0, 1, 2, 3, 4, 5, 6, 9};
    counts = '{0, 0, 0, 0, 0, 0};
    clear_handshake_maxima();

    // Wait until lock has reached STATUS
    while (case_compared == 0 && queued_words.size() > 0)
      @(posedge clk);

    kind = 0;
    rounds = 0;
    while (queued_words.size() > 0) begin
      if (kind % 40 == 20 && rounds < 4 && queued_words.size() > 24 * 32) begin
        saturation_round(rounds);
        rounds++;
      end
      case (kind % 8)
        1: begin
          index = $urandom_range(0, 255);
          if (train_known[index]) begin
            apb_read_check(REG_TRAIN + 12'(4 * index), train_shadow[index], 32'hFFFF_FFFF, 1'b0);
            counts[1]++;
          end
        end
        3: begin
          apb_read(REG_TAP + 12'(4 * $urandom_range(0, 63)), data, error);
          if (error)
            fail("TAP read during the stream answered PSLVERR");
          counts[2]++;
        end
        5: begin
          index = local_index[$urandom_range(0, 7)];
          apb_read_check(12'(4 * index), register_shadow[index], 32'hFFFF_FFFF, 1'b0);
          counts[3]++;
        end
        6: begin
          apb_read(REG_IRQ_STATUS, data, error);
          counts[5]++;
        end
        7: begin
          address = 12'(REG_GRAD_I + 12'h100 * $urandom_range(0, 2) + 4 * $urandom_range(0, 63));
          apb_read_check(address, 32'h0, 32'h0, 1'b1);
          counts[4]++;
        end
        default: begin
          apb_read_check(REG_STATUS, STATUS_RUNNING | STATUS_LOCKED | STATUS_BUSY, 32'hFFFF_FFFF, 1'b0);
          counts[0]++;
        end
      endcase
      kind++;
    end
    note($sformatf("reads during the stream: %0d STATUS, %0d TRAIN, %0d TAP, %0d local, %0d refused GRAD or POWER, %0d IRQ_STATUS",
                   counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]));
    note($sformatf("%0d clears of both saturation bits during the stream", rounds));
    note({"handshake jobs during the stream: ", handshake_summary()});
  endtask

  // Time of the next irq rise, seen at falling pclk edges, or NEVER after the deadline
  task automatic next_irq_rise(real deadline, output real rise);
    rise = NEVER;
    @(negedge pclk);
    while (irq === 1'b1 && $realtime < deadline)
      @(negedge pclk);
    while (irq !== 1'b1 && $realtime < deadline)
      @(negedge pclk);
    if (irq === 1'b1)
      rise = $realtime;
  endtask

  // Lower COUNT from 15 to 1 in the middle of a count, in one long training window of a tone at bin
  // 4. Zero training words make every error a clipped copy of the output, so the gradient sum of
  // bin 4 grows by about 0.45 M a block and would saturate in a count of 19 blocks.
  task automatic count_change_check();
    localparam int WINDOW_BLOCKS = 40;
    localparam int CHANGE_BLOCK = 24;
    localparam int INTERVALS = 4;
    localparam real AMPLITUDE = 1500.0;
    real rise;
    real previous_rise;
    real deadline;
    real written;
    real spacing;
    real angle;
    logic [31:0] data;
    bit error;
    int saturated;
    note($sformatf("COUNT lowered from 15 to 1 at training block %0d of a window", CHANGE_BLOCK));
    fresh_start();
    wait_running();
    apb_write_check(REG_DELAY, 32'd0, 1'b0);
    apb_write_check(REG_COUNT, 32'd15, 1'b0);
    apb_write_check(REG_STEP, 32'd4, 1'b0);
    for (int address = 0; address < 256; address++)
      apb_write_check(REG_TRAIN + 12'(4 * address), 32'h0, 1'b0);
    apb_write_check(REG_IRQ_STATUS, 32'h1F, 1'b0);
    apb_write_check(REG_IRQ_ENABLE, IRQ_UPDATE, 1'b0);
    apb_write_check(REG_CTRL, 32'h1, 1'b0);
    apb_idle(20);

    // Lock on a block of inactive samples, then open the window at block 1
    ignore_inputs = 1'b0;
    for (int slot = 0; slot < 32 * (WINDOW_BLOCKS + 1); slot++) begin
      angle = 2.0 * 3.14159265358979 * 4.0 * slot / 64.0;
      queue_slot({1'b1, slot >= 32, 12'($rtoi(AMPLITUDE * $cos(angle) + (AMPLITUDE * $cos(angle) >= 0.0 ? 0.5 : -0.5))),
                  12'($rtoi(AMPLITUDE * $sin(angle) + (AMPLITUDE * $sin(angle) >= 0.0 ? 0.5 : -0.5)))}, TAG_UNCHECKED, -1);
    end
    wait (!awaiting_lock);

    // The update of training block 15 must become active before the change
    next_irq_rise(lock_time + (CHANGE_BLOCK + 1) * BLOCK_CYCLES * clk_period, rise);
    if (rise >= NEVER)
      fail("COUNT 15: no UPDATE from training block 15 before training block 24");
    apb_write_check(REG_IRQ_STATUS, IRQ_UPDATE, 1'b0);
    while ($realtime < lock_time + (CHANGE_BLOCK + 1) * BLOCK_CYCLES * clk_period)
      @(posedge clk);
    apb_write_check(REG_COUNT, 32'd1, 1'b0);
    written = apb_end_time;

    // The transfer, the next block start and an update's 336 cycles bound the first UPDATE
    deadline = written + (2 * BLOCK_CYCLES + 338) * clk_period + 12 * pclk_period;
    next_irq_rise(deadline, rise);
    if (rise >= NEVER) begin
      fail($sformatf("COUNT lowered from 15 to 1 at training block %0d: no UPDATE within %0.0f ns of the write; a count must end with an update at its first block whose position in the count is at least COUNT",
                     CHANGE_BLOCK, deadline - written));
    end else begin
      note($sformatf("first UPDATE at COUNT 1 %0.0f ns after the write", rise - written));

      // Updates follow every second block
      for (int interval = 0; interval < INTERVALS; interval++) begin
        previous_rise = rise;
        apb_write_check(REG_IRQ_STATUS, IRQ_UPDATE, 1'b0);
        next_irq_rise(previous_rise + 3 * BLOCK_CYCLES * clk_period, rise);
        spacing = (rise - previous_rise) / (BLOCK_CYCLES * clk_period);
        if (rise >= NEVER || spacing < 1.5 || spacing > 2.5)
          fail($sformatf("COUNT 1: UPDATE %0d came %0.2f blocks after the previous one, expected 2", interval + 1,
                         rise >= NEVER ? 3.0 : spacing));
        if (rise >= NEVER)
          break;
      end
    end

    // Read the sums of the window's last count
    wait_idle(2 * queued_words.size() + 4 * LATENCY_LIMIT);
    apb_write_check(REG_CTRL, 32'h0, 1'b0);
    wait_not_busy(20);
    saturated = 0;
    for (int bin = 0; bin < 64; bin++) begin
      for (int part = 0; part < 2; part++) begin
        apb_read(part == 0 ? REG_GRAD_I + 12'(4 * bin) : REG_GRAD_Q + 12'(4 * bin), data, error);
        if (error || data == 32'h007F_FFFF || data == 32'hFF80_0000) begin
          saturated++;
          fail($sformatf("after COUNT was lowered to 1: GRAD_%s[%0d] reads 0x%08h, a saturated gradient sum", part == 0 ? "I" : "Q",
                         bin, data));
        end
      end
    end
    if (saturated == 0)
      note("no gradient sum saturated after COUNT was lowered");
    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  // Find the busy part of the workload from its training blocks
  task automatic mark_busy_part();
    int training;
    int first;
    int last;
    if (!case_has_info || info[6][32]) begin
      fail({"case ", case_name, " has no training blocks in its info"});
      return;
    end
    training = int'(info[6][31:0]);
    first = int'(info[7 + case_updates][31:0]);
    last = int'(info[7 + case_updates + training - 1][31:0]);
    if (training < 8 || last - first + 1 != training || case_updates != training) begin
      fail($sformatf("case %s: %0d training blocks from %0d to %0d with %0d updates, not one sustained run", case_name, training,
                     first, last, case_updates));
      return;
    end

    // Start five blocks in, once the first block's taps are being written, so every unit is busy
    busy_first_slot = 32 * (first + 5);
    busy_last_slot = 32 * last + 31;
    note($sformatf("case %s: busy part from block %0d to block %0d", case_name, first + 5, last));
  endtask

  function automatic void print_busy_part();
    if (busy_start_time <= 0.0 || busy_end_time <= busy_start_time) begin
      fail("the busy part of the workload was not seen");
      return;
    end
    $display("FIGURE busy_start_ns %0.0f", busy_start_time);
    $display("FIGURE busy_end_ns %0.0f", busy_end_time);
  endfunction

  // Disable adaptation in the middle of a training window
  task automatic disable_mid_window();
    logic [31:0] previous [8];
    logic [31:0] data;
    bit error;
    note("adaptation at count 1, disabled in the middle of a window");
    apb_write_check(REG_COUNT, 32'h0, 1'b0);
    apb_write_check(REG_CTRL, 32'h1, 1'b0);
    apb_idle(20);
    queue_window(8, 20 * 32, TAG_UNCHECKED);
    wait_blocks(8);

    // Updates are in flight, so tap writes and commits are refused
    apb_write_check(REG_CTRL, 32'h0, 1'b0);
    apb_write_check(REG_TAP + 12'h00C, 32'h0, 1'b1);
    apb_write_check(REG_COMMIT, 32'h0, 1'b1);
    apb_read_check(REG_GRAD_I, 32'h0, 32'h0, 1'b1);
    apb_read_check(REG_STATUS, STATUS_BUSY, STATUS_BUSY, 1'b0);

    // Wait for the last update to become active
    wait_not_busy(20);

    // The active taps no longer change
    for (int bin = 0; bin < 8; bin++)
      apb_read(REG_TAP + 12'(4 * bin), previous[bin], error);
    wait_blocks(6);
    for (int bin = 0; bin < 8; bin++) begin
      apb_read(REG_TAP + 12'(4 * bin), data, error);
      if (data != previous[bin])
        fail($sformatf("TAP[%0d] changed from 0x%08h to 0x%08h after BUSY cleared", bin, previous[bin], data));
    end
    load_taps(5);
    wait_idle(40 * BLOCK_CYCLES);
  endtask

  // Tap sets committed back to back while two blocks alternate at the input
  localparam int CHAIN_SETS = 151;
  localparam int CHAIN_FILLERS = 11;

  logic [31:0] chain_taps [CHAIN_SETS * 64];
  logic [31:0] chain_outputs [CHAIN_SETS * 64];
  logic [31:0] chain_input [64];
  real chain_setup [CHAIN_SETS];
  real chain_end [CHAIN_SETS];
  int chain_positions [CHAIN_SETS];
  bit chain_reported [CHAIN_SETS];
  int chain_commits;
  int chain_blocks [CHAIN_SETS];
  bit chain_feeding;
  bit chain_checking;

  function automatic bit chain_block_is(int set, int parity, int from);
    for (int position = 0; position < 32; position++)
      if (captured_outputs[from + position] != chain_outputs[64 * set + 32 * parity + position])
        return 1'b0;
    return 1'b1;
  endfunction

  // Keep the two blocks flowing
  task automatic chain_feed();
    int slot;
    slot = 0;
    while (chain_feeding) begin
      if (queued_words.size() < 64) begin
        for (int position = 0; position < 64; position++)
          queue_slot(chain_input[position][25:0], TAG_CAPTURED, slot + position);
        slot += 64;
      end
      @(posedge clk);
    end
  endtask

  // Match each output block with the one tap set that can be active for it. A block's products are
  // formed from 63 to 166 cycles after its position 0, so a commit that ended by the first is in force
  // and one set up after the last is not.
  task automatic chain_check();
    int block;
    int low;
    int high;
    int last;
    int match;
    real start;
    block = 0;
    last = 0;
    while (chain_checking || captured_outputs.size() >= 32) begin
      if (captured_outputs.size() < 32) begin
        @(posedge clk);
        continue;
      end
      if (captured_cycles[0] - latency - lock_cycle != block * BLOCK_CYCLES)
        stop_failed($sformatf("tap chain: output block %0d starts at input cycle %0d after lock", block,
                              captured_cycles[0] - latency - lock_cycle));

      // The first block's window holds the zeros before lock
      if (block > 0) begin
        start = lock_time + block * BLOCK_CYCLES * clk_period;
        low = 0;
        high = 0;
        for (int set = 1; set <= chain_commits; set++) begin
          if (chain_end[set] <= start + PRODUCT_FIRST * clk_period)
            low = set;
          if (chain_setup[set] < start + PRODUCT_LAST * clk_period)
            high = set;
        end
        if (last > low)
          low = last;
        match = -1;
        for (int set = low; set <= high && match < 0; set++)
          if (chain_block_is(set, block % 2, 0))
            match = set;
        // The first set not yet seen in force is the one that went wrong
        if (match < 0) begin
          if (last + 1 < CHAIN_SETS && !chain_reported[last + 1])
            fail($sformatf("tap chain: block %0d matches none of tap sets %0d to %0d; set %0d was written at once after the COMMIT of set %0d at block position %0d, and every TAP write after a COMMIT must land in the bank that the next COMMIT makes active",
                           block, low, high, last + 1, last, chain_positions[last]));
          chain_reported[last + 1] = 1'b1;
        end else begin
          last = match;
          chain_blocks[match]++;
        end
      end
      repeat (32) begin
        void'(captured_outputs.pop_front());
        void'(captured_cycles.pop_front());
      end
      block++;
    end
  endtask

  function automatic int block_position(real at);
    return int'($floor((at - lock_time) / clk_period)) % BLOCK_CYCLES;
  endfunction

  task automatic chain_write_set(int set);
    for (int bin = 0; bin < 64; bin++)
      apb_write_check(REG_TAP + 12'(4 * bin), chain_taps[64 * set + bin], 1'b0);
  endtask

  // Write a set and commit it, each COMMIT followed at once by the next set's TAP writes. STATUS reads
  // of two pclk cycles each, placed before a COMMIT, move it to a block position not yet covered.
  task automatic chain_run();
    bit covered [BLOCK_CYCLES];
    int count;
    int fillers;
    int position;
    int set;
    bit last_set;
    covered = '{default: 1'b0};
    count = 0;
    set = 1;
    last_set = 1'b0;
    chain_write_set(set);
    forever begin
      fillers = 0;
      if (!last_set) begin
        for (int extra = CHAIN_FILLERS; extra >= 0; extra--)
          if (!covered[block_position($realtime + 2 * extra * pclk_period)])
            fillers = extra;
      end
      repeat (fillers)
        apb_read_check(REG_STATUS, STATUS_RUNNING | STATUS_LOCKED, 32'hFFFF_FFFF, 1'b0);
      chain_setup[set] = $realtime;
      apb_write_check(REG_COMMIT, 32'h0, 1'b0);
      chain_end[set] = apb_end_time;
      chain_commits = set;
      if (last_set)
        break;

      // This COMMIT is followed at once by the next set
      position = block_position(chain_setup[set]);
      chain_positions[set] = position;
      if (!covered[position])
        count++;
      covered[position] = 1'b1;
      if (count == BLOCK_CYCLES || set + 2 == CHAIN_SETS)
        last_set = 1'b1;
      set++;
      chain_write_set(set);
    end
    note($sformatf("tap chain: %0d sets, COMMIT followed at once by TAP writes at %0d of 64 block positions", set, count));
    if (count < BLOCK_CYCLES)
      fail($sformatf("tap chain: COMMIT placed at only %0d of 64 block positions", count));
  endtask

  task automatic tap_chain_check();
    int final_set;
    note("tap sets committed back to back while samples flow");
    for (int index = 0; index < CHAIN_SETS * 64; index++) begin
      chain_taps[index] = 32'hX;
      chain_outputs[index] = 32'hX;
    end
    $readmemh("tests/cases/tap_chain.in.hex", chain_input);
    $readmemh("tests/cases/tap_chain.taps.hex", chain_taps);
    $readmemh("tests/cases/tap_chain.blocks.hex", chain_outputs);
    if ($isunknown(chain_input[63]) || $isunknown(chain_taps[CHAIN_SETS * 64 - 1]) || $isunknown(chain_outputs[CHAIN_SETS * 64 - 1]))
      stop_failed("tests/cases/tap_chain.*.hex hold fewer words than the tap chain needs");
    fresh_start();
    wait_running();
    captured_outputs.delete();
    captured_cycles.delete();
    chain_commits = 0;
    foreach (chain_blocks[set]) begin
      chain_blocks[set] = 0;
      chain_positions[set] = -1;
      chain_reported[set] = 1'b0;
    end
    ignore_inputs = 1'b0;
    chain_feeding = 1'b1;
    chain_checking = 1'b1;
    fork
      chain_feed();
      chain_check();
      begin
        wait (!awaiting_lock);
        wait_blocks(4);
        apb_read_check(REG_STATUS, STATUS_RUNNING | STATUS_LOCKED, 32'hFFFF_FFFF, 1'b0);
        chain_run();
        final_set = chain_commits;

        // Read the last set back once it is active
        wait_blocks(4);
        for (int bin = 0; bin < 64; bin++)
          apb_read_check(REG_TAP + 12'(4 * bin), chain_taps[64 * final_set + bin], 32'hFFFF_FFFF, 1'b0);
        wait_blocks(4);
        chain_feeding = 1'b0;
        wait_idle(4 * LATENCY_LIMIT);
        chain_checking = 1'b0;
      end
    join
    for (int set = 1; set <= final_set; set++)
      if (chain_blocks[set] == 0)
        fail($sformatf("tap chain: set %0d, written at once after the COMMIT of set %0d at block position %0d, was never seen active",
                       set, set - 1, chain_positions[set - 1]));
    note($sformatf("tap chain: %0d sets, each matched by its output blocks, the last read back", final_set));
  endtask

  // TRAIN accesses at every block position
  // The error unit holds a training access off while it reads the training words, in cycles 162 to
  // 193 of a training block only. Elsewhere the access takes 4 wait states at the nominal clocks, or
  // 5 with a late synchronizer.
  localparam int TRAIN_FREE_LIMIT = 5;
  localparam int TRAIN_GAP = 4;
  localparam int TRAIN_SPREAD = 11;

  bit train_feeding;

  // Keep unchecked samples flowing, with the given training flag
  task automatic train_feed(bit flag);
    while (train_feeding) begin
      if (queued_words.size() < 64)
        for (int slot = 0; slot < 64; slot++)
          queue_slot({1'b1, flag, 24'($urandom)}, TAG_UNCHECKED, -1);
      @(posedge clk);
    end
  endtask

  // List the wait states by runs of positions
  function automatic string position_runs(int most [BLOCK_CYCLES]);
    string text;
    int first;
    text = "";
    first = 0;
    for (int position = 1; position <= BLOCK_CYCLES; position++) begin
      if (position < BLOCK_CYCLES && most[position] == most[first])
        continue;
      text = {text, text.len() > 0 ? ", " : "", $sformatf("%0d at %0d-%0d", most[first], first, position - 1)};
      first = position;
    end
    return text;
  endfunction

  // Set up one TRAIN access at each of the 64 block positions, with the handshake idle
  task automatic train_sweep(string blocks, bit write, bit training);
    bit covered [BLOCK_CYCLES];
    int most [BLOCK_CYCLES];
    int longest;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int count;
    int accesses;
    int gap;
    int position;
    int address;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    covered = '{default: 1'b0};
    most = '{default: -1};
    longest = 0;
    count = 0;
    accesses = 0;
    address = 0;
    while (count < BLOCK_CYCLES && accesses < 4 * BLOCK_CYCLES) begin

      // Take the shortest gap that sets the access up at a position not yet covered
      gap = TRAIN_GAP;
      for (int extra = TRAIN_GAP + TRAIN_SPREAD; extra >= TRAIN_GAP; extra--)
        if (!covered[block_position($realtime + (extra + 1) * pclk_period)])
          gap = extra;
      apb_idle(gap);

      // Write each word with the value that it holds, so the training sequence does not change
      address = (address + 37) % 256;
      apb_transfer(write, REG_TRAIN + 12'({address[7:0], 2'b00}), train_shadow[address], data, error, aborted, waits);
      accesses++;
      position = block_position(apb_setup_time);
      if (aborted || error || (!write && data != train_shadow[address]))
        fail($sformatf("TRAIN[%0d] %s in %s blocks answered %s with 0x%08h", address, kind, blocks,
                       error ? "PSLVERR" : "OKAY", data));
      else if (!training && waits > TRAIN_FREE_LIMIT)
        fail($sformatf("TRAIN[%0d] %s set up at block position %0d in %s blocks took %0d wait states, over %0d; outside training blocks the error unit reads no training words, so the access must not wait for its read window",
                       address, kind, position, blocks, waits, TRAIN_FREE_LIMIT));
      if (!covered[position])
        count++;
      covered[position] = 1'b1;
      if (waits > most[position])
        most[position] = waits;
      if (waits > longest)
        longest = waits;
    end
    note($sformatf("TRAIN %ss in %s blocks at %0d of 64 positions in %0d accesses, wait states %s", kind, blocks, count, accesses,
                   position_runs(most)));
    if (count < BLOCK_CYCLES)
      fail($sformatf("TRAIN %ss in %s blocks set up at only %0d of 64 block positions", kind, blocks, count));
    if (training && longest <= TRAIN_FREE_LIMIT)
      fail($sformatf("TRAIN %ss in training blocks took at most %0d wait states, so none met the error unit's reads", kind, longest));
  endtask

  // Sweep TRAIN reads and writes over plain blocks, over a flagged window with adaptation off, and over
  // training blocks, where the read window must show
  task automatic train_wait_check();
    note("TRAIN accesses at every block position, in blocks that are not training blocks and in training blocks");
    for (int address = 0; address < 256; address++)
      if (!train_known[address])
        apb_write_check(REG_TRAIN + 12'(4 * address), 32'(address * 40503), 1'b0);
    ignore_inputs = 1'b0;
    apb_write_check(REG_CTRL, 32'h1, 1'b0);
    apb_idle(40);
    train_feeding = 1'b1;
    fork
      train_feed(1'b0);
      begin
        wait_blocks(4);
        train_sweep("plain", 1'b0, 1'b0);
        train_sweep("plain", 1'b1, 1'b0);
        train_feeding = 1'b0;
      end
    join

    // Open a window with adaptation off, then enable adaptation inside it
    apb_write_check(REG_CTRL, 32'h0, 1'b0);
    apb_idle(40);
    queue_window(8, 0, TAG_UNCHECKED);
    train_feeding = 1'b1;
    fork
      train_feed(1'b1);
      begin
        wait_blocks(4);
        train_sweep("flagged", 1'b0, 1'b0);
        train_sweep("flagged", 1'b1, 1'b0);
        apb_write_check(REG_CTRL, 32'h1, 1'b0);
        apb_idle(40);
        train_sweep("training", 1'b0, 1'b1);
        train_sweep("training", 1'b1, 1'b1);
        train_feeding = 1'b0;
      end
    join
    apb_write_check(REG_CTRL, 32'h0, 1'b0);
    wait_idle(4 * LATENCY_LIMIT);
    wait_not_busy(20);
  endtask

  // Phase error after the stream
  task automatic phase_error_check();
    note("phase error on an idle input");
    apb_read_check(REG_IRQ_STATUS, 32'h0, IRQ_PHASE, 1'b0);
    apb_write_check(REG_IRQ_ENABLE, IRQ_PHASE, 1'b0);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq set with no enabled status bit");
    @(posedge clk);
    phase_error_request = 1'b1;
    repeat (LATENCY_LIMIT + 20) @(posedge clk);
    apb_read_check(REG_IRQ_STATUS, IRQ_PHASE, IRQ_PHASE, 1'b0);
    apb_idle(2);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS.PHASE set and enabled");
    apb_write_check(REG_IRQ_STATUS, IRQ_PHASE, 1'b0);
    apb_read_check(REG_IRQ_STATUS, 32'h0, IRQ_PHASE, 1'b0);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq stayed high after IRQ_STATUS.PHASE was cleared");
    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);

    // Samples after the dropped one keep their slots
    ignore_inputs = 1'b0;
    queue_window(40, 0, TAG_UNCHECKED);
    wait_idle(100 + 4 * LATENCY_LIMIT);
  endtask

  // Pairs of phase errors on an idle input. Each toggle level must last two pclk cycles, so the pair
  // slides over a pclk period in steps of one slot at every spacing.
  task automatic phase_pair_check();
    logic [31:0] data;
    bit error;
    int missed;
    note("pairs of phase errors 1 to 5 slots apart, at 6 offsets from a pclk edge each");
    apb_write_check(REG_IRQ_ENABLE, IRQ_PHASE, 1'b0);
    apb_write_check(REG_IRQ_STATUS, 32'h1F, 1'b0);
    missed = 0;
    for (int spacing = 1; spacing <= 5; spacing++) begin
      for (int offset = 0; offset < 6; offset++) begin
        apb_read(REG_IRQ_STATUS, data, error);
        if (error || data[1])
          fail($sformatf("IRQ_STATUS reads 0x%02h before a pair of phase errors, PHASE should be clear", data));
        expect_irq(1'b0, "PHASE clear and enabled");

        // Place both errors
        @(posedge pclk);
        wait_slots(1 + offset);
        phase_error_request = 1'b1;
        wait_slots(spacing);
        phase_error_request = 1'b1;

        // Give the report two blocks and the synchronizers
        repeat (2 * BLOCK_CYCLES + 4) @(posedge clk);
        apb_idle(8);
        apb_read(REG_IRQ_STATUS, data, error);
        if (error || !data[1]) begin
          missed++;
          fail($sformatf("phase errors %0d slots apart, %0d slots after a pclk edge: IRQ_STATUS reads 0x%02h; in_valid high in the second cycle of a slot must set PHASE, however often it happens",
                         spacing, offset, data));
        end
        expect_irq(data[1], "PHASE after a pair of phase errors");
        apb_write_check(REG_IRQ_STATUS, IRQ_PHASE, 1'b0);
      end
    end
    apb_read_check(REG_IRQ_STATUS, 32'h0, IRQ_PHASE, 1'b0);
    expect_irq(1'b0, "PHASE cleared after the pairs");
    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
    note($sformatf("PHASE set by %0d of 30 pairs of phase errors", 30 - missed));
  endtask

  // A compute reset at one point of a job to the training RAM
  int reset_job_errors;
  int reset_job_late_okay;
  real reset_job_latest_okay;

  task automatic compute_reset_in_job(int offset, bit write);
    logic [7:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit job_error;
    int waits;
    int setups;
    real reset_time;
    address = 8'(offset * 7 + 3);
    if (!train_known[address])
      apb_write_check(REG_TRAIN + 12'({address, 2'b00}), $urandom, 1'b0);
    old_value = train_shadow[address];
    new_value = ~old_value;
    reset_time = 0;
    setups = apb_setups;
    fork
      apb_transfer(write, REG_TRAIN + 12'({address, 2'b00}), new_value, data, error, aborted, waits);
      begin
        wait (apb_setups != setups);
        repeat (offset) @(posedge clk);
        #(0.2 * clk_period);
        reset_time = $realtime;
        assert_compute_reset();
      end
    join

    // Judge the job by when the reset came
    if (aborted) begin
      fail($sformatf("TRAIN job aborted with rst_n at offset %0d", offset));
    end else if (reset_time >= apb_end_time) begin
      if (error || (!write && data != old_value))
        fail($sformatf("TRAIN job that ended before rst_n (offset %0d) answered %s with 0x%08h", offset, error ? "PSLVERR" : "OKAY", data));
    end else if (error) begin
      reset_job_errors++;
    end else if (apb_end_time - reset_time < 4 * pclk_period && (write || data == old_value)) begin
      reset_job_late_okay++;
      if (apb_end_time - reset_time > reset_job_latest_okay)
        reset_job_latest_okay = apb_end_time - reset_time;
    end else begin
      fail($sformatf("TRAIN %s at offset %0d ended OKAY %0.1f ns after rst_n was asserted", write ? "write" : "read", offset,
                     apb_end_time - reset_time));
    end
    wait_running();

    // A write cut by the reset may or may not have taken effect
    if (write) begin
      job_error = error;
      apb_read(REG_TRAIN + 12'({address, 2'b00}), data, error);
      if (error || (data != new_value && (data != old_value || !job_error)))
        fail($sformatf("TRAIN[%0d] reads 0x%08h after a write cut by rst_n, expected 0x%08h or 0x%08h", address, data, old_value,
                       new_value));
      train_shadow[address] = data;
    end
  endtask

  // An access in the first cycle after rst_n rises
  task automatic access_after_compute_reset(int phase);
    @(posedge pclk);
    #(0.37 * phase + 0.5);
    assert_compute_reset();
    if (phase % 2 == 0)
      apb_read_check(REG_TRAIN + 12'(4 * phase), 32'h0, 32'h0, 1'b1);
    else
      apb_read_check(REG_FLOOR, register_shadow[6], 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_TAP, 32'h0, 32'h0, 1'b1);
    wait_running();
  endtask

  task automatic compute_reset_storm();
    logic [31:0] data;
    logic [31:0] saved [256];
    bit saved_known [256];
    bit error;
    bit aborted;
    int waits;
    int job_cycles;
    real start;

    // Measure one undisturbed job
    saved = train_shadow;
    saved_known = train_known;
    apb_write_check(REG_TRAIN, 32'h1234_5678, 1'b0);
    start = $realtime;
    apb_transfer(1'b0, REG_TRAIN, 32'h0, data, error, aborted, waits);
    job_cycles = int'(($realtime - start) / clk_period) + 1;
    note($sformatf("rst_n in each of the %0d clk cycles of a TRAIN job", job_cycles + 4));

    reset_job_errors = 0;
    reset_job_late_okay = 0;
    reset_job_latest_okay = 0.0;
    for (int offset = 0; offset <= job_cycles + 4; offset++)
      compute_reset_in_job(offset, offset % 3 == 1);
    note($sformatf("jobs cut by rst_n: %0d PSLVERR, %0d OKAY with rst_n at most %0.1f ns before the end", reset_job_errors,
                   reset_job_late_okay, reset_job_latest_okay));
    if (reset_job_errors == 0)
      fail("no job cut by rst_n ended with PSLVERR");

    note("accesses in the first cycle after rst_n");
    for (int phase = 0; phase < 8; phase++)
      access_after_compute_reset(phase);

    // Restore the training samples for the next stream
    for (int address = 0; address < 256; address++)
      if (saved_known[address] && (!train_known[address] || train_shadow[address] != saved[address]))
        apb_write_check(REG_TRAIN + 12'(4 * address), saved[address], 1'b0);
  endtask

  task automatic compute_reset_run();
    logic [31:0] last_word;
    logic [31:0] saved_config [10];
    case_setup("reset_pre");
    apb_write_check(REG_IRQ_STATUS, IRQ_READY, 1'b0);
    case_stream();

    // Keep a training window open past the compared samples
    last_word = stimulus[case_slots - 1][31:0];
    queue_window((last_word[25] && last_word[24]) ? 0 : 4, 400, TAG_UNCHECKED);
    while (case_compared < case_outputs) begin
      @(posedge clk);
      if (pending_tags.size() == 0 && driven_tags.size() == 0 && case_compared < case_outputs && queued_words.size() < 350) begin
        fail($sformatf("case %s: only %0d of %0d outputs came", case_name, case_compared, case_outputs));
        break;
      end
    end
    note($sformatf("case %s: all %0d outputs compared, rst_n in the open window", case_name, case_compared));
    repeat (23) @(posedge clk);

    // Minimum-length reset in mid-traffic, then an access in the first cycle after it
    pulse_compute_reset();
    apb_read_check(REG_TRAIN, 32'h0, 32'h0, 1'b1);
    apb_read_check(REG_FLOOR, register_shadow[6], 32'hFFFF_FFFF, 1'b0);
    repeat (100) @(posedge clk);
    clear_queue();
    wait_running();
    for (int index = 1; index <= 6; index++)
      apb_read_check(12'(4 * index), register_shadow[index], 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_IRQ_STATUS, IRQ_READY, IRQ_READY, 1'b0);
    apb_read_check(REG_STATUS, STATUS_RUNNING | (register_shadow[1][0] ? STATUS_BUSY : 32'h0), 32'h7, 1'b0);
    wait_idle(2 * LATENCY_LIMIT);

    saved_config = register_shadow;
    run_case("reset_post");
    compute_reset_storm();
    note("stream after the reset storm");
    for (int index = 1; index <= 6; index++)
      apb_write_check(12'(4 * index), saved_config[index], 1'b0);
    pulse_compute_reset();
    wait_running();
    run_case("reset_post");
  endtask

  // FLOOR written while rst_n is asserted. A local register takes a write at the end of the setup
  // cycle, and the rounds place that edge from a third of the way into the reset to 0.5 ns before its
  // end, closer together towards the end, so the transfer of the later rounds ends after rst_n rises.
  // Each round has its own floor, so that the words of an earlier pass cannot pass for this one.
  task automatic floor_during_reset_check();
    localparam int HELD_CYCLES = 30;
    localparam real INTO [8] = '{10.5, 17.0, 21.0, 23.5, 25.0, 26.0, 27.0, 27.7};
    logic [31:0] data;
    logic [15:0] floor;
    logic [15:0] first_value;
    bit error;
    int wrong;
    int first_wrong;
    real fall;
    real into;
    real setup_edge;
    note($sformatf("FLOOR written while rst_n is asserted for %0d cycles", HELD_CYCLES));
    apb_write_check(REG_CTRL, 32'h0, 1'b0);
    foreach (INTO[round]) begin
      floor = 16'(7320 + round);
      apb_write_check(REG_FLOOR, 32'd847, 1'b0);
      apb_idle(20);

      // Assert rst_n so that the write's setup cycle ends the planned time into the reset
      into = INTO[round];
      @(posedge pclk);
      setup_edge = $realtime + $ceil((into - pclk_period) / pclk_period + 1.0e-6) * pclk_period;
      #(setup_edge + pclk_period - into - $realtime);
      fall = $realtime;
      fork
        assert_compute_reset(HELD_CYCLES);
        begin
          #(setup_edge - $realtime - 0.1);
          apb_write_check(REG_FLOOR, 32'(floor), 1'b0);
          into = apb_setup_time + pclk_period - fall;
          if (into <= 0.0 || into >= HELD_CYCLES * clk_period)
            stop_failed($sformatf("FLOOR write taken %0.2f ns after rst_n fell, outside the reset", into));
          apb_read_check(REG_FLOOR, 32'(floor), 32'hFFFF_FFFF, 1'b0);
        end
      join
      wait_running();

      // Every bin holds the floor of the pass
      wrong = 0;
      first_wrong = -1;
      first_value = 16'h0;
      for (int bin = 0; bin < 64; bin++) begin
        apb_read(REG_POWER + 12'(4 * bin), data, error);
        if (error || data[15:0] != floor) begin
          if (first_wrong < 0) begin
            first_wrong = bin;
            first_value = data[15:0];
          end
          wrong++;
        end
      end
      if (wrong > 0)
        fail($sformatf("FLOOR %0d over 847, written %0.1f ns into a %0d-cycle rst_n: %0d POWER words differ, POWER[%0d] reads %0d; the initialization pass must use the configuration as it stands when rst_n rises",
                       floor, into, HELD_CYCLES, wrong, first_wrong, first_value));
      else
        note($sformatf("FLOOR %0d written %0.1f ns into rst_n: all 64 POWER words read %0d", floor, into, floor));
    end
  endtask

  // Phase error in a block that rst_n cuts short. The compute reset keeps the block's flag, so
  // PHASE must stay clear past the error's own bound and be set within the same bound counted from
  // the lock that follows, which starts block 0.
  task automatic phase_error_cut_check();
    localparam int ERROR_POSITION = 8;
    localparam int FALL_CYCLES = 13;
    localparam int HELD_CYCLES = 18;
    logic [31:0] data;
    bit error;
    int position;
    real bound;
    real error_cycle;
    real reset_fall;
    real deadline;
    real block_start;
    real first_set;
    real read_at;
    real clear_read;
    note("phase error in a block that rst_n cuts short");
    bound = 67 * clk_period + 4 * pclk_period;

    // Lock on an idle input
    if (awaiting_lock) begin
      ignore_inputs = 1'b0;
      queue_quiet(32);
      wait (!awaiting_lock);
    end
    wait_idle(2 * queued_words.size() + 4 * LATENCY_LIMIT);
    apb_write_check(REG_IRQ_STATUS, 32'h1F, 1'b0);
    apb_write_check(REG_IRQ_ENABLE, IRQ_PHASE, 1'b0);
    apb_read_check(REG_IRQ_STATUS, 32'h0, IRQ_PHASE, 1'b0);
    expect_irq(1'b0, "PHASE clear and enabled before the error");

    // Make the error in the second cycle of a slot early in a block
    do begin
      wait_slots(1);
      position = int'($floor((slot_start_time + clk_period - lock_time) / (2 * clk_period) + 0.5)) % 32;
    end while (position != ERROR_POSITION);
    phase_error_request = 1'b1;
    error_cycle = slot_start_time + clk_period;

    // Cut the block with rst_n before its next block start
    repeat (FALL_CYCLES) @(posedge clk);
    #(0.2 * clk_period);
    reset_fall = $realtime;
    assert_compute_reset(HELD_CYCLES);
    note($sformatf("phase error at position %0d of a block, rst_n %0.1f clk cycles later for %0d cycles", ERROR_POSITION,
                   (reset_fall - error_cycle) / clk_period, HELD_CYCLES));

    // Read PHASE clear once the error's own bound has passed, and again just before the lock
    deadline = error_cycle + clk_period + bound;
    if ($realtime < deadline)
      #(deadline - $realtime);
    apb_read(REG_IRQ_STATUS, data, error);
    clear_read = apb_end_time - 2 * pclk_period;
    if (error || data[1])
      fail($sformatf("IRQ_STATUS reads 0x%02h %0.1f ns after a phase error in a block cut by rst_n, before the next lock; PHASE must stay clear until the first block start after the lock",
                     data, clear_read - error_cycle));
    expect_irq(1'b0, "PHASE of a block cut by rst_n, before the next lock");
    wait_running();
    apb_read(REG_IRQ_STATUS, data, error);
    if (error || data[1])
      fail($sformatf("IRQ_STATUS reads 0x%02h once RUNNING is set, before the next lock; PHASE of a block cut by rst_n must stay clear until the first block start after the lock",
                     data));
    expect_irq(1'b0, "PHASE of a block cut by rst_n, RUNNING set and not locked");
    note($sformatf("PHASE read clear %0.1f ns after the error (bound %0.1f ns), and again %0.1f ns after it with RUNNING set",
                   clear_read - error_cycle, bound, apb_end_time - 2 * pclk_period - error_cycle));

    // Lock, then poll until PHASE reads set
    ignore_inputs = 1'b0;
    queue_quiet(8 * 32);
    wait (!awaiting_lock);
    block_start = lock_time - clk_period;
    note($sformatf("locked %0.1f ns after rst_n rose", block_start - reset_fall - HELD_CYCLES * clk_period));
    first_set = NEVER;
    while (first_set >= NEVER) begin
      apb_read(REG_IRQ_STATUS, data, error);
      read_at = apb_end_time - 2 * pclk_period;
      if (!error && data[1]) begin
        first_set = read_at;
      end else if (read_at >= block_start + bound) begin
        fail($sformatf("IRQ_STATUS reads 0x%02h %0.1f ns after the lock that followed a phase error in a block cut by rst_n; PHASE must be set within %0.1f ns of the first block start after the lock",
                       data, read_at - block_start, bound));
        break;
      end
    end
    if (first_set < NEVER)
      note($sformatf("PHASE of the cut block read set %0.1f ns after the lock, bound %0.1f ns", first_set - block_start, bound));
    expect_irq(1'b1, "PHASE of a block cut by rst_n, after the next lock");

    // Clear, and the block is not reported again
    apb_write_check(REG_IRQ_STATUS, IRQ_PHASE, 1'b0);
    apb_read_check(REG_IRQ_STATUS, 32'h0, IRQ_PHASE, 1'b0);
    expect_irq(1'b0, "PHASE of a block cut by rst_n, cleared");
    repeat (2 * BLOCK_CYCLES + 4) @(posedge clk);
    apb_idle(8);
    apb_read_check(REG_IRQ_STATUS, 32'h0, IRQ_PHASE, 1'b0);
    expect_irq(1'b0, "PHASE of a block cut by rst_n, two blocks after the clear");
    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
    wait_idle(2 * queued_words.size() + 4 * LATENCY_LIMIT);
  endtask

  // APB reset at one point of a job
  int apb_reset_jobs_completed;
  int apb_reset_jobs_abandoned;

  task automatic apb_reset_in_job(int offset);
    logic [7:0] address;
    logic [7:0] next_address;
    logic [11:0] job_address;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit completed;
    int waits;
    int kind;
    int setups;
    logic [31:0] old_value;
    address = 8'(offset * 11 + 5);
    next_address = address + 8'd1;
    if (!train_known[address])
      apb_write_check(REG_TRAIN + 12'({address, 2'b00}), $urandom, 1'b0);
    if (!train_known[next_address])
      apb_write_check(REG_TRAIN + 12'({next_address, 2'b00}), $urandom, 1'b0);
    kind = offset % 3;
    job_address = kind == 2 ? REG_TAP + 12'(4 * (offset % 64)) : REG_TRAIN + 12'({address, 2'b00});
    old_value = train_shadow[address];
    setups = apb_setups;
    fork
      apb_transfer(kind == 1, job_address, ~old_value, data, error, aborted, waits);
      begin
        wait (apb_setups != setups);
        repeat (offset) @(posedge pclk);
        #(2.7 + 0.61 * (offset % 11));
        assert_apb_reset();
      end
    join

    // A job that ended before presetn must have ended normally
    completed = !aborted;
    if (completed)
      apb_reset_jobs_completed++;
    else
      apb_reset_jobs_abandoned++;
    if (completed && (error || (kind == 0 && data != old_value) || (kind == 2 && data != UNIT_TAP)))
      fail($sformatf("job to 0x%03h that ended before presetn answered %s with 0x%08h", job_address, error ? "PSLVERR" : "OKAY",
                     data));

    // The next access is served normally
    case (offset % 4)
      0: apb_read_check(REG_TRAIN + 12'({next_address, 2'b00}), train_shadow[next_address], 32'hFFFF_FFFF, 1'b0);
      1: apb_read_check(REG_SHIFT, RESET_VALUE[2], 32'hFFFF_FFFF, 1'b0);
      2: apb_read_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
      default: apb_read_check(REG_TAP + 12'(4 * ((offset + 7) % 64)), UNIT_TAP, 32'hFFFF_FFFF, 1'b0);
    endcase
    apb_read_check(REG_TRAIN + 12'({next_address, 2'b00}), train_shadow[next_address], 32'hFFFF_FFFF, 1'b0);

    // A training write cut by the reset may or may not have taken effect
    if (kind == 1) begin
      apb_read(REG_TRAIN + 12'({address, 2'b00}), data, error);
      if (error || (data != ~old_value && (data != old_value || completed)))
        fail($sformatf("TRAIN[%0d] reads 0x%08h after a write cut by presetn, written 0x%08h over 0x%08h", address, data,
                       ~old_value, old_value));
      train_shadow[address] = data;
    end else begin
      apb_read_check(REG_TRAIN + 12'({address, 2'b00}), train_shadow[address], 32'hFFFF_FFFF, 1'b0);
    end
  endtask

  // Read a unit tap and return the wait states
  task automatic unit_tap_read(int bin, output int waits);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(1'b0, REG_TAP + 12'(4 * bin), 32'h0, data, error, aborted, waits);
    if (aborted)
      fail($sformatf("TAP[%0d] read behind a configuration transfer was aborted", bin));
    else if (error || data != UNIT_TAP)
      fail($sformatf("TAP[%0d] read behind a configuration transfer answered %s with 0x%08h", bin, error ? "PSLVERR" : "OKAY",
                     data));
  endtask

  // TAP reads right behind one and two configuration transfers
  // Each write gives its register the value that it holds, so the stream does not change. The bins
  // and the presetn phases are spread so that the reads meet the tap multiply in different cycles.
  task automatic config_ahead_check(int rounds);
    int most [3];
    int waits;
    int bin;
    most = '{0, 0, 0};
    note($sformatf("TAP reads right behind configuration transfers, %0d rounds of three", rounds));
    for (int round = 0; round < rounds; round++) begin
      bin = (round * 23 + 5) % 64;

      // One write ahead
      apb_write_check(REG_SHIFT, register_shadow[2], 1'b0);
      unit_tap_read(bin, waits);
      if (waits > most[0])
        most[0] = waits;

      // Two writes ahead, one transfer in flight and one queued
      apb_write_check(REG_SHIFT, register_shadow[2], 1'b0);
      apb_write_check(REG_STEP, register_shadow[3], 1'b0);
      unit_tap_read((bin + 21) % 64, waits);
      if (waits > most[1])
        most[1] = waits;

      // The end of presetn and a write as the first transfer after it
      apb_idle(1);
      #((0.05 + 0.12 * round) * pclk_period);
      assert_apb_reset();
      apb_write_check(REG_STEP, register_shadow[3], 1'b0);
      unit_tap_read((bin + 42) % 64, waits);
      if (waits > most[2])
        most[2] = waits;
    end
    note($sformatf("TAP reads behind one write at most %0d wait states, behind two %0d, behind presetn and a write %0d (limit %0d)",
                   most[0], most[1], most[2], HANDSHAKE_CONFIG_LIMIT));
  endtask

  task automatic apb_reset_run(string name);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int job_cycles;
    real start;
    case_setup(name);
    for (int index = 1; index <= 6; index++)
      if (register_shadow[index] != RESET_VALUE[index])
        stop_failed($sformatf("case %s changes register 0x%03h, so presetn would change its stream", name, 4 * index));
    case_stream();

    // Keep traffic going for the whole storm and the reads behind configuration transfers
    for (int slot = 0; slot < 6000; slot++)
      queue_slot({2'b10, 24'($urandom)}, TAG_UNCHECKED, case_slots + slot);

    // Measure one undisturbed job
    start = $realtime;
    apb_transfer(1'b0, REG_TRAIN, 32'h0, data, error, aborted, waits);
    job_cycles = int'(($realtime - start) / pclk_period) + 1;
    note($sformatf("presetn in each of the %0d pclk cycles of a job, with traffic", job_cycles + 2));
    apb_reset_jobs_completed = 0;
    apb_reset_jobs_abandoned = 0;
    for (int offset = 0; offset <= job_cycles + 2; offset++)
      apb_reset_in_job(offset);
    note($sformatf("presetn storm done: %0d jobs abandoned, %0d ended before presetn, %0d slots still queued",
                   apb_reset_jobs_abandoned, apb_reset_jobs_completed, queued_words.size()));
    config_ahead_check(8);

    // The case's own closing reads expect READY, which presetn has cleared
    case_finish(1'b0);
    apb_read_check(REG_STATUS, STATUS_RUNNING | STATUS_LOCKED, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    for (int bin = 0; bin < 64; bin += 9)
      apb_read_check(REG_TAP + 12'(4 * bin), UNIT_TAP, 32'hFFFF_FFFF, 1'b0);
  endtask

  // SHIFT written while presetn falls
  // A configuration write in a transfer that presetn cuts reaches the compute domain only when the
  // fall comes less than about two clk cycles before the end of the access cycle, and then only
  // until the reset configuration arrives.
  localparam int CUT_SHIFT = 10;
  localparam real CUT_LEAD = 0.3;
  localparam real CUT_SKEW = 0.1;
  localparam int CUT_PHASES = 6;

  // A window gives the SHIFT that a block may have while it is open and after it, as a mask with
  // bit 0 for 7 and bit 1 for CUT_SHIFT
  typedef struct {
    string name;
    bit cut;
    bit in_access;
    real from;
    real to;
    logic [1:0] during;
    logic [1:0] after;
    int new_blocks;
    int after_blocks;
  } shift_window_t;

  shift_window_t shift_windows [$];

  function automatic void add_shift_window(string name, bit cut, bit in_access, real from, real to, logic [1:0] during,
                                          logic [1:0] after);
    shift_window_t window;
    window.name = name;
    window.cut = cut;
    window.in_access = in_access;
    window.from = from;
    window.to = to;
    window.during = during;
    window.after = after;
    window.new_blocks = 0;
    window.after_blocks = 0;
    shift_windows.push_back(window);
  endfunction

  function automatic logic [15:0] eightfold_part(logic [15:0] value);
    return doubled_part(doubled_part(doubled_part(value)));
  endfunction

  // Write SHIFT with presetn falling CUT_LEAD before the end of the setup or the access cycle. The
  // transfer starts at the pclk edge that puts the next clk edge closest to phase after the fall.
  task automatic shift_cut_trial(bit in_access, real phase, int bin);
    int waits;
    real clk_edge;
    real pclk_edge;
    real start;
    real fall;
    real expected_phase;
    real best_error;
    real best_start;
    real best_fall;
    real achieved;
    string cycle_name;
    @(posedge clk);
    clk_edge = $realtime;
    @(posedge pclk);
    pclk_edge = $realtime;
    best_error = NEVER;
    for (int step = 2; step < 60; step++) begin
      start = pclk_edge + step * pclk_period;
      fall = start + (in_access ? 2 : 1) * pclk_period - CUT_LEAD;
      expected_phase = clk_period - (fall - clk_edge - $floor((fall - clk_edge) / clk_period) * clk_period);
      if ((expected_phase > phase ? expected_phase - phase : phase - expected_phase) < best_error) begin
        best_error = expected_phase > phase ? expected_phase - phase : phase - expected_phase;
        best_start = start;
        best_fall = fall;
      end
    end

    // Drive the transfer 0.1 ns after each pclk edge. A nonblocking drive at the edge itself can
    // reach the register file's flops at that same edge in Verilator, and dropping apb_sel there
    // would hide the setup cycle from them.
    #(best_start + CUT_SKEW - $realtime);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = 1'b1;
    apb_addr = REG_SHIFT;
    apb_wdata = CUT_SHIFT;
    apb_setup_time = best_start;
    apb_setups++;
    last_config_write = best_start;
    achieved = NEVER;
    fork
      begin
        @(posedge pclk);
        if ($realtime - best_start - pclk_period > 0.001 || best_start + pclk_period - $realtime > 0.001)
          stop_failed($sformatf("SHIFT write set up at %0.3f ns, planned %0.3f ns", $realtime - pclk_period, best_start));
        #(CUT_SKEW);
        if (presetn) begin
          apb_enable = 1'b1;
          @(posedge pclk);
          #(CUT_SKEW);
        end
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_end_time = $realtime;
      end
      begin
        #(best_fall - $realtime);
        presetn = 1'b0;
        @(posedge clk);
        achieved = $realtime - best_fall;

        // Hold presetn one pclk cycle longer than the minimum
        #(best_fall + pclk_period - $realtime);
        assert_apb_reset();
      end
    join

    // A compute access behind the reset configuration ends after that configuration has arrived
    unit_tap_read(bin, waits);
    cycle_name = in_access ? "access" : "setup";
    add_shift_window($sformatf("the write with presetn %0.1f ns before the end of the %s cycle, next clk edge %0.2f ns after it",
                               CUT_LEAD, cycle_name, achieved), 1'b1, in_access, best_start, apb_end_time,
                     in_access ? 2'b11 : 2'b01, 2'b01);
    apb_read_check(REG_SHIFT, RESET_VALUE[2], 32'hFFFF_FFFF, 1'b0);
    wait_blocks(3);
  endtask

  // Judge every output block of the repeating stream by the SHIFT windows
  function automatic void shift_windows_check();
    logic [31:0] reference [32];
    logic [31:0] eightfold [32];
    logic [1:0] match [$];
    int blocks [$];
    int counts [$];
    int offset;
    int block;
    int first;
    int current;
    int window;
    int judged;
    int applied [2];
    int most;
    real cycle_start;
    logic [1:0] allowed;
    string rule;
    string cause;

    // Sort the outputs into blocks
    current = -1;
    foreach (captured_outputs[index]) begin
      offset = captured_cycles[index] - latency - lock_cycle;
      block = offset / BLOCK_CYCLES;
      if (block != current) begin
        blocks.push_back(block);
        counts.push_back(0);
        current = block;
      end
      counts[counts.size() - 1]++;
    end

    // Take SHIFT 7 from the first whole block that follows a whole block
    first = -1;
    for (int index = 1; index < blocks.size() && first < 0; index++)
      if (counts[index] == 32 && counts[index - 1] == 32 && blocks[index - 1] == blocks[index] - 1)
        first = blocks[index];
    if (first < 0 || shift_windows.size() == 0 || lock_time + (first * BLOCK_CYCLES + 162) * clk_period >= shift_windows[0].from) begin
      fail("SHIFT cut by presetn: no whole output block at SHIFT 7 before the first write");
      return;
    end
    foreach (captured_outputs[index]) begin
      offset = captured_cycles[index] - latency - lock_cycle;
      if (offset / BLOCK_CYCLES == first) begin
        reference[(offset / 2) % 32] = captured_outputs[index];
        eightfold[(offset / 2) % 32] = {eightfold_part(captured_outputs[index][31:16]), eightfold_part(captured_outputs[index][15:0])};
      end
    end
    foreach (reference[position])
      if (reference[position] == eightfold[position])
        fail($sformatf("SHIFT cut by presetn: output %0d of the repeating block is %s at both shifts", position,
                       pair_text(reference[position])));

    // Match each whole block with both shifts
    foreach (blocks[index])
      match.push_back(2'b11);
    current = 0;
    foreach (captured_outputs[index]) begin
      offset = captured_cycles[index] - latency - lock_cycle;
      while (blocks[current] != offset / BLOCK_CYCLES)
        current++;
      if (captured_outputs[index] != reference[(offset / 2) % 32])
        match[current][0] = 1'b0;
      if (captured_outputs[index] != eightfold[(offset / 2) % 32])
        match[current][1] = 1'b0;
    end

    // Check each block whose ring half before it is whole as well
    judged = 0;
    for (int index = 1; index < blocks.size(); index++) begin
      if (counts[index] != 32 || counts[index - 1] != 32 || blocks[index - 1] != blocks[index] - 1 || blocks[index] < first)
        continue;
      judged++;

      // The output stage takes SHIFT in cycle 162 of the block
      cycle_start = lock_time + (blocks[index] * BLOCK_CYCLES + 161) * clk_period;
      window = -1;
      foreach (shift_windows[candidate])
        if (shift_windows[candidate].from < cycle_start + clk_period)
          window = candidate;
      if (window < 0)
        allowed = 2'b01;
      else if (cycle_start >= shift_windows[window].to)
        allowed = shift_windows[window].after;
      else
        allowed = shift_windows[window].during;
      cause = "no write";
      if (window >= 0)
        cause = shift_windows[window].name;
      rule = "a write cut by presetn in its setup cycle must not reach the compute domain";
      if (window < 0 || !shift_windows[window].cut)
        rule = "a plain write applies from 5 clk cycles after its transfer ends";
      else if (cycle_start >= shift_windows[window].to)
        rule = "every block after the reset configuration arrives must use it";
      if (match[index] == 2'b00)
        fail($sformatf("SHIFT cut by presetn: block %0d matches neither SHIFT 7 nor SHIFT %0d in all 32 outputs; a block is shifted by one value",
                       blocks[index], CUT_SHIFT));
      else if ((match[index] & allowed) == 2'b00)
        fail($sformatf("SHIFT cut by presetn: block %0d, which takes SHIFT at %0.1f ns, is at SHIFT %0d after %s; %s", blocks[index],
                       cycle_start, match[index][1] ? CUT_SHIFT : 7, cause, rule));
      if (window >= 0 && match[index] == 2'b10)
        shift_windows[window].new_blocks++;
      if (window >= 0 && cycle_start >= shift_windows[window].to)
        shift_windows[window].after_blocks++;
    end

    // Report each window
    applied = '{0, 0};
    most = 0;
    foreach (shift_windows[index]) begin
      if (shift_windows[index].after_blocks == 0)
        fail($sformatf("SHIFT cut by presetn: no block checked after %s", shift_windows[index].name));
      if (!shift_windows[index].cut) begin
        note($sformatf("SHIFT cut by presetn: %0d blocks at SHIFT %0d after %s", shift_windows[index].new_blocks, CUT_SHIFT,
                       shift_windows[index].name));
        if (shift_windows[index].after == 2'b10 && shift_windows[index].new_blocks < 2)
          fail($sformatf("SHIFT cut by presetn: only %0d blocks at SHIFT %0d after a plain write", shift_windows[index].new_blocks,
                         CUT_SHIFT));
        continue;
      end
      note($sformatf("SHIFT %0d, %s: %0d blocks at SHIFT %0d, then %0d at SHIFT 7", CUT_SHIFT, shift_windows[index].name,
                     shift_windows[index].new_blocks, CUT_SHIFT, shift_windows[index].after_blocks));
      if (shift_windows[index].new_blocks > 0)
        applied[shift_windows[index].in_access]++;
      if (shift_windows[index].new_blocks > most)
        most = shift_windows[index].new_blocks;
    end
    note($sformatf("SHIFT cut by presetn: %0d blocks judged, the write applied in %0d of %0d cuts in the access cycle (in at most %0d blocks) and in %0d of %0d in the setup cycle",
                   judged, applied[1], CUT_PHASES, most, applied[0], CUT_PHASES));
  endfunction

  // SHIFT 10 written while presetn falls, with the repeating block flowing at SHIFT 7
  task automatic shift_cut_by_apb_reset_check();
    logic [23:0] pattern [32];
    int i_part;
    int q_part;
    int waited;
    note($sformatf("SHIFT %0d written while presetn falls, %0d cuts in the setup cycle and %0d in the access cycle", CUT_SHIFT,
                   CUT_PHASES, CUT_PHASES));
    if (register_shadow[2] != RESET_VALUE[2])
      stop_failed("SHIFT is not at its reset value before the writes cut by presetn");

    // Keep every output part under full scale at both shifts
    foreach (pattern[position]) begin
      i_part = $urandom_range(40, 200);
      q_part = $urandom_range(40, 200);
      pattern[position] = {12'(position[0] ? -i_part : i_part), 12'(position[1] ? -q_part : q_part)};
    end
    captured_outputs.delete();
    captured_cycles.delete();
    shift_windows.delete();
    ignore_inputs = 1'b0;
    for (int slot = 0; slot < 400 * 32; slot++)
      queue_slot({2'b10, pattern[slot % 32]}, TAG_CAPTURED, slot);
    waited = 0;
    while (captured_outputs.size() < 4 * 32) begin
      @(posedge clk);
      waited++;
      if (waited > 6 * BLOCK_CYCLES + 2 * LATENCY_LIMIT)
        stop_failed($sformatf("repeating block: %0d outputs after %0d cycles", captured_outputs.size(), waited));
    end

    // Show that a plain write of SHIFT 10 is seen at the output
    apb_write_check(REG_SHIFT, CUT_SHIFT, 1'b0);
    add_shift_window($sformatf("a plain write of SHIFT %0d", CUT_SHIFT), 1'b0, 1'b0, apb_setup_time, apb_end_time + 5 * clk_period,
                     2'b11, 2'b10);
    wait_blocks(3);
    apb_write_check(REG_SHIFT, RESET_VALUE[2], 1'b0);
    add_shift_window("a plain write of SHIFT 7", 1'b0, 1'b0, apb_setup_time, apb_end_time + 5 * clk_period, 2'b11, 2'b01);
    wait_blocks(3);

    // Cut writes at clk edges spread over a clk period after the fall
    for (int trial = 0; trial < 2 * CUT_PHASES; trial++)
      shift_cut_trial(trial % 2 == 1, (trial / 2 + 0.5) * clk_period / CUT_PHASES, (trial * 19 + 3) % 64);
    clear_queue();
    wait_idle(4 * LATENCY_LIMIT);
    shift_windows_check();
  endtask

  // Reset values and access rules of the register file
  task automatic reset_values_check(int bin_count);
    for (int index = 0; index <= 6; index++)
      apb_read_check(12'(4 * index), RESET_VALUE[index], 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_STATUS, STATUS_RUNNING, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_IRQ_STATUS, IRQ_READY, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, 1'b0);
    if (irq !== 1'b0)
      fail("irq high after reset");
    for (int step = 0; step < bin_count; step++) begin
      int bin;
      bin = bin_count == 64 ? step : $urandom_range(0, 63);
      apb_read_check(REG_TAP + 12'(4 * bin), UNIT_TAP, 32'hFFFF_FFFF, 1'b0);
      if (step < 8) begin
        apb_read_check(REG_GRAD_I + 12'(4 * bin), 32'h0, 32'hFFFF_FFFF, 1'b0);
        apb_read_check(REG_GRAD_Q + 12'(4 * bin), 32'h0, 32'hFFFF_FFFF, 1'b0);
        apb_read_check(REG_POWER + 12'(4 * bin), RESET_VALUE[6], 32'hFFFF_FFFF, 1'b0);
      end
    end
  endtask

  task automatic registers_check();
    logic [11:0] unmapped [8];
    note("register reset values and access rules");
    reset_values_check(64);

    // Unmapped offsets answer PSLVERR with zero data and change nothing
    unmapped = '{12'h02C, 12'h030, 12'h0FC, 12'h500, 12'h600, 12'h7FC, 12'hC00, 12'hFFC};
    foreach (unmapped[index]) begin
      logic [31:0] data;
      bit error;
      apb_read(unmapped[index], data, error);
      if (!error || data != 32'h0)
        fail($sformatf("read of unmapped 0x%03h answered %s with 0x%08h", unmapped[index], error ? "PSLVERR" : "OKAY", data));
      apb_write_check(unmapped[index], 32'hFFFF_FFFF, 1'b1);
    end
    for (int index = 0; index <= 6; index++)
      apb_read_check(12'(4 * index), RESET_VALUE[index], 32'hFFFF_FFFF, 1'b0);

    // Refuse unaligned addresses
    apb_write_check(REG_SHIFT, 32'h5, 1'b0);
    apb_write_check(REG_SHIFT | 12'h3, 32'h9, 1'b1);
    apb_read_check(REG_SHIFT | 12'h1, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_read_check(REG_SHIFT, 32'h5, 32'hFFFF_FFFF, 1'b0);

    // Field widths
    for (int index = 1; index <= 6; index++) begin
      apb_write_check(12'(4 * index), 32'hFFFF_FFFF, 1'b0);
      apb_read_check(12'(4 * index), FIELD_MASK[index], 32'hFFFF_FFFF, 1'b0);
      apb_write_check(12'(4 * index), RESET_VALUE[index], 1'b0);
    end
    apb_write_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_IRQ_ENABLE, FIELD_MASK[9], 32'hFFFF_FFFF, 1'b0);

    // Interrupt status is write-one-to-clear
    apb_write_check(REG_IRQ_ENABLE, IRQ_UPDATE | IRQ_PHASE, 1'b0);
    apb_write_check(REG_IRQ_STATUS, IRQ_UPDATE | IRQ_PHASE, 1'b0);
    apb_read_check(REG_IRQ_STATUS, IRQ_READY, 32'hFFFF_FFFF, 1'b0);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq high with READY set but not enabled");
    apb_write_check(REG_IRQ_ENABLE, IRQ_READY, 1'b0);
    apb_idle(2);
    if (irq !== 1'b1)
      fail("irq low with READY set and enabled");
    apb_write_check(REG_IRQ_STATUS, IRQ_READY, 1'b0);
    apb_read_check(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_idle(2);
    if (irq !== 1'b0)
      fail("irq high after READY was cleared");
    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);

    // Lock on one sample
    apb_read_check(REG_STATUS, STATUS_RUNNING, 32'hFFFF_FFFF, 1'b0);
    ignore_inputs = 1'b0;
    queue_slot({2'b10, 24'($urandom)}, TAG_UNCHECKED, -1);
    apb_idle(6);
    apb_read_check(REG_STATUS, STATUS_RUNNING | STATUS_LOCKED, 32'hFFFF_FFFF, 1'b0);

    // Commits alternate between the two free banks
    apb_write_check(REG_TAP + 12'd20, tap_word(-3000, 1234), 1'b0);
    apb_write_check(REG_COMMIT, 32'h0, 1'b0);
    wait_blocks(3);
    apb_read_check(REG_TAP + 12'd20, tap_word(-3000, 1234), 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_TAP + 12'd24, UNIT_TAP, 32'hFFFF_FFFF, 1'b0);
    apb_write_check(REG_TAP + 12'd24, tap_word(8191, -8192), 1'b0);
    apb_write_check(REG_COMMIT, 32'h0, 1'b0);
    wait_blocks(3);
    apb_read_check(REG_TAP + 12'd24, tap_word(8191, -8192), 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_TAP + 12'd20, UNIT_TAP, 32'hFFFF_FFFF, 1'b0);

    // Adaptation enabled refuses tap writes, commits and gradient reads
    apb_write_check(REG_CTRL, 32'h1, 1'b0);
    apb_write_check(REG_TAP + 12'd20, tap_word(1, 1), 1'b1);
    apb_write_check(REG_COMMIT, 32'h0, 1'b1);
    apb_read_check(REG_GRAD_I + 12'd20, 32'h0, 32'h0, 1'b1);
    apb_read_check(REG_GRAD_Q + 12'd20, 32'h0, 32'h0, 1'b1);
    apb_read_check(REG_POWER + 12'd20, 32'h0, 32'h0, 1'b1);
    apb_read_check(REG_TAP + 12'd24, tap_word(8191, -8192), 32'hFFFF_FFFF, 1'b0);
    apb_write_check(REG_TRAIN + 12'd12, 32'hA5A5_5A5A, 1'b0);
    apb_read_check(REG_TRAIN + 12'd12, 32'hA5A5_5A5A, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_STATUS, STATUS_BUSY, STATUS_BUSY, 1'b0);
    apb_write_check(REG_CTRL, 32'h0, 1'b0);
    wait_not_busy(20);
    apb_read_check(REG_STATUS, STATUS_RUNNING | STATUS_LOCKED, 32'hFFFF_FFFF, 1'b0);
    apb_write_check(REG_TAP + 12'd20, tap_word(1, 1), 1'b0);
    apb_read_check(REG_GRAD_I + 12'd20, 32'h0, 32'hFFFF_FFFF, 1'b0);
    wait_idle(4 * LATENCY_LIMIT);
  endtask

  // Random traffic and APB jobs, then both resets together
  bit chaos_stop;

  task automatic random_apb_jobs();
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int kind;
    while (!chaos_stop) begin
      kind = $urandom_range(0, 5);
      case (kind)
        0: apb_transfer(1'b0, REG_TAP + 12'(4 * $urandom_range(0, 63)), 32'h0, data, error, aborted, waits);
        1: apb_transfer(1'b0, REG_TRAIN + 12'(4 * $urandom_range(0, 255)), 32'h0, data, error, aborted, waits);
        2: apb_transfer(1'b1, REG_TRAIN + 12'(4 * $urandom_range(0, 255)), $urandom, data, error, aborted, waits);
        3: apb_transfer(1'b0, REG_GRAD_I + 12'(4 * $urandom_range(0, 63)), 32'h0, data, error, aborted, waits);
        4: apb_transfer(1'b0, REG_STATUS, 32'h0, data, error, aborted, waits);
        default: apb_transfer(1'b1, REG_TAP + 12'(4 * $urandom_range(0, 63)), $urandom, data, error, aborted, waits);
      endcase
    end
  endtask

  task automatic both_resets_from_random_state(int round);
    int wait_cycles;
    note($sformatf("both resets from a random state, round %0d", round));
    apb_write_check(REG_SHIFT, $urandom_range(4, 9), 1'b0);
    apb_write_check(REG_STEP, $urandom_range(0, 6), 1'b0);
    apb_write_check(REG_COUNT, $urandom_range(0, 3), 1'b0);
    apb_write_check(REG_DELAY, $urandom_range(0, 40), 1'b0);
    apb_write_check(REG_FLOOR, $urandom_range(1, 300), 1'b0);
    apb_write_check(REG_IRQ_ENABLE, 32'h7, 1'b0);
    apb_write_check(REG_CTRL, 32'h1, 1'b0);
    apb_idle(20);
    ignore_inputs = 1'b0;
    queue_window(3, 0, TAG_UNCHECKED);
    for (int window = 0; window < 6; window++)
      queue_window($urandom_range(1, 40), $urandom_range(60, 200), TAG_UNCHECKED);

    chaos_stop = 1'b0;
    wait_cycles = $urandom_range(600, 2000);
    fork
      random_apb_jobs();
      begin
        repeat (wait_cycles) @(posedge clk);
        #(0.13 * (round + 1));
        chaos_stop = 1'b1;
        pulse_both_resets();
      end
    join

    // Traffic continues into the initialization pass, then stops before lock
    repeat (100) @(posedge clk);
    clear_queue();
    wait_running();
    reset_values_check(round == 0 ? 64 : 4);
    wait_idle(4 * LATENCY_LIMIT);
  endtask

  // Both resets at one point of a job to the training RAM
  task automatic both_resets_in_job(int offset);
    logic [7:0] address;
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int setups;
    address = 8'(offset * 13 + 9);
    if (!train_known[address])
      apb_write_check(REG_TRAIN + 12'({address, 2'b00}), $urandom, 1'b0);
    setups = apb_setups;
    fork
      apb_transfer(1'b0, REG_TRAIN + 12'({address, 2'b00}), 32'h0, data, error, aborted, waits);
      begin
        wait (apb_setups != setups);
        repeat (offset) @(posedge pclk);
        #(1.9 + 0.53 * offset);
        pulse_both_resets();
      end
    join
    if (!aborted && (error || data != train_shadow[address]))
      fail($sformatf("TRAIN read that ended before both resets answered %s with 0x%08h", error ? "PSLVERR" : "OKAY", data));

    // First cycle after presetn, then the training sample is intact
    apb_read_check(REG_ID, RESET_VALUE[0], 32'hFFFF_FFFF, 1'b0);
    wait_running();
    apb_read_check(REG_TRAIN + 12'({address, 2'b00}), train_shadow[address], 32'hFFFF_FFFF, 1'b0);
  endtask

  task automatic both_resets_run(string name);
    logic [31:0] data;
    bit error;
    bit aborted;
    int waits;
    int job_cycles;
    real start;
    for (int round = 0; round < 3; round++)
      both_resets_from_random_state(round);

    // Measure one undisturbed job, then reset both in each of its cycles
    start = $realtime;
    apb_transfer(1'b0, REG_TRAIN, 32'h0, data, error, aborted, waits);
    job_cycles = int'(($realtime - start) / pclk_period) + 1;
    note($sformatf("both resets in each of the %0d pclk cycles of a TRAIN job", job_cycles + 2));
    for (int offset = 0; offset <= job_cycles + 2; offset++)
      both_resets_in_job(offset);

    // An access in the first cycle after presetn, with rst_n already high
    pulse_both_resets();
    apb_read_check(REG_ID, RESET_VALUE[0], 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_TAP, 32'h0, 32'h0, 1'b1);
    wait_running();
    registers_check();
    fresh_start();
    run_case(name);
  endtask

  // Saturation status checks
  task automatic expect_saturation(logic [1:0] bits, string where);
    logic [31:0] data;
    bit error;
    apb_read(REG_IRQ_STATUS, data, error);
    if (error || data[4:3] !== bits)
      fail($sformatf("%s: IRQ_STATUS[4:3] reads %b, expected %b", where, data[4:3], bits));
  endtask

  // Check irq after an access
  task automatic expect_irq(logic value, string where);
    @(negedge pclk);
    if (irq !== value)
      fail($sformatf("%s: irq is %b, expected %b", where, irq, value));
  endtask

  // Poll until bits set
  task automatic wait_saturation(logic [31:0] bits, int blocks, string where);
    logic [31:0] data;
    bit error;
    real start;
    start = $realtime;
    forever begin
      apb_read(REG_IRQ_STATUS, data, error);
      if (!error && (data & bits) == bits) begin
        for (int kind = 0; kind < 2; kind++)
          if (bits[3 + kind])
            saturation_seen(kind, apb_end_time - 2 * pclk_period);
        return;
      end
      if ($realtime - start > blocks * BLOCK_CYCLES * clk_period) begin
        fail($sformatf("%s: IRQ_STATUS reads 0x%02h after %0d blocks", where, data, blocks));
        return;
      end
    end
  endtask

  // Hold bits until a time
  task automatic hold_saturation(logic [1:0] bits, real deadline, string where);
    int reads;
    reads = 0;
    while ($realtime < deadline - 2 * pclk_period) begin
      expect_saturation(bits, where);
      reads++;
      repeat (2 * BLOCK_CYCLES) @(posedge clk);
    end
    note($sformatf("%s: IRQ_STATUS[4:3] read %b %0d times", where, bits, reads));
  endtask

  function automatic int first_event_block(int column, int from);
    for (int block = from; block < case_event_blocks; block++)
      if (case_events[block][column])
        return block;
    return -1;
  endfunction

  // Queue quiet traffic
  task automatic queue_quiet(int count);
    for (int slot = 0; slot < count; slot++)
      queue_slot({2'b10, 12'($urandom_range(0, 400) - 200), 12'($urandom_range(0, 400) - 200)}, TAG_UNCHECKED, -1);
  endtask

  // Place words at a block start
  task automatic place_at_block_start(logic [25:0] word, int count);
    int next_slot;
    int index;
    @(negedge clk);
    next_slot = int'($floor(($realtime + clk_period - lock_time) / (2 * clk_period))) + 1;
    index = (32 - next_slot % 32) % 32;
    if (index < 4)
      index += 32;
    if (queued_words.size() < index + count) begin
      fail($sformatf("%0d words queued, too few to reach a block start", queued_words.size()));
      return;
    end
    for (int offset = 0; offset < count; offset++)
      queued_words[index + offset] = word;
  endtask

  // Probe the release as a driver does
  task automatic release_probe(string where);
    logic [31:0] status;
    logic [31:0] old;
    logic [31:0] data;
    bit error;
    apb_read(REG_IRQ_STATUS, status, error);
    apb_read(REG_IRQ_ENABLE, old, error);
    if (error || old !== register_shadow[9])
      fail($sformatf("release probe %s: IRQ_ENABLE reads 0x%08h, last written 0x%08h", where, old, register_shadow[9]));
    apb_write_check(REG_IRQ_ENABLE, old | IRQ_SATURATION, 1'b0);
    expect_irq(|(status[4:0] & (old[4:0] | 5'h18)), {"release probe ", where, ", bits 4 and 3 enabled"});
    apb_read(REG_IRQ_ENABLE, data, error);
    if (error || data[4:3] !== 2'b11 || data[2:0] !== old[2:0])
      fail($sformatf("release probe %s: IRQ_ENABLE reads back 0x%08h after a write of 0x%08h", where, data, old | IRQ_SATURATION));
    apb_write_check(REG_IRQ_ENABLE, old, 1'b0);
    expect_irq(|(status[4:0] & old[4:0]), {"release probe ", where, ", enables restored"});
    apb_read_check(REG_IRQ_ENABLE, old, 32'hFFFF_FFFF, 1'b0);
    expect_saturation(status[4:3], {"release probe ", where});
    note($sformatf("release probe %s: IRQ_ENABLE 0x%02h, 0x%02h read back, irq %b then %b", where, old, data,
                   |(status[4:0] & data[4:0]), |(status[4:0] & old[4:0])));
  endtask

  // Hold bits clear in a clean stream
  task automatic hold_clear_during_stream();
    int reads;
    for (int block = 0; block < case_event_blocks; block++)
      if (case_events[block][1:0] != 2'b00)
        fail($sformatf("case %s: the model finds saturation in block %0d of a clean stream", case_name, block));
    reads = 0;
    while (queued_words.size() > 0 || pending_tags.size() > 0) begin
      repeat (8 * BLOCK_CYCLES) @(posedge clk);
      expect_saturation(2'b00, {"case ", case_name});
      reads++;
    end
    note($sformatf("case %s: IRQ_STATUS[4:3] read 00 %0d times during the stream", case_name, reads));
  endtask

  // Clear and wait for sets
  task automatic saturation_round(int round);
    real cleared;
    apb_write_check(REG_IRQ_STATUS, IRQ_SATURATION, 1'b0);
    cleared = apb_end_time - pclk_period;
    wait_saturation(IRQ_OUT_SAT, 12, "OUT_SAT after a clear in the stream");
    note($sformatf("clear %0d in the stream: OUT_SAT set again after %0.1f ns", round, apb_end_time - 2 * pclk_period - cleared));
    wait_saturation(IRQ_TAP_SAT, 12, "TAP_SAT after a clear in the stream");
    note($sformatf("clear %0d in the stream: TAP_SAT set again after %0.1f ns", round, apb_end_time - 2 * pclk_period - cleared));
  endtask

  // One saturating block of each kind
  task automatic single_block_run();
    note("one saturating block of each kind in clean traffic");
    case_setup("sat/single");
    apb_write_check(REG_IRQ_ENABLE, IRQ_TAP_SAT, 1'b0);
    expect_saturation(2'b00, "before the stream");
    case_stream();

    // Check OUT_SAT and its enable
    wait_saturation(IRQ_OUT_SAT, 16, "the saturated output");
    expect_irq(1'b0, "OUT_SAT set, TAP_SAT enabled");
    release_probe("with OUT_SAT alone set");
    apb_write_check(REG_IRQ_ENABLE, IRQ_OUT_SAT, 1'b0);
    expect_irq(1'b1, "OUT_SAT set and enabled");
    apb_write_check(REG_IRQ_ENABLE, IRQ_TAP_SAT, 1'b0);
    expect_irq(1'b0, "OUT_SAT set, TAP_SAT enabled again");
    apb_write_check(REG_IRQ_STATUS, IRQ_OUT_SAT, 1'b0);
    expect_saturation(2'b00, "after OUT_SAT was cleared");

    // Check TAP_SAT and irq
    wait_saturation(IRQ_TAP_SAT, 24, "the saturated tap product");
    expect_irq(1'b1, "TAP_SAT set and enabled");
    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
    expect_irq(1'b0, "TAP_SAT set, nothing enabled");
    release_probe("with TAP_SAT alone set");

    // Neither bit sets again
    case_finish();
    expect_saturation(2'b10, "after the stream");
    apb_write_check(REG_IRQ_STATUS, IRQ_TAP_SAT, 1'b0);
    expect_saturation(2'b00, "after TAP_SAT was cleared");
  endtask

  // Race clears against sets. The clear slides over the pclk cycles between sets, and a clear in the
  // cycle of a set loses, so irq then stays high.
  task automatic race_clears(int kind, real deadline);
    logic [31:0] mask;
    int races;
    int clears;
    int waited;
    int trial;
    mask = kind == OUT_SAT ? IRQ_OUT_SAT : IRQ_TAP_SAT;
    apb_write_check(REG_IRQ_ENABLE, mask, 1'b0);
    races = 0;
    clears = 0;
    trial = 0;
    while ($realtime < deadline) begin
      waited = 0;
      @(negedge pclk);
      while (irq !== 1'b1) begin
        @(negedge pclk);
        waited++;
        if (waited > 2 * BLOCK_CYCLES * clk_period / pclk_period + 8) begin
          fail($sformatf("%s: irq did not rise again within two blocks of a clear", saturation_name(kind)));
          return;
        end
      end
      apb_idle(trial % 8);
      apb_write_check(REG_IRQ_STATUS, mask, 1'b0);
      @(negedge pclk);
      if (irq === 1'b1)
        races++;
      else
        clears++;
      trial++;
    end
    note($sformatf("%s: %0d clears, %0d of them in the cycle of a set, which won", saturation_name(kind), trial, races));
    if (races == 0 || clears == 0)
      fail($sformatf("%s: of %0d clears %0d met a set and %0d cleared the bit", saturation_name(kind), trial, races, clears));
  endtask

  // Clip each position of a block
  task automatic positions_run();
    int blocks;
    note("loud constant input cut by both resets");
    ignore_inputs = 1'b0;
    for (int slot = 0; slot < 8 * 32; slot++)
      queue_slot({2'b10, 12'h800, 12'h800}, TAG_UNCHECKED, -1);
    wait_blocks(6);
    fresh_start();

    // Wait for each block, then clear
    case_setup("sat/positions");
    case_stream();
    blocks = 0;
    for (int block = 0; block < case_event_blocks - 1; block++) begin
      if (case_events[block][1:0] == 2'b01 && case_events[block + 1][0] == 1'b0) begin
        wait (!awaiting_lock);
        while ($realtime < lock_time + block * BLOCK_CYCLES * clk_period)
          @(posedge clk);
        wait_saturation(IRQ_OUT_SAT, 8, $sformatf("case sat/positions, block %0d", block));
        apb_write_check(REG_IRQ_STATUS, IRQ_OUT_SAT, 1'b0);
        blocks++;
      end
    end
    note($sformatf("OUT_SAT set by %0d blocks, each with one saturated output at its own position", blocks));
    wait_saturation(IRQ_SATURATION, 12, "case sat/positions, the constant window");
    case_finish();
    expect_saturation(2'b11, "after the stream");
  endtask

  // Saturate the first product after lock
  task automatic first_block_run();
    note("saturation in the first tap product after the lock");
    fresh_start();
    case_setup("sat/first_block");
    case_stream();
    wait_saturation(IRQ_TAP_SAT, 8, "case sat/first_block");
    case_finish();
  endtask

  // Saturate at SHIFT 15 without adaptation
  task automatic shift15_run();
    int tone_block;
    note("SHIFT 15 with adaptation off");
    case_setup("sat/shift15");
    apb_read_check(REG_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0);
    apb_read_check(REG_SHIFT, 32'hF, 32'hFFFF_FFFF, 1'b0);
    case_stream();
    wait_saturation(IRQ_OUT_SAT, 8, "SHIFT 15 with adaptation off");
    note("OUT_SAT set with CTRL.ADAPT_EN at 0 and SHIFT at 15");

    // Race clears against sets
    tone_block = first_event_block(1, 0);
    if (tone_block < 0) begin
      fail("case sat/shift15 has no saturated tap product");
      return;
    end
    race_clears(OUT_SAT, lock_time + tone_block * BLOCK_CYCLES * clk_period);
    race_clears(TAP_SAT, lock_time + (case_event_blocks - 4) * BLOCK_CYCLES * clk_period);
    apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
    case_finish();
    expect_saturation(2'b11, "after the stream");

    // The last output stays on the port at a clip level and must set nothing without out_valid
    apb_write_check(REG_IRQ_STATUS, IRQ_SATURATION, 1'b0);
    hold_saturation(2'b00, $realtime + 4 * BLOCK_CYCLES * clk_period + saturation_bound, "after the stream ended");
  endtask

  // Saturate around presetn alone
  task automatic apb_reset_saturation();
    int previous;
    int gap_start;
    int gap_end;
    int reset_block;
    note("saturation around presetn alone");
    case_setup("sat/apb_reset");
    for (int index = 1; index <= 6; index++)
      if (register_shadow[index] != RESET_VALUE[index])
        stop_failed("case sat/apb_reset changes a configuration register, so presetn would change its stream");

    // Pick the longest clean gap
    previous = -1;
    gap_start = 0;
    gap_end = 0;
    for (int block = 0; block < case_event_blocks; block++) begin
      if (case_events[block][1:0] != 2'b00) begin
        if (previous >= 0 && block - previous > gap_end - gap_start) begin
          gap_start = previous;
          gap_end = block;
        end
        previous = block;
      end
    end
    reset_block = (gap_start + gap_end) / 2;
    case_stream();
    wait (!awaiting_lock);
    while ($realtime < lock_time + (gap_start * BLOCK_CYCLES + PRODUCT_LAST) * clk_period + saturation_bound)
      @(posedge clk);
    expect_saturation(2'b11, "before presetn");
    while ($realtime < lock_time + reset_block * BLOCK_CYCLES * clk_period)
      @(posedge clk);

    // Each toggle has flipped once since the last presetn, so the cancel takes both from 1 to 0
    note($sformatf("presetn alone in block %0d, both toggles at 1", reset_block));
    assert_apb_reset();
    expect_saturation(2'b00, "first access after presetn");
    hold_saturation(2'b00, lock_time + (gap_end * BLOCK_CYCLES + PRODUCT_LAST) * clk_period, "clean blocks after presetn");
    wait_saturation(IRQ_SATURATION, 16, "saturation after presetn");
    case_finish();
    expect_saturation(2'b11, "after the stream");
  endtask

  // Saturate around rst_n alone
  task automatic compute_reset_saturation();
    real placed;
    int waited;
    note("saturation around rst_n alone");
    pulse_compute_reset();
    wait_running();
    run_case("sat/compute_reset_pre");
    expect_saturation(2'b11, "after the stream before rst_n");
    apb_write_check(REG_IRQ_STATUS, IRQ_SATURATION, 1'b0);
    expect_saturation(2'b00, "cleared before rst_n");

    // Each toggle has flipped once since the last presetn
    ignore_inputs = 1'b0;
    queue_quiet(24 * 32);
    wait_blocks(6);
    note("rst_n alone in quiet traffic, both toggles at 1");
    pulse_compute_reset();
    expect_saturation(2'b00, "first access after rst_n");
    repeat (100) @(posedge clk);
    clear_queue();
    wait_running();
    expect_saturation(2'b00, "after rst_n");

    // Check the stream after rst_n
    case_setup("sat/compute_reset_post");
    case_stream();
    wait (!awaiting_lock);
    hold_saturation(2'b00, lock_time + (first_event_block(0, 0) * BLOCK_CYCLES + PRODUCT_LAST) * clk_period,
                    "clean blocks after rst_n");
    wait_saturation(IRQ_SATURATION, 16, "saturation after rst_n");
    case_finish();
    expect_saturation(2'b11, "after the stream");

    // Cut a block after its clipped output. Its set comes at the first block after the next lock.
    apb_write_check(REG_IRQ_STATUS, IRQ_SATURATION, 1'b0);
    expect_saturation(2'b00, "before the cut block");
    ignore_inputs = 1'b0;
    queue_quiet(16 * 32);
    place_at_block_start({2'b10, 12'h800, 12'h800}, 4);
    placed = $realtime;
    waited = 0;
    while (!(last_clip_time > placed && last_clip_position < 4)) begin
      @(posedge clk);
      waited++;
      if (waited > 24 * BLOCK_CYCLES) begin
        fail("no saturated output from the samples placed at a block start");
        break;
      end
    end
    note($sformatf("rst_n alone just after a saturated output at position %0d of a block", last_clip_position));
    @(posedge clk);
    #(0.2 * clk_period);
    assert_compute_reset();
    repeat (100) @(posedge clk);
    clear_queue();
    wait_running();
    ignore_inputs = 1'b0;
    queue_quiet(12 * 32);
    wait (!awaiting_lock);
    while ($realtime < lock_time + (BLOCK_CYCLES + PRODUCT_LAST) * clk_period + saturation_bound)
      @(posedge clk);
    expect_saturation(2'b01, "after the stream resumed");
    wait_idle(2 * queued_words.size() + 4 * LATENCY_LIMIT);
  endtask

  // Figures and verdict
  task automatic finish_run();
    @(negedge pclk);
    if (queued_words.size() > 0 || pending_tags.size() > 0)
      fail($sformatf("run ended with %0d slots queued and %0d samples in flight", queued_words.size(), pending_tags.size()));
    note($sformatf("run %s: %0d outputs in all", test_name, outputs_seen));
    note($sformatf("%0d compute accesses with no configuration transfer ahead, at most %0d wait states (limit %0d)",
                   handshake_accesses[0], handshake_run_max[0], HANDSHAKE_IDLE_LIMIT));
    note($sformatf("%0d compute accesses behind a configuration transfer, at most %0d wait states (limit %0d)",
                   handshake_accesses[1], handshake_run_max[1], HANDSHAKE_CONFIG_LIMIT));
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);
    if (update_blocks_figure >= 0)
      $display("FIGURE update_blocks %0d", update_blocks_figure);
    if (residual_known) begin
      $display("FIGURE residual_before %0d", residual_before);
      $display("FIGURE residual_after %0d", residual_after);
    end
    note($sformatf("IRQ_STATUS read %0d times, with bits 3 and 4 fixed by the traffic in %0d of the %0d checks", saturation_reads,
                   saturation_reads_fixed, 2 * saturation_reads));
    for (int kind = 0; kind < 2; kind++)
      if (saturation_margin[kind] >= 0.0)
        note($sformatf("%s read set at least %0.1f ns inside its bound after a clear", saturation_name(kind),
                       saturation_margin[kind]));
    if (test_name == "workload" && outputs_seen == 0)
      fail("workload produced no output");
    if (errors > 0)
      stop_failed($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void print_cadence();
    real cadence;
    if (case_compared < 2) begin
      fail("too few outputs to measure the cadence");
      return;
    end
    cadence = real'(case_last_cycle - case_first_cycle) / real'(case_compared - 1);
    note($sformatf("case %s: %0d outputs in %0d cycles", case_name, case_compared, case_last_cycle - case_first_cycle + 1));
    $display("FIGURE stream_end_ns %0.0f", stream_end_time);
    $display("FIGURE cycles_per_sample %0.4f", cadence);
  endfunction

  // Runs
  initial begin : main
    real ratio;
    rst_n = 1'b0;
    presetn = 1'b0;
    in_valid = 1'b0;
    in_train = 1'b0;
    in_i = 12'h0;
    in_q = 12'h0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'h0;
    apb_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    errors = 0;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 8;
    cycle = 1;
    monitor_on = 1'b0;
    ignore_inputs = 1'b1;
    flush_cycle = 0;
    latency = -1;
    outputs_seen = 0;
    hold_known = 1'b0;
    hold_value = 32'h0;
    case_name = "none";
    case_compared = 0;
    case_first_cycle = 0;
    case_last_cycle = 0;
    stream_end_time = 0.0;
    busy_first_slot = -1;
    busy_last_slot = -1;
    busy_start_time = 0.0;
    busy_end_time = 0.0;
    phase_error_request = 1'b0;
    slot_starts = 0;
    slot_start_time = 0.0;
    apb_end_time = -1.0;
    apb_setup_time = 0.0;
    last_compute_reset = 0.0;
    last_apb_reset_end = 0.0;
    last_config_write = -NEVER;
    clear_handshake_maxima();
    for (int class_index = 0; class_index < 2; class_index++) begin
      handshake_run_max[class_index] = 0;
      handshake_accesses[class_index] = 0;
    end
    apb_setups = 0;
    compute_reset_seen = 1'b1;
    update_blocks_figure = -1;
    residual_known = 1'b0;
    chaos_stop = 1'b0;
    saturation_events.delete();
    for (int kind = 0; kind < 2; kind++) begin
      saturation_clear[kind] = 0.0;
      saturation_surely[kind] = 1'b0;
      saturation_possibly[kind] = 1'b0;
      saturation_margin[kind] = -1.0;
    end
    saturation_reads = 0;
    saturation_reads_fixed = 0;
    apb_reset_release = 0.0;
    irq_monitor_on = 1'b0;
    awaiting_lock = 1'b1;
    lock_epoch = 0;
    lock_cycle = 0;
    lock_time = 0.0;
    last_clip_time = 0.0;
    last_clip_position = -1;
    window_sum = 0;
    window_unchecked_count = 0;
    case_event_blocks = 0;
    reset_register_shadow();
    for (int address = 0; address < 256; address++) begin
      train_shadow[address] = 32'h0;
      train_known[address] = 1'b0;
    end

    // Select the run and its clocks
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    case (test_name)
      "workload": run_number = 0;
      "fullscale": run_number = 1;
      "windows": run_number = 2;
      "converge": run_number = 3;
      "highgain": run_number = 4;
      "count1": run_number = 5;
      "gaps": run_number = 6;
      "edges": run_number = 7;
      "tapload": run_number = 8;
      "reset_compute": run_number = 9;
      "reset_apb": run_number = 10;
      "resets_both": run_number = 11;
      default: run_number = -1;
    endcase

    // Each run moves pclk by up to 0.9% so that the clocks slide against each other differently
    ratio = 1.0 + 0.0017 * ((run_number * 7) % 11 - 5);
    pclk_period = 10.0 * ratio;
    clk_low = $floor(clk_period * 500.0) / 1000.0;
    clk_high = clk_period - clk_low;
    pclk_low = $floor(pclk_period * 500.0) / 1000.0;
    pclk_high = pclk_period - pclk_low;
    pclk_phase = 3.217 + 0.113 * run_number;
    watchdog_ns = 1000.0e3;

    // A saturation is readable at most 65 clk and 4 pclk cycles after its block's last saturated part
    saturation_bound = 65 * clk_period + 4 * pclk_period;
    clocks_ready = 1'b1;
    note($sformatf("run %s: clk %0.4f ns, pclk %0.4f ns, handshake limit %0d wait states, %0d behind configuration transfers",
                   test_name, clk_period, pclk_period, HANDSHAKE_IDLE_LIMIT, HANDSHAKE_CONFIG_LIMIT));
    if (run_number < 0)
      stop_failed({"unknown test ", test_name});

    // Both resets from power-up
    #(5.0 * pclk_period + 0.31);
    rst_n = 1'b1;
    presetn = 1'b1;
    last_apb_reset_end = $realtime;
    -> apb_reset_released;
    irq_monitor_on = 1'b1;
    repeat (2) @(posedge clk);
    monitor_on = 1'b1;

    case (test_name)
      "workload": begin
        case_setup("workload");
        mark_busy_part();
        $display("FIGURE stream_start_ns %0.0f", $realtime);
        case_stream();
        status_reads_during_stream();
        case_finish();
        print_cadence();
        print_busy_part();
        expect_saturation(2'b11, "after the workload");
        release_probe("with both bits set");
        apb_write_check(REG_IRQ_ENABLE, IRQ_UPDATE, 1'b0);
        release_probe("with both bits set and UPDATE enabled");
        apb_write_check(REG_IRQ_ENABLE, 32'h0, 1'b0);
      end
      "fullscale": begin
        run_case("fullscale");
        shift_step_check();
        fresh_start();
        shift15_run();
        fresh_start();
        shift_first_block_check();
      end
      "windows": begin
        run_case("windows_c8");
        fresh_start();
        run_case("windows_c2");
        fresh_start();
        run_case("windows_long");
        train_wait_check();
      end
      "converge": begin
        case_setup("converge");
        case_stream();
        hold_clear_during_stream();
        case_finish();
        if (case_has_info && !info[5][32]) begin
          residual_before = int'(info[4][31:0]);
          residual_after = int'(info[5][31:0]);
          residual_known = 1'b1;
          if (residual_after >= residual_before)
            fail($sformatf("residual %0d after training is not below %0d before", residual_after, residual_before));
        end else begin
          fail("converge info gives no residuals");
        end
        expect_saturation(2'b00, "after the clean stream");
        release_probe("with neither bit set");
      end
      "highgain":
        run_case("highgain");
      "count1": begin
        case_setup("count1");
        case_stream();
        tap_reads_during_stream();
        case_finish();
        fresh_start();
        run_case("count2");
        count_change_check();
      end
      "gaps": begin
        run_case("gaps");
        phase_error_check();
        phase_pair_check();
        positions_run();
        first_block_run();
      end
      "edges": begin
        run_case("edges");
        fresh_start();
        single_block_run();
      end
      "tapload": begin
        run_case("tapload");
        disable_mid_window();
        tap_chain_check();
      end
      "reset_compute": begin
        compute_reset_run();
        compute_reset_saturation();
        phase_error_cut_check();
        floor_during_reset_check();
      end
      "reset_apb": begin
        apb_reset_run("fullscale");
        shift_cut_by_apb_reset_check();
        fresh_start();
        apb_reset_saturation();
      end
      "resets_both":
        both_resets_run("edges");
      default:
        stop_failed({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule

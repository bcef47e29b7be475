module ptr_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ptr_pkg::*;
  import ptr_tb_pkg::*;

  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE = 3.37;        // keeps ring edges off the core clock grid
  localparam int RESET_ENTRY_CYCLES = 3;    // edges after a reset input falls that may still see ready
  localparam int HOLDOFF_CYCLES = 6;        // edges after rst_n rises with splat_tready still low
  localparam int ERROR_LIMIT = 40;
  localparam int VECTOR_IN_LINES = 131072;
  localparam int VECTOR_OUT_LINES = 65536;
  localparam int VECTOR_CFG_LINES = 4096;
  localparam int VECTOR_BIN_LINES = 4096;
  localparam int BUS_DEPTH = 16;
  localparam int IDLE_CYCLES = 100;         // quiet stretch before the closing bin
  localparam int CLOSING_SPLATS = 8;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [SPLAT_WIDTH-1:0] splat_tdata = '0;
  logic                   splat_tvalid = 1'b0;
  logic                   splat_tlast = 1'b0;
  logic                   splat_tready;
  logic [PIXEL_WIDTH-1:0] pixel_tdata;
  logic                   pixel_tvalid;
  logic                   pixel_tlast;
  logic                   pixel_tready = 1'b0;
  logic [BUS_WIDTH-1:0]   isp_bus_in = '0;
  logic [BUS_WIDTH-1:0]   isp_bus_out;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0]  ring_in_data = '0;
  logic                   ring_in_ready;
  logic                   ring_out_valid;
  logic [RING_WIDTH-1:0]  ring_out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ptr_top dut (.*);

  // RUN CONTROL
  string       test_name = "workload";
  int unsigned seed = 1;
  real         clk_period = 1.0;
  int          errors = 0;
  longint      cycle = 0;
  longint      ring_cycle = 0;
  bit          checks_on = 1'b0;
  bit          trace = 1'b0;
  bit          ring_checks_on = 1'b0;
  traffic      stimulus;
  prng         bus_rng;
  prng         sink_rng;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors == ERROR_LIMIT) $display("ERROR: further errors are not printed");
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // CORE SIDE STATE
  bin_stimulus  splat_queue [$];
  bin_stimulus  splat_current;
  int       splat_index = 0;
  bit       splat_offered = 1'b0;
  bit       splat_taken = 1'b0;
  int       splat_gap_percent = 0;

  int       ready_percent = 100;
  int       pixel_stall = 0;
  bit       pixel_block = 1'b0;

  bit       bus_random = 1'b0;
  bit       bus_check = 1'b0;
  bit       bus_measure = 1'b0;
  longint   bus_start = 0;
  logic [BUS_WIDTH-1:0] bus_history [BUS_DEPTH];
  logic [BUS_WIDTH-1:0] bus_consistent [BUS_DEPTH];
  longint   bus_checked = 0;

  bin_reference   expected [$];
  bin_reference   input_bin;
  int       out_beat = 0;
  int       pixel_beats = 0;
  int       bins_taken = 0;
  int       bins_out = 0;
  int       headers_since_reset = 0;
  int       drops_since_reset = 0;
  bit       rst_seen_high = 1'b0;
  int       rst_high_samples = 0;
  int       rst_low_samples = 0;
  bit       ready_rise_due = 1'b0;       // splat_tready must rise after this reset
  realtime  header_times [$];
  longint   tlast_edges [$];
  int       tlast_kept [$];
  int       tlast_vector [$];
  bit       tlast_empty [$];
  realtime  undefined_until = -1.0;
  int       undefined_bins = 0;          // bins left with values unchecked
  int       splat_waits = 0;             // cycles a splat beat waited for splat_tready
  int       pixel_waits = 0;             // cycles a pixel beat waited for pixel_tready
  int       pixel_wait_run = 0;
  int       longest_pixel_wait = 0;

  // VECTORS
  bit                     vector_mode = 1'b0;
  string                  vector_name = "";
  logic [SPLAT_WIDTH:0]   vector_in [VECTOR_IN_LINES];
  logic [PIXEL_WIDTH-1:0] vector_out [VECTOR_OUT_LINES];
  logic [RING_WIDTH-1:0]  vector_cfg [VECTOR_CFG_LINES];
  logic [31:0]            vector_bins [VECTOR_BIN_LINES];
  logic [31:0]            vector_count [3];
  int                     vector_in_count = 0;
  int                     vector_out_count = 0;
  int                     vector_cfg_count = 0;
  int                     vector_bin_count = 0;
  int                     vector_bins_started = 0;

  // RING SIDE STATE
  typedef enum int {HOLD_FREE, HOLD_KEPT, HOLD_GRANTED, HOLD_RELEASING} hold_state_t;

  config_model ring_settings = new();       // as the ring sees it, in ring order
  config_model core_settings = new();       // as the core sees it
  ring_item    ring_queue [$];
  ring_item    ring_pending [$];
  ring_item    ring_current;
  bit          ring_offered = 1'b0;
  bit          ring_taken = 1'b0;
  bit          ring_seen_high = 1'b0;
  hold_state_t hold_state = HOLD_FREE;
  ring_item    kept_item;
  int          hold_count = 0;
  bit          core_held = 1'b0;
  int          holds_granted = 0;
  int          holds_refused = 0;
  realtime     hold_grant_time = 0.0;
  realtime     hold_release_time = 0.0;
  realtime     held_ready [$];           // splat_tready seen high while the hold looked granted
  bin_reference      late_bins [$];            // taken between the release edge and its sample
  int          ring_returns = 0;
  longint      ready_after_reset = 0;    // first edge with ring_in_ready high after a ring reset

  // CORE AGENT
  // Inputs change a quarter period after the edge and outputs are sampled a quarter period before the next.
  initial begin
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      #(clk_period * 0.25);
      drive_core();
      #(clk_period * 0.5);
      sample_core();
    end
  end

  function automatic logic [BUS_WIDTH-1:0] random_bus();
    logic [BUS_WIDTH+31:0] word;
    for (int i = 0; i < (BUS_WIDTH + 31) / 32; i++) word[32 * i +: 32] = bus_rng.next();
    return word[BUS_WIDTH-1:0];
  endfunction

  function automatic void drive_core();
    // Splat source
    if (splat_offered && splat_taken) begin
      splat_index++;
      splat_offered = 1'b0;
      if (splat_index == splat_current.beats.size() && !splat_current.open) splat_current = null;
    end
    if (!rst_n) begin
      if (splat_current != null && splat_index > 0) splat_current = null;
      splat_offered = 1'b0;
    end
    if (!splat_offered && rst_n) begin
      if (splat_current == null && splat_queue.size() > 0) begin
        splat_current = splat_queue.pop_front();
        splat_index = 0;
      end
      if (splat_current != null && splat_index < splat_current.beats.size()
          && !(splat_gap_percent > 0 && stimulus.rng.chance(splat_gap_percent))) begin
        {splat_tlast, splat_tdata} = splat_current.beats[splat_index];
        splat_tvalid = 1'b1;
        splat_offered = 1'b1;
      end
    end
    if (!splat_offered) begin
      splat_tvalid = 1'b0;
      splat_tlast = sink_rng.chance(50);
      for (int i = 0; i < SPLAT_WIDTH / 32; i++) splat_tdata[32 * i +: 32] = sink_rng.next();
    end

    // Pixel sink
    if (pixel_block) begin
      pixel_tready = 1'b0;
    end else if (pixel_stall > 0) begin
      pixel_tready = 1'b0;
      pixel_stall--;
    end else begin
      pixel_tready = (ready_percent >= 100) || sink_rng.chance(ready_percent);
    end

    // Pass-through bus
    isp_bus_in = bus_random ? random_bus() : '0;
    bus_history[cycle % BUS_DEPTH] = isp_bus_in;
  endfunction

  function automatic void sample_core();
    bit splat_take;
    bit pixel_take;
    splat_take = (splat_tvalid === 1'b1) && (splat_tready === 1'b1);
    pixel_take = (pixel_tvalid === 1'b1) && (pixel_tready === 1'b1);

    // Core reset
    if (rst_n !== 1'b1) begin
      if (rst_seen_high) core_reset_flush();
      rst_seen_high = 1'b0;
      rst_high_samples = 0;
      rst_low_samples++;
      ready_rise_due = 1'b1;
    end else begin
      rst_seen_high = 1'b1;
      rst_high_samples++;
      rst_low_samples = 0;
    end

    if (checks_on) begin
      if ($isunknown({splat_tready, pixel_tvalid}))
        fail($sformatf("unknown control output: splat_tready %b pixel_tvalid %b", splat_tready, pixel_tvalid));
      if (pixel_tvalid === 1'b1 && $isunknown(pixel_tlast))
        fail("pixel_tlast unknown while pixel_tvalid is high");
      if (((rst_n !== 1'b1 && rst_low_samples > RESET_ENTRY_CYCLES) || (rst_n === 1'b1 && rst_high_samples <= HOLDOFF_CYCLES))
          && (splat_tready !== 1'b0 || pixel_tvalid !== 1'b0))
        fail($sformatf("splat_tready %b pixel_tvalid %b at edge %0d %s", splat_tready, pixel_tvalid,
                       rst_n !== 1'b1 ? rst_low_samples : rst_high_samples,
                       rst_n !== 1'b1 ? "since rst_n fell" : "since rst_n rose"));
      if (rst_n === 1'b1 && ready_rise_due) begin
        if (splat_tready === 1'b1) begin
          if (trace) $display("TRACE %0.3f ns: splat_tready rose at edge %0d since rst_n rose", $realtime, rst_high_samples);
          ready_rise_due = 1'b0;
        end else if (rst_high_samples >= HOLDOFF_CYCLES + 2 || hold_state != HOLD_FREE) begin
          if (hold_state == HOLD_FREE)
            fail($sformatf("splat_tready still low at edge %0d since rst_n rose", rst_high_samples));
          ready_rise_due = 1'b0;
        end
      end
      if (core_held && splat_tready !== 1'b0) held_ready.push_back($realtime);
    end

    if (splat_tvalid === 1'b1 && splat_tready !== 1'b1) splat_waits++;
    if (pixel_tvalid === 1'b1 && pixel_tready !== 1'b1) begin
      pixel_waits++;
      pixel_wait_run++;
      if (pixel_wait_run > longest_pixel_wait) longest_pixel_wait = pixel_wait_run;
    end else begin
      pixel_wait_run = 0;
    end

    if (splat_take && rst_n === 1'b1) splat_monitor(splat_tlast, splat_tdata);
    if (pixel_take && rst_n === 1'b1) pixel_monitor(pixel_tlast, pixel_tdata);
    splat_taken = splat_take;

    // Bins taken while a ring reset changes the configuration
    if ($realtime <= undefined_until) begin
      foreach (expected[i]) expected[i].undefined = 1'b1;
      if (input_bin != null) input_bin.undefined = 1'b1;
    end

    bus_sample();
  endfunction

  function automatic void core_reset_flush();
    expected.delete();
    input_bin = null;
    out_beat = 0;
    pixel_beats = 0;
    headers_since_reset = 0;
    drops_since_reset = 0;
  endfunction

  // SCOREBOARD
  function automatic void splat_monitor(logic last, logic [SPLAT_WIDTH-1:0] data);
    if (input_bin == null) begin
      input_bin = new(data, core_settings);
      input_bin.number = bins_taken;
      input_bin.header_time = $realtime;
      header_times.push_back($realtime);
      if ($realtime <= undefined_until) input_bin.undefined = 1'b1;
      if (vector_mode) input_bin.vector_bin = vector_bins_started++;
      bins_taken++;
      if (core_held) late_bins.push_back(input_bin);
      headers_since_reset = (headers_since_reset + 1) % 65536;
      if (trace) $display("TRACE %0.3f ns: header of bin %0d (%0d,%0d) window %0d", $realtime, input_bin.number,
                          input_bin.bin_x, input_bin.bin_y, input_bin.settings.window[0]);
    end else begin
      input_bin.add(data);
    end
    if (last === 1'b1) begin
      input_bin.finish();
      drops_since_reset = clamp(drops_since_reset + input_bin.dropped, 0, 65535);
      if (input_bin.vector_bin >= 0 && !core_held) cross_check(input_bin);
      expected.push_back(input_bin);
      input_bin = null;
    end
  endfunction

  // Model vectors against the bench reference, whatever the design does
  function automatic void cross_check(bin_reference bin);
    int line;
    if (bin.vector_bin >= vector_bin_count) begin
      fail($sformatf("%s: the stream has more bins than %s.bins.hex lists", vector_name, vector_name));
      return;
    end
    if (int'(vector_bins[bin.vector_bin]) != bin.kept)
      fail($sformatf("%s bin %0d: bins.hex gives %0d kept splats, the bench reference %0d",
                     vector_name, bin.vector_bin, vector_bins[bin.vector_bin], bin.kept));
    for (int beat = 0; beat < BIN_BEATS; beat++) begin
      line = BIN_BEATS * bin.vector_bin + beat;
      if (line >= vector_out_count) begin
        fail($sformatf("%s bin %0d: out.hex has no beat %0d", vector_name, bin.vector_bin, beat));
        return;
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (vector_out[line][32 * lane +: 32] !== bin.beats[beat][32 * lane +: 32])
          fail($sformatf("%s bin %0d beat %0d lane %0d: model vector %08h, bench reference %08h (reference disagreement)",
                         vector_name, bin.vector_bin, beat, lane, vector_out[line][32 * lane +: 32],
                         bin.beats[beat][32 * lane +: 32]));
      end
    end
  endfunction

  function automatic void pixel_monitor(logic last, logic [PIXEL_WIDTH-1:0] data);
    bin_reference bin;
    int line;

    a_tlast_position: assert (last === ((pixel_beats % BIN_BEATS) == BIN_BEATS - 1))
      else begin
        $error("pixel_tlast %b on beat %0d of a bin", last, pixel_beats % BIN_BEATS);
        fail($sformatf("pixel_tlast %b on beat %0d of a bin", last, pixel_beats % BIN_BEATS));
      end
    pixel_beats++;

    if (expected.size() == 0) begin
      fail($sformatf("pixel beat with no bin expected (pixel_tlast %b)", last));
      return;
    end
    bin = expected[0];
    if (last !== (out_beat == BIN_BEATS - 1))
      fail($sformatf("bin %0d beat %0d: pixel_tlast %b", bin.number, out_beat, last));

    if (!bin.undefined) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (data[32 * lane +: 32] !== bin.beats[out_beat][32 * lane +: 32])
          fail($sformatf("bin %0d (%0d,%0d) beat %0d lane %0d: expected %08h, got %08h", bin.number, bin.bin_x,
                         bin.bin_y, out_beat, lane, bin.beats[out_beat][32 * lane +: 32], data[32 * lane +: 32]));
      end
      if (bin.vector_bin >= 0) begin
        line = BIN_BEATS * bin.vector_bin + out_beat;
        for (int lane = 0; lane < 8; lane++) begin
          if (line < vector_out_count && data[32 * lane +: 32] !== vector_out[line][32 * lane +: 32])
            fail($sformatf("%s line %0d (bin %0d beat %0d) lane %0d: vector %08h, got %08h", vector_name, line,
                           bin.vector_bin, out_beat, lane, vector_out[line][32 * lane +: 32], data[32 * lane +: 32]));
        end
      end
    end

    out_beat++;
    if (out_beat == BIN_BEATS) begin
      out_beat = 0;
      void'(expected.pop_front());
      bins_out++;
      if (bin.undefined) undefined_bins++;
      tlast_edges.push_back(cycle + 1);
      tlast_kept.push_back(bin.kept);
      tlast_vector.push_back(bin.vector_bin);
      tlast_empty.push_back(bin.kept == 0);
    end
  endfunction

  // PASS-THROUGH BUS
  function automatic void bus_sample();
    logic [BUS_WIDTH-1:0] delayed;
    if (bus_check && cycle >= bus_start + BUS_DEPTH) begin
      delayed = bus_history[(cycle - 4) % BUS_DEPTH];
      bus_checked++;
      if (isp_bus_out !== delayed) begin
        for (int bit_index = 0; bit_index < BUS_WIDTH; bit_index++) begin
          if (isp_bus_out[bit_index] !== delayed[bit_index]) begin
            fail($sformatf("isp_bus_out[%0d] is %b, the input of 4 cycles before was %b", bit_index,
                           isp_bus_out[bit_index], delayed[bit_index]));
            break;
          end
        end
      end
    end
    if (bus_measure && cycle >= bus_start + BUS_DEPTH) begin
      for (int delay = 0; delay < BUS_DEPTH; delay++)
        bus_consistent[delay] = bus_consistent[delay] & ~(isp_bus_out ^ bus_history[(cycle - delay) % BUS_DEPTH]);
      bus_checked++;
    end
  endfunction

  task automatic bus_start_now(bit check, bit measure);
    @(posedge clk);
    for (int delay = 0; delay < BUS_DEPTH; delay++) bus_consistent[delay] = '1;
    bus_checked = 0;
    bus_start = cycle;
    bus_random = 1'b1;
    bus_check = check;
    bus_measure = measure;
  endtask

  // RING AGENT
  initial begin
    forever begin
      @(posedge ring_clk);
      ring_cycle = ring_cycle + 1;
      #(RING_PERIOD * 0.25);
      drive_ring();
      #(RING_PERIOD * 0.5);
      sample_ring();
    end
  end

  function automatic void drive_ring();
    if (ring_offered && ring_taken) begin
      ring_offered = 1'b0;
      ring_current = null;
    end
    if (!ring_offered && ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
      ring_offered = 1'b1;
    end
    ring_in_valid = ring_offered;
    ring_in_data = ring_offered ? ring_current.word : {sink_rng.next()};
  endfunction

  function automatic logic [RING_WIDTH-1:0] expected_return(ring_item item);
    logic [RING_WIDTH-1:0] result;
    int address;
    if (item.expect_refused) return refused_word(item.word);
    if (item.word[RING_NODE_LSB +: 5] != 5'(RING_NODE_TOP)) return item.expected;
    address = int'(item.word[RING_REG_LSB +: 8]);
    result = item.word;
    result[RING_DONE_BIT] = 1'b1;
    if (!item.word[RING_WRITE_BIT]) begin
      case (address)
        REG_EVALUATORS: result[15:0] = 16'(EVALUATORS);
        REG_DROPS: result[15:0] = 16'(drops_since_reset);
        REG_BINS: result[15:0] = 16'(headers_since_reset);
        default: result[15:0] = 16'h0000;
      endcase
    end
    return result;
  endfunction

  function automatic void sample_ring();
    bit take;
    take = (ring_in_valid === 1'b1) && (ring_in_ready === 1'b1);
    if (trace) $display("TRACE %0.3f ns ring %0d: rst_n %b in %b/%b %08h out %b %08h hold %s splat_tready %b", $realtime,
                        ring_cycle, ring_rst_n, ring_in_valid, ring_in_ready, ring_in_data, ring_out_valid,
                        ring_out_data, hold_state.name(), splat_tready);

    // Ring reset
    if (ring_rst_n !== 1'b1) begin
      if (ring_seen_high) ring_reset_flush();
      ring_seen_high = 1'b0;
      ready_after_reset = 0;
    end else begin
      if (!ring_seen_high) begin
        while (ring_pending.size() > 0 && ring_pending[0].optional) void'(ring_pending.pop_front());
      end
      ring_seen_high = 1'b1;
    end

    if (ring_checks_on) begin
      if ($isunknown({ring_in_ready, ring_out_valid}))
        fail($sformatf("unknown ring output: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail($sformatf("ring_out_data %h unknown while ring_out_valid is high", ring_out_data));
    end

    if (core_held) judge_held_ready($realtime - 0.75 * RING_PERIOD, 1'b0);
    if (ring_out_valid === 1'b1 && ring_checks_on) ring_return(ring_out_data);

    if (ring_rst_n === 1'b1 && ring_in_ready === 1'b1 && ready_after_reset == 0) ready_after_reset = ring_cycle + 1;

    // Hold handshake as seen from ring_in_ready
    if (ring_in_ready === 1'b1) begin
      if (hold_state == HOLD_KEPT) begin
        if (kept_item.expect_refused) begin
          if (ring_cycle + 1 - kept_item.take_cycle < HOLD_TIMEOUT)
            fail($sformatf("ring_in_ready rose %0d ring cycles after a write that cannot be granted",
                           ring_cycle + 1 - kept_item.take_cycle));
          holds_refused++;
          hold_state = HOLD_FREE;
        end else begin
          if (expected.size() != 0 || input_bin != null)
            fail($sformatf("hold granted with %0d bins still to leave%s", expected.size(),
                           input_bin != null ? " and a bin half taken" : ""));
          hold_state = HOLD_GRANTED;
          hold_count = 1;
          core_held = 1'b1;
          holds_granted++;
          hold_grant_time = $realtime - 0.75 * RING_PERIOD;
          if (trace) $display("TRACE %0.3f ns: hold granted, kept word taken at ring cycle %0d", $realtime, kept_item.take_cycle);
        end
      end else if (hold_state == HOLD_RELEASING) begin
        hold_state = HOLD_FREE;
      end
    end

    if (take) ring_take();
    ring_taken = take;
  endfunction

  function automatic void ring_take();
    ring_item item;
    item = ring_current;
    if (item == null) begin
      fail("ring word taken with no word offered");
      return;
    end
    item.take_cycle = ring_cycle + 1;
    if (ring_rst_n !== 1'b1) begin
      // The assertion has flagged this take already, and the reset may still clear the word
      item.optional = 1'b1;
      ring_pending.push_back(item);
      return;
    end
    if (trace) $display("TRACE %0.3f ns: ring word %08h taken", $realtime, item.word);
    if (hold_state == HOLD_FREE && takes_hold(item.word)) begin
      hold_state = HOLD_KEPT;
      kept_item = item;
      item.under_hold = !item.expect_refused;
    end else if (hold_state == HOLD_GRANTED) begin
      item.under_hold = 1'b1;
      hold_count++;
    end else if (hold_state != HOLD_FREE) begin
      fail($sformatf("ring word %08h taken while ring_in_ready should be low", item.word));
    end
    if (!item.expect_refused && item.word[RING_NODE_LSB +: 5] != 5'(RING_NODE_TOP))
      item.expected = ring_settings.access(item.word);
    ring_pending.push_back(item);
  endfunction

  function automatic void ring_return(logic [RING_WIDTH-1:0] word);
    ring_item item;
    logic [RING_WIDTH-1:0] wanted;
    while (ring_pending.size() > 0 && ring_pending[0].optional && word !== expected_return(ring_pending[0]))
      void'(ring_pending.pop_front());
    if (ring_pending.size() == 0) begin
      fail($sformatf("ring returned %08h, which was never sent or has already returned", word));
      return;
    end
    item = ring_pending.pop_front();
    wanted = expected_return(item);
    if (word !== wanted)
      fail($sformatf("ring word %08h returned as %08h, expected %08h", item.word, word, wanted));
    item.result = word;
    item.returned = 1'b1;
    ring_returns++;
    if (item.word[RING_WRITE_BIT] && !item.expect_refused) void'(core_settings.access(item.word));
    if (item.under_hold) begin
      hold_count--;
      if (hold_count == 0 && hold_state == HOLD_GRANTED) begin
        hold_state = HOLD_RELEASING;
        core_held = 1'b0;
        hold_release_time = $realtime - 0.75 * RING_PERIOD;
        judge_held_ready(hold_release_time, 1'b1);
        foreach (late_bins[i]) begin
          late_bins[i].settings = core_settings.copy();
          if (late_bins[i].finished) begin
            late_bins[i].finish();
            if (late_bins[i].vector_bin >= 0) cross_check(late_bins[i]);
          end
        end
        late_bins.delete();
        if (trace) $display("TRACE %0.3f ns: hold released", $realtime);
      end
    end
  endfunction

  // The ring agent samples 15 ns after the edge that changes ring_in_ready or ring_out_valid, so the
  // hold is taken to end at that edge and the core side is judged against it afterwards.
  function automatic void judge_held_ready(realtime edge_time, bit ended);
    while (held_ready.size() > 0 && held_ready[0] < edge_time) begin
      fail($sformatf("splat_tready high at %0.3f ns while the ring holds the core", held_ready[0]));
      void'(held_ready.pop_front());
    end
    if (ended) held_ready.delete();
  endfunction

  function automatic void ring_reset_flush();
    foreach (ring_pending[i]) ring_pending[i].optional = 1'b1;
    if (core_held) judge_held_ready($realtime - 0.75 * RING_PERIOD, 1'b1);
    late_bins.delete();
    hold_state = HOLD_FREE;
    hold_count = 0;
    core_held = 1'b0;
    ring_settings.reset();
    core_settings.reset();
    undefined_until = $realtime + 10.0 * RING_PERIOD;
  endfunction

  // RING HELPERS
  function automatic ring_item ring_send(logic [RING_WIDTH-1:0] word, bit expect_refused = 1'b0);
    ring_item item = new();
    item.word = word;
    item.expect_refused = expect_refused;
    ring_queue.push_back(item);
    return item;
  endfunction

  task automatic ring_wait(ring_item item, int limit = 400);
    int waited = 0;
    while (!item.returned && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!item.returned) fail($sformatf("ring word %08h did not return within %0d ring cycles", item.word, limit));
  endtask

  task automatic ring_drain(int limit = 2000);
    int waited = 0;
    while ((ring_queue.size() > 0 || ring_offered || ring_pending.size() > 0 || hold_state != HOLD_FREE)
           && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("ring did not drain within %0d ring cycles: %0d to send, %0d in the ring, hold state %s",
                     limit, ring_queue.size(), ring_pending.size(), hold_state.name()));
  endtask

  task automatic ring_read(int node, int address, output int value);
    ring_item item;
    item = ring_send(ring_word(1'b0, node, address, 0));
    ring_wait(item, 4000);
    value = int'(item.result[15:0]);
  endtask

  task automatic ring_write(int node, int address, int data);
    ring_item item;
    item = ring_send(ring_word(1'b1, node, address, data));
    ring_wait(item, 4000);
  endtask

  // CORE HELPERS
  task automatic core_slot();
    @(posedge clk);
    #(clk_period * 0.1);
  endtask

  task automatic ring_slot();
    @(posedge ring_clk);
    #(RING_PERIOD * 0.1);
  endtask

  function automatic bit traffic_busy();
    return splat_queue.size() > 0 || (splat_current != null && !splat_current.open) || input_bin != null
           || expected.size() > 0;
  endfunction

  task automatic wait_traffic(int limit, string what);
    int waited = 0;
    while (traffic_busy() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (traffic_busy())
      fail($sformatf("%s: traffic did not drain within %0d cycles (%0d bins to send, %0d bins to leave)", what,
                     limit, splat_queue.size(), expected.size()));
  endtask

  task automatic wait_bins_taken(int count, int limit);
    int waited = 0;
    while (bins_taken < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (bins_taken < count) fail($sformatf("only %0d of %0d bins taken within %0d cycles", bins_taken, count, limit));
  endtask

  task automatic wait_ready_after_reset(int limit, string what);
    int waited = 0;
    while (splat_tready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (splat_tready !== 1'b1) fail($sformatf("%s: splat_tready still low %0d cycles later", what, limit));
  endtask

  task automatic core_reset(int length);
    core_slot();
    rst_n = 1'b0;
    if (trace) $display("TRACE %0.3f ns: rst_n low", $realtime);
    repeat (length) core_slot();
    rst_n = 1'b1;
    if (trace) $display("TRACE %0.3f ns: rst_n high", $realtime);
  endtask

  task automatic ring_reset(int length);
    ring_slot();
    ring_rst_n = 1'b0;
    if (trace) $display("TRACE %0.3f ns: ring_rst_n low", $realtime);
    repeat (length) ring_slot();
    ring_rst_n = 1'b1;
    if (trace) $display("TRACE %0.3f ns: ring_rst_n high", $realtime);
  endtask

  function automatic void queue_random_bins(int count, int low, int high, int kind);
    for (int i = 0; i < count; i++) splat_queue.push_back(stimulus.random_bin(stimulus.rng.range(low, high), kind));
  endfunction

  task automatic read_evaluators(output int evaluators);
    ring_read(RING_NODE_TOP, REG_EVALUATORS, evaluators);
    evaluators = evaluators & 7;
    if (evaluators < 2 || evaluators > 4) begin
      fail($sformatf("address 0x00 of the top gives E = %0d", evaluators));
      evaluators = EVALUATORS;
    end
  endtask

  // Interval between pixel_tlast beats less ceil(16/E)*N, over the bins after the first of a segment
  function automatic int interval_overhead(int first, int last, int evaluators, bit from_vectors, output int worst_empty);
    int worst;
    int splats;
    int interval;
    worst = -1000000;
    worst_empty = -1;
    for (int i = first + 1; i <= last; i++) begin
      splats = tlast_kept[i];
      if (from_vectors && tlast_vector[i] >= 0 && tlast_vector[i] < vector_bin_count) splats = int'(vector_bins[tlast_vector[i]]);
      interval = int'(tlast_edges[i] - tlast_edges[i - 1]);
      if (interval - ((16 + evaluators - 1) / evaluators) * splats > worst)
        worst = interval - ((16 + evaluators - 1) / evaluators) * splats;
      if (tlast_empty[i] && interval > worst_empty) worst_empty = interval;
    end
    return worst;
  endfunction

  // VECTOR FILES
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors(string name, output bit ok);
    string base;
    string suffixes [5] = '{".count.hex", ".in.hex", ".out.hex", ".cfg.hex", ".bins.hex"};
    ok = 1'b0;
    vector_name = name;
    base = {"tests/cases/", name};
    foreach (suffixes[i]) begin
      if (!file_exists({base, suffixes[i]})) begin
        fail($sformatf("vector file %s%s is missing", base, suffixes[i]));
        return;
      end
    end
    $readmemh({base, ".count.hex"}, vector_count);
    if ($isunknown({vector_count[0], vector_count[1], vector_count[2]})) begin
      fail($sformatf("%s.count.hex does not hold three counts", base));
      return;
    end
    vector_in_count = int'(vector_count[0]);
    vector_out_count = int'(vector_count[1]);
    vector_cfg_count = int'(vector_count[2]);
    if (vector_in_count > VECTOR_IN_LINES || vector_out_count > VECTOR_OUT_LINES || vector_cfg_count > VECTOR_CFG_LINES
        || vector_out_count % BIN_BEATS != 0 || vector_out_count / BIN_BEATS > VECTOR_BIN_LINES) begin
      fail($sformatf("%s counts %0d, %0d, %0d do not fit the bench", name, vector_in_count, vector_out_count,
                     vector_cfg_count));
      return;
    end
    vector_bin_count = vector_out_count / BIN_BEATS;
    $readmemh({base, ".in.hex"}, vector_in);
    $readmemh({base, ".out.hex"}, vector_out);
    if (vector_cfg_count > 0) $readmemh({base, ".cfg.hex"}, vector_cfg);
    $readmemh({base, ".bins.hex"}, vector_bins);
    for (int i = 0; i < vector_in_count; i++) begin
      if ($isunknown(vector_in[i])) begin
        fail($sformatf("%s.in.hex line %0d is missing or not hex", base, i + 1));
        return;
      end
    end
    for (int i = 0; i < vector_bin_count; i++) begin
      if ($isunknown(vector_bins[i])) begin
        fail($sformatf("%s.bins.hex has no line %0d", base, i + 1));
        return;
      end
    end
    if (vector_in_count == 0 || vector_in[vector_in_count - 1][SPLAT_WIDTH] !== 1'b1) begin
      fail($sformatf("%s.in.hex does not end on a beat with splat_tlast", base));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic vector_configure();
    ring_item item;
    for (int i = 0; i < vector_cfg_count; i++) item = ring_send(vector_cfg[i]);
    ring_drain(4000);
  endtask

  function automatic int queue_vector_bins();
    bin_stimulus bin;
    int bin_total;
    bin_total = 0;
    bin = null;
    for (int i = 0; i < vector_in_count; i++) begin
      if (bin == null) bin = new();
      bin.beats.push_back(vector_in[i]);
      if (vector_in[i][SPLAT_WIDTH]) begin
        splat_queue.push_back(bin);
        bin = null;
        bin_total++;
      end
    end
    if (bin_total != vector_bin_count)
      fail($sformatf("%s: in.hex holds %0d bins, out.hex %0d", vector_name, bin_total, vector_bin_count));
    return bin_total;
  endfunction

  task automatic run_vectors(string name, output bit ok, output int first_record, output int last_record);
    int bin_total;
    load_vectors(name, ok);
    first_record = tlast_edges.size();
    last_record = first_record - 1;
    if (!ok) return;
    vector_configure();
    splat_gap_percent = 0;
    ready_percent = 100;
    vector_bins_started = 0;
    vector_mode = 1'b1;
    bin_total = queue_vector_bins();
    wait_traffic(8 * vector_in_count + 100 * bin_total + 4000, name);
    vector_mode = 1'b0;
    last_record = tlast_edges.size() - 1;
    if (vector_bins_started != vector_bin_count)
      fail($sformatf("%s: %0d bins taken, %0d expected", name, vector_bins_started, vector_bin_count));
    $display("%s: %0d input beats, %0d bins, %0d ring words", name, vector_in_count, vector_bin_count, vector_cfg_count);
  endtask

  // START-UP
  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) ring_slot();
    ring_rst_n = 1'b1;
    ring_checks_on = 1'b1;
    repeat (3) core_slot();
    rst_n = 1'b1;
    checks_on = 1'b1;
    wait_ready_after_reset(100, "start-up");
    while (ring_in_ready !== 1'b1) @(posedge ring_clk);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    bit ok;
    int evaluators;
    int first;
    int last;
    int overhead;
    int empty_interval;
    int latency_max;
    int latency_min;
    int latency;
    bit unmatched;

    read_evaluators(evaluators);
    $display("E = %0d from register 0x00 of the top", evaluators);
    bus_start_now(1'b0, 1'b1);
    run_vectors("workload", ok, first, last);

    // Throughput
    overhead = 0;
    if (ok && last > first) begin
      overhead = interval_overhead(first, last, evaluators, 1'b1, empty_interval);
    end else if (ok) begin
      fail("workload: fewer than two bins, so no interval is measured");
    end
    $display("FIGURE bin_overhead_cycles %0d", overhead);
    if (overhead > 40) fail($sformatf("bin overhead %0d cycles exceeds the goal of 40", overhead));

    // Bus latency from the ports
    bus_measure = 1'b0;
    latency_max = -1;
    latency_min = BUS_DEPTH;
    unmatched = 1'b0;
    for (int bit_index = 0; bit_index < BUS_WIDTH; bit_index++) begin
      latency = -1;
      for (int delay = 0; delay < BUS_DEPTH; delay++) begin
        if (bus_consistent[delay][bit_index] === 1'b1) begin
          latency = delay;
          break;
        end
      end
      if (latency < 0) begin
        if (!unmatched) fail($sformatf("isp_bus_out[%0d] matches no input delay of 0 to %0d cycles", bit_index, BUS_DEPTH - 1));
        unmatched = 1'b1;
        latency = 99;
      end
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
    if (bus_checked < 100) fail($sformatf("bus latency measured over only %0d cycles", bus_checked));
    $display("FIGURE bus_latency_cycles %0d", latency_max);
    $display("FIGURE bus_latency_spread_cycles %0d", latency_max - latency_min);
    if (latency_max > 5) fail($sformatf("bus latency %0d cycles exceeds the goal of 5", latency_max));
    if (latency_max != latency_min) fail($sformatf("bus latency spread is %0d cycles, not 0", latency_max - latency_min));
  endtask

  // TEST: OVERFLOW
  task automatic test_overflow();
    bit ok;
    int first;
    int last;
    int drops;
    int bin_total;
    int drops_expected;
    int bins_expected;
    run_vectors("overflow", ok, first, last);
    if (!ok) return;
    drops_expected = drops_since_reset;
    bins_expected = headers_since_reset;
    ring_read(RING_NODE_TOP, REG_DROPS, drops);
    ring_read(RING_NODE_TOP, REG_BINS, bin_total);
    $display("overflow: drop counter %0d (expected %0d), bin counter %0d (expected %0d)", drops, drops_expected, bin_total,
             bins_expected);
    if (drops_expected == 0) fail("overflow: the vectors drop no splat");
  endtask

  // TEST: BACKPRESSURE
  task automatic test_backpressure();
    int bins_before;

    // Random mix with gaps on both streams
    splat_gap_percent = 30;
    ready_percent = 55;
    for (int i = 0; i < 36; i++) begin
      int roll;
      roll = stimulus.rng.range(0, 99);
      if (roll < 45) splat_queue.push_back(stimulus.random_bin(stimulus.rng.range(0, 3), KIND_MIXED));
      else if (roll < 85) splat_queue.push_back(stimulus.random_bin(stimulus.rng.range(4, 30), KIND_MIXED));
      else if (roll < 95) splat_queue.push_back(stimulus.random_bin(stimulus.rng.range(60, 120), KIND_MIXED));
      else splat_queue.push_back(stimulus.random_bin(stimulus.rng.range(257, 264), KIND_TINY));
    end
    splat_queue.push_back(stimulus.random_bin(258, KIND_CULLED));
    splat_queue.push_back(stimulus.deep_bin(40));
    splat_queue.push_back(stimulus.deep_bin(24));
    wait_traffic(30000, "backpressure mix");

    // Long stalls while short bins keep arriving
    splat_gap_percent = 0;
    ready_percent = 100;
    bins_before = bins_taken;
    queue_random_bins(70, 0, 2, KIND_MIXED);
    repeat (150) @(posedge clk);
    pixel_stall = 20;
    repeat (200) @(posedge clk);
    pixel_stall = 60;
    repeat (250) @(posedge clk);
    pixel_stall = 300;
    repeat (400) @(posedge clk);
    ready_percent = 50;
    wait_traffic(20000, "backpressure stalls");
    if (bins_taken - bins_before != 70) fail($sformatf("%0d of 70 short bins taken", bins_taken - bins_before));
  endtask

  // TEST: EMPTY
  task automatic test_empty();
    int evaluators;
    int first;
    int worst;
    int worst_empty;
    read_evaluators(evaluators);
    splat_gap_percent = 0;
    ready_percent = 100;
    first = tlast_edges.size();
    for (int i = 0; i < 16; i++) splat_queue.push_back(stimulus.random_bin(0, KIND_MIXED));
    for (int i = 0; i < 16; i++) splat_queue.push_back(stimulus.random_bin(1, KIND_MIXED));
    for (int i = 0; i < 16; i++) splat_queue.push_back(stimulus.random_bin(i % 2, i % 4 == 1 ? KIND_LARGE : KIND_MIXED));
    for (int i = 0; i < 8; i++) splat_queue.push_back(stimulus.random_bin(0, KIND_MIXED));
    wait_traffic(20000, "empty bins");
    worst = interval_overhead(first, tlast_edges.size() - 1, evaluators, 1'b0, worst_empty);
    $display("FIGURE empty_bin_interval_cycles %0d", worst_empty);
    $display("empty: worst interval less ceil(16/E)*N is %0d cycles", worst);
    if (worst_empty > 40) fail($sformatf("empty bins leave %0d cycles apart, more than 40", worst_empty));
    if (worst > 40) fail($sformatf("a bin took %0d cycles over ceil(16/E)*N", worst));
  endtask

  // TEST: RING
  task automatic test_ring();
    int tiles [3] = '{0, 5, 15};
    int node;
    int bins_before;
    int old_bins;
    int new_bins;
    ring_item item;

    // Top registers
    for (int address = 0; address < 3; address++) item = ring_send(ring_word(1'b0, RING_NODE_TOP, address, 0));
    item = ring_send(ring_word(1'b0, RING_NODE_TOP, 8'h03, 16'h5A5A));
    item = ring_send(ring_word(1'b0, RING_NODE_TOP, 8'hFF, 16'hFFFF));
    for (int address = 0; address < 4; address++)
      item = ring_send(ring_word(1'b1, RING_NODE_TOP, address, 16'hA5C3 + address));
    for (int address = 0; address < 4; address++) item = ring_send(ring_word(1'b0, RING_NODE_TOP, address, 0));
    ring_drain();

    // Tile registers at reset, written, and read back
    foreach (tiles[i]) begin
      node = tiles[i] + 1;
      for (int address = 0; address <= REG_TILE_INDEX; address++) item = ring_send(ring_word(1'b0, node, address, 0));
      item = ring_send(ring_word(1'b0, node, 8'h12, 16'hBEEF));
      item = ring_send(ring_word(1'b0, node, 8'hFF, 16'h1234));
    end
    ring_drain();
    foreach (tiles[i]) begin
      node = tiles[i] + 1;
      for (int address = 0; address <= REG_TILE_INDEX; address++)
        item = ring_send(ring_word(1'b1, node, address, stimulus.rng.range(0, 65535)));
      item = ring_send(ring_word(1'b1, node, 8'h12, 16'h7777));
      for (int address = 0; address <= 8'h12; address++) item = ring_send(ring_word(1'b0, node, address, 0));
    end
    ring_drain();

    // All tiles, and nodes that do not exist
    for (int address = 0; address <= 8'h12; address++)
      item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, address, stimulus.rng.range(0, 65535)));
    for (int address = 0; address <= 8'h12; address++) item = ring_send(ring_word(1'b0, RING_NODE_ALL_TILES, address, 0));
    for (int tile = 0; tile < TILES; tile += 3) item = ring_send(ring_word(1'b0, tile + 1, 3, 0));
    item = ring_send(ring_word(1'b0, 16, REG_WINDOW, 0));
    item = ring_send(ring_word(1'b0, 11, REG_TILE_INDEX, 0));
    foreach (tiles[i]) item = ring_send(ring_word(1'b0, 17 + 6 * i, 0, 16'h1357));
    item = ring_send(ring_word(1'b1, 17, 0, 16'h2468));
    item = ring_send(ring_word(1'b1, 30, REG_WINDOW, 16'h0001));
    item = ring_send(ring_word(1'b0, 30, REG_WINDOW, 16'h0000));
    item = ring_send(ring_word(1'b0, 1, REG_WINDOW, 0));
    ring_drain();

    // Curve writes while splats wait at the input
    item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, REG_WINDOW, 256));
    ring_drain();
    splat_gap_percent = 0;
    ready_percent = 100;
    bins_before = bins_taken;
    queue_random_bins(30, 6, 18, KIND_MIXED);
    wait_bins_taken(bins_before + 8, 20000);
    for (int k = 0; k < CURVE_ENTRIES; k++) begin
      item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, k, 16'h0300 | (3 * k + 1)));
    end
    ring_drain(4000);
    wait_traffic(30000, "curve writes under traffic");
    old_bins = 0;
    new_bins = 0;
    for (int i = bins_before; i < header_times.size(); i++) begin
      if (header_times[i] < hold_grant_time) old_bins++;
      else if (header_times[i] > hold_release_time) new_bins++;
      else fail($sformatf("bin %0d header taken while the curve writes held the core", i));
    end
    $display("ring: %0d bins before the curve writes, %0d after", old_bins, new_bins);
    if (old_bins < 8 || new_bins == 0) fail("ring: the curve writes did not fall between bins");
    if (bins_taken - bins_before != 30) fail($sformatf("%0d of 30 bins taken", bins_taken - bins_before));
  endtask

  // TEST: HOLD
  task automatic test_hold();
    ring_item item;
    int bins_before;
    int value;

    // Write while the core is busy
    splat_gap_percent = 0;
    ready_percent = 100;
    bins_before = bins_taken;
    queue_random_bins(40, 3, 12, KIND_MIXED);
    wait_bins_taken(bins_before + 6, 20000);
    item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, REG_WINDOW, 64));
    ring_wait(item, 2000);
    if (bins_taken >= bins_before + 40) fail("traffic ended before the write returned");
    wait_traffic(30000, "write under traffic");
    if (bins_taken - bins_before != 40) fail($sformatf("%0d of 40 bins taken", bins_taken - bins_before));

    // Write while the output is blocked, so the core never becomes idle
    pixel_block = 1'b1;
    bins_before = bins_taken;
    queue_random_bins(12, 2, 6, KIND_MIXED);
    repeat (600) @(posedge clk);
    if (expected.size() == 0) fail("no bin waits at the blocked output");
    item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, REG_WINDOW, 512), 1'b1);
    ring_wait(item, HOLD_TIMEOUT + 400);
    ring_drain();
    ring_read(1, REG_WINDOW, value);
    ring_read(16, REG_WINDOW, value);
    pixel_block = 1'b0;
    wait_traffic(20000, "refused write");
    if (bins_taken - bins_before != 12) fail($sformatf("%0d of 12 bins taken after the refusal", bins_taken - bins_before));
    if (holds_refused != 1) fail($sformatf("%0d refused holds seen, expected 1", holds_refused));

    // Carry on
    ring_write(RING_NODE_ALL_TILES, 2, 16'h0080);
    queue_random_bins(8, 0, 10, KIND_MIXED);
    wait_traffic(20000, "after the refusal");
    ring_drain();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    int value;
    int bins_before;
    int waited;
    ring_item item;

    // Configuration that must survive
    for (int k = 0; k < CURVE_ENTRIES; k++) item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, k, 200 - 12 * k));
    item = ring_send(ring_word(1'b1, 6, REG_WINDOW, 100));
    ring_drain();

    // Reset in mid-bin on both streams
    splat_gap_percent = 10;
    ready_percent = 70;
    splat_queue.push_back(stimulus.random_bin(260, KIND_CULLED));
    queue_random_bins(24, 12, 40, KIND_MIXED);
    waited = 0;
    while (!(input_bin != null && input_bin.splats > 2 && out_beat >= 4 && out_beat <= 27) && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 40000) fail("core_reset: never mid-bin on both streams");
    $display("core reset at cycle %0d: input bin %0d at splat %0d, output beat %0d", cycle,
             input_bin != null ? input_bin.number : -1, input_bin != null ? input_bin.splats : -1, out_beat);
    splat_gap_percent = 0;
    core_reset(6);
    #(clk_period * 0.5);
    if (splat_tvalid !== 1'b1) fail("core_reset: no bin offered in the first cycle after the reset");
    wait_ready_after_reset(60, "core reset");
    splat_gap_percent = 10;
    wait_traffic(30000, "after the core reset");
    ring_read(RING_NODE_TOP, REG_DROPS, value);
    ring_read(RING_NODE_TOP, REG_BINS, value);
    ring_read(6, REG_WINDOW, value);
    ring_read(RING_NODE_ALL_TILES, 5, value);

    // Reset while a ring write holds the core
    splat_gap_percent = 0;
    ready_percent = 100;
    bins_before = bins_taken;
    queue_random_bins(20, 2, 10, KIND_MIXED);
    wait_bins_taken(bins_before + 4, 20000);
    for (int k = 0; k < 8; k++) item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, k, 16 * k + 3));
    waited = 0;
    while (hold_state != HOLD_GRANTED && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (hold_state != HOLD_GRANTED) fail("core_reset: the hold was not granted");
    repeat (30) @(posedge clk);
    core_reset(6);
    repeat (40) @(posedge clk);
    if (!core_held) fail("core_reset: the writes returned before the check, so the reset under hold is not tested");
    ring_drain();
    waited = 0;
    while (splat_tready !== 1'b1 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (splat_tready !== 1'b1) fail("core_reset: splat_tready stays low after the hold was released");
    wait_traffic(30000, "after the reset under hold");
    if (bins_taken - bins_before != 20) fail($sformatf("%0d of 20 bins taken", bins_taken - bins_before));
  endtask

  // TEST: RING RESET
  task automatic test_ring_reset();
    ring_item item;
    ring_item first_words [3];
    int checked_after;
    int bins_before;
    int waited;

    // Configuration that the reset must clear
    for (int k = 0; k < CURVE_ENTRIES; k++) item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, k, 40 + 13 * k));
    item = ring_send(ring_word(1'b1, 1, REG_WINDOW, 80));
    item = ring_send(ring_word(1'b1, 16, 2, 7));
    ring_drain();

    // Ring reset in mid-traffic, with tile reads in flight
    splat_gap_percent = 0;
    ready_percent = 90;
    bins_before = bins_taken;
    queue_random_bins(24, 8, 20, KIND_MIXED);
    wait_bins_taken(bins_before + 6, 20000);
    item = ring_send(ring_word(1'b0, 4, 3, 0));
    item = ring_send(ring_word(1'b0, 8, REG_WINDOW, 0));
    repeat (4) @(posedge ring_clk);
    ring_reset(6);
    first_words[0] = ring_send(ring_word(1'b0, RING_NODE_TOP, REG_BINS, 0));
    first_words[1] = ring_send(ring_word(1'b0, 1, REG_WINDOW, 0));
    first_words[2] = ring_send(ring_word(1'b0, 16, 2, 0));
    foreach (first_words[i]) ring_wait(first_words[i], 2000);
    if (first_words[0].take_cycle != ready_after_reset)
      fail($sformatf("ring_reset: the word offered when ring_in_ready rose was taken at ring cycle %0d, not %0d",
                     first_words[0].take_cycle, ready_after_reset));
    ring_drain();
    wait_traffic(30000, "after the ring reset");
    checked_after = 0;
    for (int i = bins_before; i < header_times.size(); i++) if (header_times[i] > undefined_until) checked_after++;
    $display("ring_reset: %0d bins in flight at the reset, %0d bins checked after it", undefined_bins, checked_after);
    if (undefined_bins == 0) fail("ring_reset: no bin was in flight at the ring reset");
    if (checked_after < 4) fail($sformatf("ring_reset: only %0d bins taken after the ring reset", checked_after));
    if (bins_taken - bins_before != 24) fail($sformatf("%0d of 24 bins taken", bins_taken - bins_before));

    // Ring reset while the hold is granted
    bins_before = bins_taken;
    queue_random_bins(16, 2, 10, KIND_MIXED);
    wait_bins_taken(bins_before + 3, 20000);
    for (int k = 0; k < 4; k++) item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, k, 9 * k + 1));
    waited = 0;
    while (hold_state != HOLD_GRANTED && waited < 200) begin
      @(posedge ring_clk);
      waited++;
    end
    if (hold_state != HOLD_GRANTED) fail("ring_reset: the hold was not granted");
    repeat (3) @(posedge ring_clk);
    item = ring_send(ring_word(1'b0, RING_NODE_ALL_TILES, 0, 0));
    ring_reset(6);
    waited = 0;
    while (splat_tready !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (splat_tready !== 1'b1) fail("ring_reset: the held core does not take bins after the ring reset");
    first_words[0] = ring_send(ring_word(1'b0, 16, 0, 0));
    ring_drain();
    wait_traffic(30000, "after the ring reset under hold");
    if (bins_taken - bins_before != 16) fail($sformatf("%0d of 16 bins taken", bins_taken - bins_before));
  endtask

  // TEST: BUS
  task automatic test_bus();
    ring_item item;
    int waited;
    bus_start_now(1'b1, 1'b0);
    queue_random_bins(6, 2, 8, KIND_MIXED);
    repeat (300) @(posedge clk);
    core_reset(8);
    repeat (200) @(posedge clk);
    ring_reset(5);
    repeat (200) @(posedge clk);
    queue_random_bins(10, 2, 8, KIND_MIXED);
    repeat (50) @(posedge clk);
    item = ring_send(ring_word(1'b1, RING_NODE_ALL_TILES, REG_WINDOW, 300));
    waited = 0;
    while (hold_state != HOLD_GRANTED && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (hold_state != HOLD_GRANTED) fail("bus: the hold was not granted");
    repeat (200) @(posedge clk);
    fork
      core_reset(10);
      ring_reset(4);
    join
    ring_drain();
    wait_traffic(20000, "bus run");
    repeat (100) @(posedge clk);
    if (bus_checked < 1000) fail($sformatf("bus checked over only %0d cycles", bus_checked));
  endtask

  // TEST: VECTOR CASES WITH EXTRAS
  task automatic test_vectors(string name);
    bit ok;
    int first;
    int last;
    run_vectors(name, ok, first, last);
  endtask

  task automatic test_sparse();
    bin_stimulus open_bin;
    test_vectors("sparse");

    // Core reset after a bin has left
    stimulus.depth_base = 1000;
    splat_queue.push_back(stimulus.make_bin(20, 20, 6, KIND_LARGE));
    wait_traffic(5000, "sparse, first bin");
    core_reset(5);
    wait_ready_after_reset(60, "sparse reset after a bin");
    stimulus.depth_base = 9000;
    splat_queue.push_back(stimulus.make_bin(20, 20, 3, KIND_SMALL));
    wait_traffic(5000, "sparse, bin after reset");

    // Core reset while a bin is in the pixel state
    stimulus.depth_base = 1000;
    open_bin = stimulus.make_bin(21, 20, 8, KIND_LARGE);
    open_bin.beats[open_bin.beats.size() - 1][SPLAT_WIDTH] = 1'b0;
    open_bin.open = 1'b1;
    splat_queue.push_back(open_bin);
    repeat (300) @(posedge clk);
    core_reset(5);
    wait_ready_after_reset(60, "sparse reset in mid-bin");
    stimulus.depth_base = 9000;
    splat_queue.push_back(stimulus.make_bin(21, 20, 3, KIND_SMALL));
    wait_traffic(5000, "sparse, bin after mid-bin reset");

    // Core reset while a finished bin waits in the snapshot banks
    pixel_block = 1'b1;
    stimulus.depth_base = 1000;
    splat_queue.push_back(stimulus.make_bin(22, 20, 6, KIND_LARGE));
    repeat (400) @(posedge clk);
    core_reset(5);
    pixel_block = 1'b0;
    wait_ready_after_reset(60, "sparse reset with a full bank");
    stimulus.depth_base = 9000;
    splat_queue.push_back(stimulus.make_bin(22, 20, 2, KIND_SMALL));
    wait_traffic(5000, "sparse, bin after a reset with a full bank");
  endtask

  // TEST: SATURATION
  // The vectors saturate single pixels. The bench's own bins take every pixel of every tile past bit 15 of
  // each color sum and to the limits of W and the sums. Whole-bin splats alone give a pixel one place in
  // its tile's issue order. After eleven of them at CURVE[0] = 255, every color sum lies between 33308 and
  // 40326, and bands over parts of the tiles then issue each pixel behind other numbers of covered pixels.
  // The bins are worked through the bench reference first, to show that every pixel, color and place
  // modulo E is reached.
  task automatic test_saturation();
    int whole [9] = '{9, 16, 24, 40, 11, 11, 11, 11, 11};
    int band_count [9] = '{0, 0, 0, 0, 7, 7, 6, 6, 6};
    int band_first;
    bin_stimulus bin;
    bin_reference preview;
    int high_ranks [BIN_PIXELS][3];
    int full_weight [BIN_PIXELS];
    int missing;
    int unsaturated;

    test_vectors("saturation");
    high_ranks = '{default: '{default: 0}};
    full_weight = '{default: 0};
    band_first = 0;
    foreach (whole[i]) begin
      if (band_count[i] == 0) bin = stimulus.bright_bin(whole[i], 0, 0, 150, 255);
      else bin = stimulus.bright_bin(whole[i], band_first, band_count[i], 190, 230);
      band_first += band_count[i];
      preview = new(bin.beats[0][SPLAT_WIDTH-1:0], core_settings);
      for (int beat = 1; beat < bin.beats.size(); beat++) preview.add(bin.beats[beat][SPLAT_WIDTH-1:0]);
      preview.finish();
      for (int n = 0; n < BIN_PIXELS; n++) begin
        for (int color = 0; color < 3; color++) high_ranks[n][color] |= preview.high_ranks[n][color];
        full_weight[n] += preview.full_weight[n];
      end
      splat_queue.push_back(bin);
    end

    // Pixel p of a tile can have 0 to min(p, E-1) covered pixels ahead of it, modulo E
    missing = 0;
    unsaturated = 0;
    for (int n = 0; n < BIN_PIXELS; n++) begin
      int place;
      place = 4 * ((n / 16) % 4) + n % 4;
      for (int color = 0; color < 3; color++) begin
        for (int rank = 0; rank < EVALUATORS && rank <= place; rank++) begin
          if (!high_ranks[n][color][rank]) missing++;
        end
      end
      if (full_weight[n] == 0) unsaturated++;
    end
    $display("saturation: %0d bands; %0d pixel, color and issue places without a sum above bit 15, %0d pixels without a full W",
             band_first, missing, unsaturated);
    if (band_first != BANDS || missing > 0 || unsaturated > 0)
      fail("saturation: the bright bins miss a band, a pixel, a color or an issue place");

    splat_gap_percent = 0;
    ready_percent = 100;
    wait_traffic(20000, "bright bins");
  endtask

  // CLOSING CHECK
  // Every run ends with an idle stretch and then one bin that covers every pixel of every tile. A beat or a
  // ring word in the idle stretch fails in the monitors, and a tile that acted on its own while idle, for
  // instance by repeating its last word, shows in the closing bin.
  task automatic closing_check();
    wait_traffic(30000, "end of run");
    pixel_block = 1'b0;
    pixel_stall = 0;
    repeat (IDLE_CYCLES) @(posedge clk);
    if (splat_tready !== 1'b1 && hold_state == HOLD_FREE) fail("splat_tready low with the core idle and no hold pending");
    splat_queue.push_back(stimulus.full_bin(CLOSING_SPLATS));
    wait_traffic(5000, "closing bin");
  endtask

  // ASSERTIONS
  a_splat_stable: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    splat_tvalid && !splat_tready |=> splat_tvalid && $stable(splat_tdata) && $stable(splat_tlast))
    else begin
      $error("splat beat withdrawn or changed while it waited");
      fail("splat beat withdrawn or changed while it waited");
    end

  a_pixel_stable: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    pixel_tvalid && !pixel_tready |=> pixel_tvalid && $stable(pixel_tdata) && $stable(pixel_tlast))
    else begin
      $error("pixel beat withdrawn or changed while it waited");
      fail("pixel beat withdrawn or changed while it waited");
    end

  a_no_splat_ready_in_reset: assert property (@(posedge clk) disable iff (!checks_on)
    !rst_n && !$past(rst_n, 1) && !$past(rst_n, 2) && !$past(rst_n, 3) |-> !splat_tready)
    else begin
      $error("splat_tready high 4 or more edges after rst_n fell");
      fail("splat_tready high 4 or more edges after rst_n fell");
    end

  a_no_pixel_valid_in_reset: assert property (@(posedge clk) disable iff (!checks_on)
    !rst_n && !$past(rst_n, 1) && !$past(rst_n, 2) && !$past(rst_n, 3) |-> !pixel_tvalid)
    else begin
      $error("pixel_tvalid high 4 or more edges after rst_n fell");
      fail("pixel_tvalid high 4 or more edges after rst_n fell");
    end

  a_no_ring_ready_in_reset: assert property (@(posedge ring_clk) disable iff (!ring_checks_on)
    !ring_rst_n && !$past(ring_rst_n, 1) && !$past(ring_rst_n, 2) && !$past(ring_rst_n, 3) |-> !ring_in_ready)
    else begin
      $error("ring_in_ready high 4 or more ring edges after ring_rst_n fell");
      fail("ring_in_ready high 4 or more ring edges after ring_rst_n fell");
    end

  // WATCHDOG
  initial begin
    realtime limit;
    #1;
    case (test_name)
      "hold": limit = 120_000.0;
      default: limit = 80_000.0;
    endcase
    #(limit);
    $display("ERROR: watchdog, test %s still running after %0.0f ns", test_name, limit);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    stimulus = new(seed);
    bus_rng = new(longint'(seed) + 101);
    sink_rng = new(longint'(seed) + 202);
    $display("test %s, seed %0d", test_name, seed);

    start_up();
    case (test_name)
      "workload": test_workload();
      "overflow": test_overflow();
      "backpressure": test_backpressure();
      "saturation": test_saturation();
      "sparse": test_sparse();
      "cull": test_vectors("cull");
      "empty": test_empty();
      "ring": test_ring();
      "hold": test_hold();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "bus": test_bus();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // End of run
    ring_drain();
    closing_check();
    ring_drain();
    repeat (20) @(posedge clk);
    if (expected.size() != 0 || input_bin != null) fail($sformatf("%0d bins never left", expected.size()));
    if (ring_pending.size() != 0) fail($sformatf("%0d ring words never returned", ring_pending.size()));
    $display("%0d bins taken, %0d bins out, %0d ring words returned, %0d holds granted, %0d refused", bins_taken,
             bins_out, ring_returns, holds_granted, holds_refused);
    $display("splat beats waited %0d cycles, pixel beats %0d (longest %0d), run ended at %0.0f ns with %0d errors",
             splat_waits, pixel_waits, longest_pixel_wait, $realtime, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

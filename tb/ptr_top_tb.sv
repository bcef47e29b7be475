module ptr_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ptr_pkg::*;
  import ptr_tb_pkg::*;

  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE = 3.37;        // keeps ring edges off the core clock grid
  localparam int RESET_ENTRY_CYCLES = 2;    // edges after rst_n falls that may still see a transfer
  localparam int HOLDOFF_CYCLES = 6;        // edges after rst_n rises with splat_tready still low
  localparam int ERROR_LIMIT = 40;
  localparam int VECTOR_IN_LINES = 131072;
  localparam int VECTOR_OUT_LINES = 65536;
  localparam int VECTOR_CFG_LINES = 4096;
  localparam int VECTOR_BIN_LINES = 4096;
  localparam int BUS_DEPTH = 16;
  localparam int IDLE_CYCLES = 100;         // quiet stretch before the closing bin
  localparam int CLOSING_SPLATS = 8;
  localparam int EDGE_RESETS = 40;          // core resets of the reset edge phase
  localparam int GRANT_FALL_RING_CYCLES = 4; // ring edges after the core reset takes effect that may still take a word
  localparam int HELD_RESET_RING_CYCLES = 30;
  localparam int STALL_CYCLES = 400;        // output stalled before a reset with full banks
  localparam int DRAIN_RESETS = 8;
  localparam int RING_LATENCY = 35;         // ring cycles from entry to return
  localparam int RING_HISTORY = 64;         // ring edge times kept for the counter read monitor
  localparam real COUNTER_LOG_NS = 4000.0;  // counter history kept for the same monitor
  localparam int RING_STRETCH_PS = 100;     // most that one ring cycle is lengthened by a phase shift
  localparam int SWEEP_HOLDS = 40;
  localparam int SWEEP_SLOTS = 5;           // ring cycles after the anchor edge that the clear is swept over
  localparam int SWEEP_STEPS = 200;         // clear positions within a ring cycle, 0.1 ns apart
  localparam real SWEEP_ANCHOR_NS = 4.0;    // anchor edge at least this long after the last pixel beat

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

  // A phase shift is taken in steps of at most RING_STRETCH_PS, one for each ring cycle, so that no period
  // strays from 20 ns by more than 0.5%.
  int      ring_shift_ps = 0;               // delay still to add to the ring clock
  realtime ring_next_edge = RING_PHASE;

  initial begin
    int stretch_ps;
    #(RING_PHASE);
    forever begin
      stretch_ps = ring_shift_ps < RING_STRETCH_PS ? ring_shift_ps : RING_STRETCH_PS;
      ring_next_edge = $realtime + RING_PERIOD + stretch_ps / 1000.0;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      ring_shift_ps -= stretch_ps;
      #(RING_PERIOD / 2.0 + stretch_ps / 1000.0);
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

  // Splats past the 256th of a bin, which never wait
  int       late_splats = 0;             // offered and taken
  int       late_waits = 0;              // of them, taken after splat_tready was low
  int       late_wait_cycles = 0;
  int       late_wait_run = 0;

  // Core reset edge
  logic [1:0] rst_edges = 2'b00;         // rst_n at the last two clk edges, the last in bit 0
  longint   reset_effect_ring_cycle = 0; // ring edges before the core reset took effect
  int       reset_effects = 0;
  bit       reset_edge_judged = 1'b0;
  bit       pixel_valid_before = 1'b0;   // pixel_tvalid at the previous sample
  int       reset_edge_splats = 0;       // resets with a splat offered at the first edge in reset
  int       reset_edge_pixels = 0;       // resets with the pixel stream busy just before it
  int       reset_splat_takes = 0;
  int       reset_pixel_takes = 0;
  bit       offer_in_reset = 1'b0;       // the source keeps offering while rst_n is low
  bit       source_saw_reset = 1'b0;

  // VECTORS
  bit                     vector_mode = 1'b0;
  string                  vector_name = "";
  string                  vector_folder = "tests/cases/";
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
  // The counters at the ring edge. A held core takes bins again a few clk cycles after the edge that
  // returns the last word, before the ring side samples that edge.
  int          drops_at_ring_edge = 0;
  int          headers_at_ring_edge = 0;

  // Counter reads under the hold through a core reset
  bit          counter_phase = 1'b0;
  bit          counter_reset_over = 1'b0;
  int          counter_effects = 0;      // core resets that had taken effect when the phase began
  ring_item    either_items [$];         // may return the held count or 0
  int          held_drops = 0;           // the counters when the core reset cleared them
  int          held_headers = 0;
  int          counter_reads_before = 0;
  int          counter_reads_after = 0;
  int          counter_reads_in_reset = 0;
  int          counter_returns_count = 0;
  int          counter_returns_zero = 0;

  // Counter read monitor
  typedef struct {
    realtime at;
    int      drops;
    int      headers;
    bit      clear;
  } counter_event_t;

  counter_event_t counter_log [$];          // the counters as the bench models them, with each clear
  realtime     ring_edge_times [RING_HISTORY];
  int          clk_low_edges = 0;           // clk edges in a row with rst_n low
  int          monitor_reads = 0;
  int          monitor_clear_reads = 0;     // entered less than a ring cycle after a clear
  int          monitor_clear_after = 0;     // entered less than a ring cycle before a clear
  int          monitor_zero_failures = 0;   // returned 0 from a clear in the cycle before entry
  int          monitor_value_failures = 0;  // not the value held at the two edges before entry
  realtime     monitor_nearest = RING_PERIOD; // closest clear to an entry edge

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

  // The core is in reset from the cycle after the second clk edge at which rst_n is low
  always @(posedge clk) begin
    if (rst_edges != 2'b00 && rst_edges[0] === 1'b0 && rst_n === 1'b0) begin
      reset_effect_ring_cycle = ring_cycle;
      reset_effects++;
    end
    rst_edges = {rst_edges[0], rst_n === 1'b1};
  end

  // The counters read 0 from the third clk edge with rst_n low
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      clk_low_edges++;
      if (clk_low_edges == 3) log_counters(1'b1);
    end else begin
      clk_low_edges = 0;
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
    if (!rst_n && offer_in_reset) begin
      source_saw_reset = 1'b1;
    end else if (!rst_n) begin
      if (splat_current != null && splat_index > 0) splat_current = null;
      splat_offered = 1'b0;
    end else if (source_saw_reset) begin
      // The core lost the bin that had begun, so the source starts again at a header
      source_saw_reset = 1'b0;
      if (splat_current != null && splat_index > 0) begin
        splat_current = null;
        splat_offered = 1'b0;
      end
    end
    if (!splat_offered && (rst_n || offer_in_reset)) begin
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

    // Transfers at an edge at which the core is in reset
    // Judged from the end of the start-up reset, since the design's state before its first reset is unknown.
    if (rst_edges == 2'b00) begin
      if (!reset_edge_judged) begin
        if (splat_tvalid === 1'b1) reset_edge_splats++;
        if (pixel_valid_before) reset_edge_pixels++;
        reset_edge_judged = 1'b1;
      end
      if (splat_take && checks_on) begin
        reset_splat_takes++;
        fail("splat beat transferred at a clk edge after two edges with rst_n low, with the core in reset");
      end
      if (pixel_take && checks_on) begin
        reset_pixel_takes++;
        fail("pixel beat transferred at a clk edge after two edges with rst_n low, with the core in reset");
      end
    end else begin
      reset_edge_judged = 1'b0;
    end
    pixel_valid_before = (pixel_tvalid === 1'b1);

    // A splat past the 256th of its bin is taken in the first cycle it is offered. The tests are nested
    // because Verilator read the splat count of a null bin when they were joined in one condition.
    if (rst_n !== 1'b1) begin
      if (late_wait_run > 0 && checks_on)
        fail($sformatf("a splat past the 256th of its bin waited %0d cycles with splat_tready low, until the core reset",
                       late_wait_run));
      late_wait_run = 0;
    end else if (input_bin != null) begin
      if (input_bin.splats >= MAX_SPLATS && splat_tvalid === 1'b1) begin
        if (splat_take) begin
          late_splats++;
          if (late_wait_run > 0) begin
            late_waits++;
            fail($sformatf("bin %0d (%0d,%0d): splat %0d, past the 256th, waited %0d cycles with splat_tready low",
                           input_bin.number, input_bin.bin_x, input_bin.bin_y, input_bin.splats + 1, late_wait_run));
          end
          late_wait_run = 0;
        end else begin
          late_wait_run++;
          late_wait_cycles++;
        end
      end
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
    held_drops = drops_since_reset;
    held_headers = headers_since_reset;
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
      log_counters(1'b0);
      if (trace) $display("TRACE %0.3f ns: header of bin %0d (%0d,%0d) window %0d", $realtime, input_bin.number,
                          input_bin.bin_x, input_bin.bin_y, input_bin.settings.window[0]);
    end else begin
      input_bin.add(data);
    end
    if (last === 1'b1) begin
      input_bin.finish();
      drops_since_reset = clamp(drops_since_reset + input_bin.dropped, 0, 65535);
      if (input_bin.dropped > 0) log_counters(1'b0);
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
      ring_edge_times[ring_cycle % RING_HISTORY] = $realtime;
      drops_at_ring_edge = drops_since_reset;
      headers_at_ring_edge = headers_since_reset;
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
        REG_DROPS: result[15:0] = 16'(drops_at_ring_edge);
        REG_BINS: result[15:0] = 16'(headers_at_ring_edge);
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
    if (ring_out_valid === 1'b1 && ring_checks_on) begin
      counter_read_monitor(ring_out_data);
      ring_return(ring_out_data);
    end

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
    if (counter_phase && item.word[RING_NODE_LSB +: 5] == 5'(RING_NODE_TOP)) counter_take(item);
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
    if (!counter_either(item, word, wanted) && word !== wanted)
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

  // A node 0 word taken under the hold before the synchronized grant can have fallen may meet the core reset,
  // and reads the count or 0. Once the grant has fallen, the next such word is kept at the top node and no
  // other is taken until the core grants again, so only the kept one can be taken in the reset.
  function automatic void counter_take(ring_item item);
    longint edges_in_reset;
    edges_in_reset = ring_cycle + 1 - reset_effect_ring_cycle;
    if (rst_n !== 1'b1 && rst_edges == 2'b00 && edges_in_reset > GRANT_FALL_RING_CYCLES) begin
      counter_reads_in_reset++;
      fail($sformatf("node 0 word %08h taken at ring edge %0d after the core reset took effect, with rst_n still low",
                     item.word, edges_in_reset));
      either_items.push_back(item);
      return;
    end
    if (counter_reset_over) begin
      counter_reads_after++;
      return;
    end
    counter_reads_before++;
    either_items.push_back(item);
  endfunction

  // The count is the one held since the grant, which the core reset clears
  function automatic bit counter_either(ring_item item, logic [RING_WIDTH-1:0] word, logic [RING_WIDTH-1:0] wanted);
    logic [RING_WIDTH-1:0] counted;
    logic [RING_WIDTH-1:0] cleared;
    foreach (either_items[i]) begin
      if (either_items[i] == item) begin
        counted = wanted;
        counted[15:0] = int'(item.word[RING_REG_LSB +: 8]) == REG_DROPS ? 16'(held_drops) : 16'(held_headers);
        cleared = wanted;
        cleared[15:0] = 16'h0000;
        if (word === cleared && reset_effects > counter_effects) counter_returns_zero++;
        else if (word === wanted || word === counted) counter_returns_count++;
        else return 1'b0;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // COUNTER READ MONITOR
  function automatic void log_counters(bit clear);
    counter_event_t entry;
    entry.at = $realtime;
    entry.drops = clear ? 0 : drops_since_reset;
    entry.headers = clear ? 0 : headers_since_reset;
    entry.clear = clear;
    counter_log.push_back(entry);
    while (counter_log.size() > 1 && counter_log[1].at < $realtime - COUNTER_LOG_NS) void'(counter_log.pop_front());
  endfunction

  // The register as the model holds it just before the given time, or -1 before the log begins
  function automatic int logged_count(realtime at, int address);
    for (int i = counter_log.size() - 1; i >= 0; i--) begin
      if (counter_log[i].at < at) return address == REG_DROPS ? counter_log[i].drops : counter_log[i].headers;
    end
    return -1;
  endfunction

  // A word that enters at ring edge E is taken from ring_out by a receiver at edge E + 35, so ring_out_valid
  // changes at edge E + 34. A read must return the count held just before edges E - 1 and E - 2, and a clear
  // between E - 1 and E must not make it return 0. Node 0 reads enter only under the hold, where the core is
  // idle, so the log gives the counters exactly at every edge, a clear included.
  function automatic void counter_read_monitor(logic [RING_WIDTH-1:0] word);
    longint entry;
    int address;
    int value;
    int counted;
    int held;
    int earlier;
    realtime entry_time;
    realtime previous_time;
    realtime second_time;
    realtime next_time;
    realtime distance;
    realtime gap;
    if (word[RING_WRITE_BIT] || word[RING_REFUSED_BIT] || !word[RING_DONE_BIT]) return;
    if (word[RING_NODE_LSB +: 5] != 5'(RING_NODE_TOP)) return;
    address = int'(word[RING_REG_LSB +: 8]);
    if (address != REG_DROPS && address != REG_BINS) return;
    entry = ring_cycle + 1 - RING_LATENCY;
    if (entry < 3) return;
    entry_time = ring_edge_times[entry % RING_HISTORY];
    previous_time = ring_edge_times[(entry - 1) % RING_HISTORY];
    second_time = ring_edge_times[(entry - 2) % RING_HISTORY];
    next_time = ring_edge_times[(entry + 1) % RING_HISTORY];
    value = int'(word[15:0]);
    monitor_reads++;

    // Clears within a ring cycle of the entry edge
    for (int i = 1; i < counter_log.size(); i++) begin
      if (counter_log[i].clear && counter_log[i].at > previous_time && counter_log[i].at < next_time) begin
        distance = counter_log[i].at - entry_time;
        gap = distance < 0.0 ? -distance : distance;
        if (gap < monitor_nearest) monitor_nearest = gap;
        if (distance > 0.0) begin
          monitor_clear_after++;
        end else begin
          monitor_clear_reads++;
          counted = address == REG_DROPS ? counter_log[i - 1].drops : counter_log[i - 1].headers;
          if (value == 0 && counted != 0) begin
            monitor_zero_failures++;
            fail($sformatf("node 0 read of register 0x%02h entered at ring edge %0d and returned 0, the value that a clear gave the counters %0.3f ns before that edge (%0d before the clear)",
                           address, entry, -distance, counted));
            break;
          end
        end
      end
    end

    // Value at the two edges before entry
    held = logged_count(previous_time, address);
    earlier = logged_count(second_time, address);
    if (held < 0 || earlier < 0) return;
    if (held != earlier) begin
      monitor_value_failures++;
      fail($sformatf("node 0 read of register 0x%02h entered at ring edge %0d although the counters changed from %0d to %0d between edges %0d and %0d",
                     address, entry, earlier, held, entry - 2, entry - 1));
    end else if (value != held) begin
      monitor_value_failures++;
      fail($sformatf("node 0 read of register 0x%02h entered at ring edge %0d and returned %0d, while the counters held %0d at edges %0d and %0d",
                     address, entry, value, held, entry - 2, entry - 1));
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
    base = {vector_folder, name};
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
  // Culled by one to 100 sixteenths past the limit of DX0, with the other fields at random
  function automatic logic [SPLAT_WIDTH-1:0] culled_splat(int bin_x, int bin_y);
    logic [SPLAT_WIDTH-1:0] word;
    word = stimulus.splat(bin_x, bin_y, KIND_TINY);
    word[SPLAT_CX_LSB +: 16] = 16'(256 * bin_x + 8 + 1024 + stimulus.rng.range(1, 100));
    return word;
  endfunction

  // Centered within half a pixel of the bin center, with conic terms that cover all 256 pixels
  function automatic logic [SPLAT_WIDTH-1:0] covering_splat(int bin_x, int bin_y);
    logic [SPLAT_WIDTH-1:0] word;
    word = stimulus.splat(bin_x, bin_y, KIND_FULL);
    word[SPLAT_CX_LSB +: 16] = 16'(256 * bin_x + 128 + stimulus.rng.range(-8, 8));
    word[SPLAT_CY_LSB +: 16] = 16'(256 * bin_y + 128 + stimulus.rng.range(-8, 8));
    word[SPLAT_CONIC_A_LSB +: 12] = 12'(stimulus.rng.range(1, 12));
    word[SPLAT_CONIC_B_LSB +: 12] = 12'(stimulus.rng.range(-1, 1));
    word[SPLAT_CONIC_C_LSB +: 12] = 12'(stimulus.rng.range(1, 12));
    return word;
  endfunction

  function automatic bin_stimulus overflow_bin(int covering, int culled, int more);
    bin_stimulus bin = new();
    int bin_x;
    int bin_y;
    int total;
    logic [SPLAT_WIDTH-1:0] word;
    bin_x = stimulus.rng.range(0, 100);
    bin_y = stimulus.rng.range(0, 100);
    total = covering + culled + more;
    bin.beats.push_back({total == 0, stimulus.header(bin_x, bin_y)});
    for (int i = 0; i < total; i++) begin
      if (i < covering) word = covering_splat(bin_x, bin_y);
      else if (i < covering + culled) word = culled_splat(bin_x, bin_y);
      else word = stimulus.splat(bin_x, bin_y, KIND_MIXED);
      bin.beats.push_back({i == total - 1, word});
    end
    return bin;
  endfunction

  // Bins offered from an idle block, without gaps and with pixel_tready high
  task automatic overflow_from_idle(bin_stimulus first_bin, bin_stimulus second_bin, output int wait_cycles);
    int cycles_before;
    wait_traffic(30000, "overflow, before a case");
    repeat (8) @(posedge clk);
    cycles_before = late_wait_cycles;
    splat_queue.push_back(first_bin);
    if (second_bin != null) splat_queue.push_back(second_bin);
    wait_traffic(30000, "overflow case");
    wait_cycles = late_wait_cycles - cycles_before;
  endtask

  task automatic test_overflow();
    bit ok;
    int first;
    int last;
    int drops;
    int bin_total;
    int drops_expected;
    int bins_expected;
    int wait_cycles;
    int stalled_cases;
    int case_count;
    int splats_before;
    string stalls;
    run_vectors("overflow", ok, first, last);
    if (!ok) return;
    drops_expected = drops_since_reset;
    bins_expected = headers_since_reset;
    ring_read(RING_NODE_TOP, REG_DROPS, drops);
    ring_read(RING_NODE_TOP, REG_BINS, bin_total);
    $display("overflow: drop counter %0d (expected %0d), bin counter %0d (expected %0d)", drops, drops_expected, bin_total,
             bins_expected);
    if (drops_expected == 0) fail("overflow: the vectors drop no splat");

    // Splats past the 256th behind 256 culled ones, alone and after a bin of 40 to 90 whole-bin splats
    splat_gap_percent = 0;
    ready_percent = 100;
    splats_before = late_splats;
    overflow_from_idle(overflow_bin(0, MAX_SPLATS, 600), null, wait_cycles);
    drops_expected += 600;
    $display("overflow past 256, culled bin: %0d splats past the 256th taken, splat_tready low in %0d cycles with one offered",
             late_splats - splats_before, wait_cycles);
    stalled_cases = 0;
    case_count = 0;
    stalls = "";
    splats_before = late_splats;
    for (int covering = 40; covering <= 90; covering++) begin
      overflow_from_idle(overflow_bin(covering, 0, 0), overflow_bin(0, MAX_SPLATS, 300), wait_cycles);
      drops_expected += 300;
      case_count++;
      if (wait_cycles > 0) begin
        stalled_cases++;
        stalls = {stalls, $sformatf(" %0d:%0d", covering, wait_cycles)};
      end
    end
    $display("overflow past 256, covering bin of 40 to 90 splats before a culled bin: %0d cases, %0d splats past the 256th taken, %0d cases with splat_tready low%s",
             case_count, late_splats - splats_before, stalled_cases, stalls == "" ? "" : {" (splats, cycles):", stalls});
    ring_read(RING_NODE_TOP, REG_DROPS, drops);
    $display("overflow past 256: drop counter %0d, expected %0d", drops, drops_expected);
    if (drops != drops_expected) fail($sformatf("overflow: drop counter %0d, expected %0d", drops, drops_expected));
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

    hold_counter_reset();
    hold_sweep();
  endtask

  // Node 0 reads offered back to back under the hold while rst_n is low for 30 ring cycles. A read taken
  // before the synchronized grant falls returns the count or 0. Then at most the kept read is taken until
  // the core grants again, and the reads after the reset return 0, since the held core takes no bin.
  task automatic hold_counter_reset();
    ring_item item;
    int bins_before;
    int waited;
    int address;
    bit feeding;
    bins_before = bins_taken;
    splat_gap_percent = 0;
    ready_percent = 100;
    splat_queue.push_back(stimulus.random_bin(MAX_SPLATS + 7, KIND_TINY));
    queue_random_bins(10, 2, 8, KIND_MIXED);
    wait_bins_taken(bins_before + 3, 20000);
    counter_phase = 1'b1;
    counter_reset_over = 1'b0;
    counter_effects = reset_effects;
    item = ring_send(ring_word(1'b0, RING_NODE_TOP, REG_BINS, 0));
    waited = 0;
    while (hold_state != HOLD_GRANTED && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (hold_state != HOLD_GRANTED) fail("hold: the node 0 read was not granted");
    if (drops_since_reset == 0 || headers_since_reset == 0) fail("hold: the counters are 0 before the reset");
    feeding = 1'b1;
    address = REG_DROPS;
    fork
      while (feeding) begin
        if (ring_queue.size() < 2) begin
          item = ring_send(ring_word(1'b0, RING_NODE_TOP, address, 0));
          address = address == REG_DROPS ? REG_BINS : REG_DROPS;
        end
        @(posedge ring_clk);
      end
      begin
        repeat (6) @(posedge ring_clk);
        if (!core_held) fail("hold: the hold ended before the core reset");
        core_reset(int'(HELD_RESET_RING_CYCLES * RING_PERIOD / clk_period));
        counter_reset_over = 1'b1;
        repeat (20) @(posedge ring_clk);
        feeding = 1'b0;
      end
    join
    ring_drain(4000);
    counter_phase = 1'b0;
    either_items.delete();
    wait_traffic(30000, "after the counter reads");
    $display("hold counter reads: %0d node 0 reads taken before the reset or as it took effect (%0d returned the count, %0d returned 0), %0d after it, %0d taken in reset",
             counter_reads_before, counter_returns_count, counter_returns_zero, counter_reads_after, counter_reads_in_reset);
    if (counter_reads_before < 4 || counter_reads_after < 4)
      fail("hold: too few node 0 reads taken before or after the core reset");
    if (bins_taken - bins_before != 11) fail($sformatf("%0d of 11 bins taken", bins_taken - bins_before));
  endtask

  // Holds opened at a bin boundary by two counter reads back to back, each met by a core reset. The clear
  // falls at a clk edge, so the ring clock is shifted between holds to move it against the ring edges. Hold i
  // places it in ring cycle i % SWEEP_SLOTS after the anchor edge, the first ring edge at least 4 ns after the
  // bin's last pixel beat, at 0.03 ns plus a multiple of 0.1 ns into the cycle. Offsets of that form keep ring
  // edges at least 20 ps from every clk edge and every bench event on clk.
  task automatic hold_sweep();
    ring_item first;
    ring_item second;
    int reads_before;
    int clears_before;
    int after_before;
    int zero_failures_before;
    int value_failures_before;
    int drops_previous;
    int headers_previous;
    int length;
    int target;
    int waited;
    longint period_ps;
    longint ring_ps;
    longint now_ps;
    longint offset_ps;
    longint anchor_ps;
    longint clear_ps;
    realtime now;
    splat_gap_percent = 0;
    ready_percent = 100;
    period_ps = longint'(clk_period * 1000.0);
    ring_ps = longint'(RING_PERIOD * 1000.0);
    reads_before = monitor_reads;
    clears_before = monitor_clear_reads;
    after_before = monitor_clear_after;
    zero_failures_before = monitor_zero_failures;
    value_failures_before = monitor_value_failures;
    monitor_nearest = RING_PERIOD;
    drops_previous = drops_since_reset;
    headers_previous = headers_since_reset;
    counter_phase = 1'b1;
    counter_reset_over = 1'b0;
    sweep_prepare(0, drops_previous, target);

    for (int i = 0; i < SWEEP_HOLDS; i++) begin
      // Reads offered while the last bin is in flight
      offset_ps = sweep_offset_ps(i);
      wait_bins_taken(target, 5000);
      if (drops_since_reset == 0 || headers_since_reset == 0 || drops_since_reset == drops_previous
          || headers_since_reset == headers_previous)
        fail($sformatf("hold sweep: counters %0d and %0d at hold %0d, %0d and %0d at the one before", drops_since_reset,
                       headers_since_reset, i, drops_previous, headers_previous));
      drops_previous = drops_since_reset;
      headers_previous = headers_since_reset;
      counter_effects = reset_effects;
      first = ring_send(ring_word(1'b0, RING_NODE_TOP, i % 2 == 0 ? REG_DROPS : REG_BINS, 0));
      second = ring_send(ring_word(1'b0, RING_NODE_TOP, i % 2 == 0 ? REG_BINS : REG_DROPS, 0));

      // Last pixel beat of the bin
      waited = 0;
      while (bins_out < target && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (hold_state != HOLD_KEPT || kept_item != first)
        fail($sformatf("hold sweep: the first read of hold %0d was not kept when the bin's last pixel beat left", i));
      if (ring_shift_ps != 0) fail($sformatf("hold sweep: ring phase shift unfinished at hold %0d", i));

      // Core reset with its clear at the swept place. Verilator truncates $realtime in an integer cast, so it
      // is copied to a real first.
      now = $realtime;
      now_ps = longint'(now * 1000.0);
      anchor_ps = longint'(ring_next_edge * 1000.0);
      while (anchor_ps < now_ps + longint'(SWEEP_ANCHOR_NS * 1000.0)) anchor_ps += ring_ps;
      clear_ps = anchor_ps + (i % SWEEP_SLOTS) * ring_ps + offset_ps;
      clear_ps = ((clear_ps - period_ps / 2 + period_ps - 1) / period_ps) * period_ps + period_ps / 2;
      case (i % 4)
        0: length = 4;
        1: length = stimulus.rng.range(5, 8);
        2: length = stimulus.rng.range(10, 40);
        default: length = stimulus.rng.range(60, 120);
      endcase
      #((clear_ps - 3 * period_ps + period_ps / 10 - now_ps) / 1000.0);
      rst_n = 1'b0;
      repeat (length) core_slot();
      rst_n = 1'b1;

      // Next bins wait at the input while the reads are in flight
      if (i + 1 < SWEEP_HOLDS) sweep_prepare(i + 1, drops_previous, target);
      ring_wait(first, 2000);
      ring_wait(second, 2000);
      ring_drain(2000);
      either_items.delete();
    end
    counter_phase = 1'b0;
    wait_traffic(30000, "after the hold sweep");
    $display("hold sweep: %0d holds, %0d counter reads, %0d entered less than a ring cycle after a clear and %0d less than a ring cycle before one, nearest clear %0.3f ns from an entry edge, %0d returned 0 from a clear before entry, %0d did not return the value of the two edges before entry",
             SWEEP_HOLDS, monitor_reads - reads_before, monitor_clear_reads - clears_before,
             monitor_clear_after - after_before, monitor_nearest, monitor_zero_failures - zero_failures_before,
             monitor_value_failures - value_failures_before);
  endtask

  // Place of the clear in its ring cycle at sweep hold i. Every cycle of the sweep gets one place just after
  // its first edge and one just before the next, and the others lie between, so that over the sweep the
  // places are at most 0.7 ns apart.
  function automatic longint sweep_offset_ps(int i);
    int slot;
    int pass;
    int step;
    slot = i % SWEEP_SLOTS;
    pass = i / SWEEP_SLOTS;
    if (pass == 0) step = slot;
    else if (pass == SWEEP_HOLDS / SWEEP_SLOTS - 1) step = SWEEP_STEPS - 1 - slot;
    else step = SWEEP_SLOTS + ((pass - 1) * SWEEP_SLOTS + slot) * (SWEEP_STEPS - 1 - 2 * SWEEP_SLOTS)
                              / (SWEEP_HOLDS - 2 * SWEEP_SLOTS - 1);
    return 30 + 100 * step;
  endfunction

  // Ring phase and bins of sweep hold i: an overflow bin whose drop count differs from the previous hold's,
  // then one or two bins, so the bin count alternates. The last bin opens the hold.
  task automatic sweep_prepare(int i, int drops_previous, output int target);
    longint period_ps;
    longint edge_ps;
    longint offset_ps;
    int drops;
    period_ps = longint'(clk_period * 1000.0);
    offset_ps = sweep_offset_ps(i);
    edge_ps = longint'(ring_next_edge * 1000.0) + ring_shift_ps;
    ring_shift_ps += int'((3 * period_ps - offset_ps % period_ps - (edge_ps - period_ps / 2) % period_ps) % period_ps);

    drops = stimulus.rng.range(1, 8);
    if (drops == drops_previous) drops = drops % 8 + 1;
    target = bins_taken + 2 + i % 2;
    splat_queue.push_back(stimulus.random_bin(MAX_SPLATS + drops, KIND_CULLED));
    if (i % 2 == 1) queue_random_bins(1, 0, 3, KIND_MIXED);
    splat_queue.push_back(stimulus.random_bin(stimulus.rng.range(3, 5), KIND_SMALL));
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

    core_reset_edges();
    core_reset_banks();
  endtask

  function automatic bit input_reached(int splats);
    if (input_bin == null) return 1'b0;
    return input_bin.splats >= splats;
  endfunction

  // Resets in gap-free traffic with pixel_tready high, while the source keeps offering through each reset.
  // They fall in turn in mid-output, in mid-input and after a random delay, and last 4 to 12 cycles.
  task automatic core_reset_edges();
    int effects_before;
    int splats_before;
    int pixels_before;
    int target;
    int waited;
    effects_before = reset_effects;
    splats_before = reset_edge_splats;
    pixels_before = reset_edge_pixels;
    splat_gap_percent = 0;
    ready_percent = 100;
    offer_in_reset = 1'b1;
    for (int i = 0; i < EDGE_RESETS; i++) begin
      while (splat_queue.size() < 3) splat_queue.push_back(stimulus.random_bin(stimulus.rng.range(2, 40), KIND_MIXED));
      waited = 0;
      case (i % 3)
        0: begin
          target = stimulus.rng.range(1, 26);
          while (!(out_beat >= target && out_beat <= 27) && waited < 3000) begin
            @(posedge clk);
            waited++;
          end
        end
        1: begin
          target = stimulus.rng.range(0, 30);
          while (!input_reached(target) && waited < 3000) begin
            @(posedge clk);
            waited++;
          end
        end
        default: repeat (stimulus.rng.range(1, 200)) @(posedge clk);
      endcase
      core_reset(stimulus.rng.range(4, 12));
      wait_ready_after_reset(60, "reset edge");
    end
    offer_in_reset = 1'b0;
    wait_traffic(30000, "after the reset edge phase");
    $display("core_reset edge: %0d resets took effect, %0d with a splat offered and %0d with the pixel stream busy, %0d splat and %0d pixel beats transferred in reset over the run",
             reset_effects - effects_before, reset_edge_splats - splats_before, reset_edge_pixels - pixels_before,
             reset_splat_takes, reset_pixel_takes);
    if (reset_effects - effects_before != EDGE_RESETS)
      fail($sformatf("core_reset edge: %0d of %0d resets took effect", reset_effects - effects_before, EDGE_RESETS));
    if (reset_edge_splats - splats_before < EDGE_RESETS / 2 || reset_edge_pixels - pixels_before < EDGE_RESETS / 4)
      fail("core_reset edge: too few resets met a splat offered or the pixel stream busy");
  endtask

  // Covers the 16 pixels of one tile and no other. With A = C = 700 the corner pixels of the tile lie at
  // q = 4.5 * 700 = 3150 and the nearest pixels outside it at q = 6.5 * 700 = 4550.
  function automatic logic [SPLAT_WIDTH-1:0] tile_splat(int bin_x, int bin_y, int tile);
    logic [SPLAT_WIDTH-1:0] word;
    word = stimulus.splat(bin_x, bin_y, KIND_SMALL);
    word[SPLAT_CX_LSB +: 16] = 16'(256 * bin_x + 64 * (tile % 4) + 32);
    word[SPLAT_CY_LSB +: 16] = 16'(256 * bin_y + 64 * (tile / 4) + 32);
    word[SPLAT_CONIC_A_LSB +: 12] = 12'(700);
    word[SPLAT_CONIC_B_LSB +: 12] = 12'(0);
    word[SPLAT_CONIC_C_LSB +: 12] = 12'(700);
    return word;
  endfunction

  function automatic bin_stimulus tile_bin(int tile, int count);
    bin_stimulus bin = new();
    int bin_x;
    int bin_y;
    bin_x = stimulus.rng.range(0, 100);
    bin_y = stimulus.rng.range(0, 100);
    bin.beats.push_back({1'b0, stimulus.header(bin_x, bin_y)});
    for (int i = 0; i < count; i++) bin.beats.push_back({i == count - 1, tile_splat(bin_x, bin_y, tile)});
    return bin;
  endfunction

  // Core reset with the bins to check queued while rst_n is low, in place of any not yet taken, so that the
  // first is offered in the first cycle after the reset. That bin covers one tile alone, which takes
  // ceil(16/E) cycles for each of its six splats while every other tile takes one. The other tiles then wait
  // with a full bank for the drain to start, where drain state left over from the reset would act on it.
  // An empty bin and short bins of whole-bin splats follow. These arrive faster than the 32-cycle drain, so
  // both banks fill, and every lane carries pixels that a bank left over from the reset would spoil.
  task automatic core_reset_with_checks();
    fork
      core_reset(stimulus.rng.range(4, 12));
      begin
        @(negedge rst_n);
        @(posedge clk);
        #(clk_period * 0.5);
        splat_current = null;
        splat_queue.delete();
        splat_queue.push_back(tile_bin(stimulus.rng.range(0, TILES - 1), 6));
        splat_queue.push_back(stimulus.random_bin(0, KIND_MIXED));
        for (int i = 0; i < 4; i++) begin
          if (i == 2) splat_queue.push_back(stimulus.random_bin(stimulus.rng.range(1, 3), KIND_MIXED));
          else splat_queue.push_back(stimulus.full_bin(stimulus.rng.range(2, 4)));
        end
      end
    join
  endtask

  // Resets with bins waiting in the snapshot banks, and in mid-drain. The pixel memories take at most four
  // bins, and the top may start a drain later than the tile protocol allows. Stalls of 3 to 7 bins from an
  // idle block therefore leave one bank full in one case and both in the next, whether two, three or four
  // bins have drained. A stall of 12 bins also fills the queues and the staging memories.
  task automatic core_reset_banks();
    int pending [6] = '{3, 4, 5, 6, 7, 12};
    int taken_before;
    int out_before;
    int checked;
    int offset;
    int waited;
    string sizes;
    string offsets;
    splat_gap_percent = 0;
    ready_percent = 100;
    checked = 0;

    // Output stalled
    sizes = "";
    foreach (pending[i]) begin
      wait_traffic(20000, "before a reset with full banks");
      repeat (8) @(posedge clk);
      taken_before = bins_taken;
      pixel_block = 1'b1;
      queue_random_bins(pending[i], 0, 3, KIND_MIXED);
      repeat (STALL_CYCLES) @(posedge clk);
      if (pixel_tvalid !== 1'b1 || bins_taken - taken_before < (pending[i] < 5 ? pending[i] : 5))
        fail($sformatf("core_reset banks: %0d of %0d bins taken with the output stalled, pixel_tvalid %b",
                       bins_taken - taken_before, pending[i], pixel_tvalid));
      core_reset_with_checks();
      out_before = bins_out;
      pixel_block = 1'b0;
      sizes = {sizes, $sformatf(" %0d", pending[i])};
      wait_ready_after_reset(60, "reset with full banks");
      wait_traffic(20000, "after a reset with full banks");
      checked += bins_out - out_before;
    end

    // Mid-drain. Bins of at most one whole-bin splat keep the drains back to back, so a drain is in progress
    // in every cycle once the output runs. Each reset falls 1 to 32 cycles after a pixel_tlast, after an odd
    // or an even number of bins have left.
    offsets = "";
    for (int i = 0; i < DRAIN_RESETS; i++) begin
      wait_traffic(20000, "before a reset in mid-drain");
      repeat (8) @(posedge clk);
      out_before = bins_out;
      queue_random_bins(12, 0, 1, KIND_FULL);
      waited = 0;
      while (bins_out < out_before + 3 + i % 2 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 2000) fail("core_reset drain: the output did not reach a steady drain");
      offset = 4 * i + stimulus.rng.range(1, 4);
      offsets = {offsets, $sformatf(" %0d", offset)};
      repeat (offset) @(posedge clk);
      if (expected.size() < 2) fail($sformatf("core_reset drain: only %0d bins behind the output at the reset", expected.size()));
      core_reset_with_checks();
      out_before = bins_out;
      wait_ready_after_reset(60, "reset in mid-drain");
      wait_traffic(20000, "after a reset in mid-drain");
      checked += bins_out - out_before;
    end
    $display("core_reset banks: %0d resets with the output stalled after%s bins, %0d in mid-drain at%s cycles after a pixel_tlast, %0d bins checked after them",
             $size(pending), sizes, DRAIN_RESETS, offsets, checked);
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
  // modulo E is reached. A hit of weight 0 changes nothing and so reaches no place.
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

    // The vectors leave CURVE[15] = 0. The first covered row of a band lies at k = 15, and for some pixels it
    // is the only hit at evaluator 0, so it needs a weight.
    ring_write(RING_NODE_ALL_TILES, 15, 1);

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
    void'($value$plusargs("cases=%s", vector_folder));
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

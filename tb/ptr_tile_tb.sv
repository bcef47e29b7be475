// Self-checking testbench of one tile, driven and observed at its ports.
module ptr_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ptr_pkg::*;
  import ptr_tb_pkg::*;

  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE = 3.37;        // keeps ring edges off the core clock grid
  localparam int DRAIN_CYCLES = 32;
  localparam int DRAIN_SPACING = 32;        // least number of cycles between drain_start pulses
  localparam int BANKS = 2;
  localparam int RESET_GRACE = 2;           // samples after a reset falls that may still show old outputs
  localparam int BUS_DEPTH = 8;
  localparam int ERROR_LIMIT = 40;
  localparam int IDLE_CYCLES = 100;
  localparam int WAIT_LIMIT = 20000;
  localparam real WATCHDOG_NS = 100_000.0;

  typedef enum int {DRAIN_EAGER, DRAIN_RANDOM, DRAIN_HOLD} drain_mode_t;

  // PORTS
  logic                      clk = 1'b0;
  logic                      ring_clk = 1'b0;
  logic                      rst_n = 1'b0;
  logic                      ring_rst_n = 1'b0;
  logic [1:0]                tile_row = '0;
  logic [1:0]                tile_col = '0;
  logic                      bcast_valid = 1'b0;
  logic                      bcast_end = 1'b0;
  logic [BCAST_WIDTH-1:0]    bcast_data = '0;
  logic                      bcast_credit;
  logic                      snap_done;
  logic                      drain_start = 1'b0;
  logic                      drain_valid;
  logic [DRAIN_WIDTH-1:0]    drain_data;
  logic                      ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0]     ring_in_data = '0;
  logic                      ring_out_valid;
  logic [RING_WIDTH-1:0]     ring_out_data;
  logic                      scan_en = 1'b0;
  logic [TILE_CHAINS-1:0]    scan_in = '0;
  logic [TILE_CHAINS-1:0]    scan_out;
  logic [BUS_TILE_WIDTH-1:0] isp_bus_in = '0;
  logic [BUS_TILE_WIDTH-1:0] isp_bus_out;

  ptr_tile dut (.*);

  // RUN CONTROL
  int unsigned seed = 1;
  int          tile_index = 0;
  real         clk_period = 1.0;
  int          errors = 0;
  longint      cycle = 0;
  longint      ring_cycle = 0;
  bit          checks_on = 1'b0;
  bit          ring_checks_on = 1'b0;
  bit          trace = 1'b0;
  prng         rng;
  prng         bus_rng;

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

  // EXPECTED BINS
  class drain_bin;
    int number;
    int bin_x;
    int bin_y;
    int splats;
    logic [DRAIN_WIDTH-1:0] halves [DRAIN_CYCLES];
  endclass

  typedef struct {
    bit marker;
    logic [BCAST_WIDTH-1:0] data;
  } bcast_word_t;

  // CORE SIDE STATE
  bcast_word_t word_queue [$];
  drain_bin    bins_waiting [$];              // queued bins in marker order, until their drain ends
  config_model tile_settings = new();         // follows the ring, in the order words reach the tile
  int          credits = QUEUE_DEPTH;
  int          send_gap_percent = 0;
  int          bins_queued = 0;
  int          depth_base = 1000;
  int          depth_spread = 300;
  int          color_low = 0;
  int          color_high = 255;
  longint      words_sent = 0;
  longint      credits_returned = 0;
  longint      markers_sent = 0;
  longint      snaps = 0;
  longint      drain_pulses = 0;
  longint      drains_done = 0;
  longint      pulse_cycles [$];              // pulses whose drain has not ended
  longint      last_pulse = -1000;
  longint      drain_not_before = 0;
  drain_mode_t drain_mode = DRAIN_EAGER;
  int          drain_allow = 0;               // pulses left in DRAIN_HOLD
  bit          core_reset_request = 1'b1;
  bit          core_junk = 1'b0;
  bit          core_flush_due = 1'b0;
  int          core_grace = 0;
  int          core_resets = 0;
  longint      bins_drained = 0;
  longint      contiguous_drains = 0;
  longint      full_bank_cycles = 0;         // both banks full with a marker sent and not yet snapped

  logic [BUS_TILE_WIDTH-1:0] bus_history [BUS_DEPTH];
  logic [BUS_TILE_WIDTH-1:0] bus_seen_high = '0;
  logic [BUS_TILE_WIDTH-1:0] bus_seen_low = '0;
  longint                    bus_checked = 0;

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

  function automatic logic [BCAST_WIDTH-1:0] random_word();
    logic [191:0] word;
    for (int i = 0; i < 6; i++) word[32 * i +: 32] = rng.next();
    return word[BCAST_WIDTH-1:0];
  endfunction

  function automatic logic [BUS_TILE_WIDTH-1:0] random_bus();
    logic [159:0] word;
    for (int i = 0; i < 5; i++) word[32 * i +: 32] = bus_rng.next();
    return word[BUS_TILE_WIDTH-1:0];
  endfunction

  function automatic void drive_core();
    bit core_running;
    bcast_word_t word;

    // Core reset
    if (core_reset_request && rst_n === 1'b1) begin
      core_flush_due = 1'b1;
      if (trace) $display("TRACE %0.3f ns: rst_n low", $realtime);
    end
    core_running = (rst_n === 1'b1) && !core_reset_request;
    rst_n = !core_reset_request;

    // Broadcast source
    bcast_valid = 1'b0;
    bcast_end = rng.chance(50);
    bcast_data = random_word();
    if (core_running && word_queue.size() > 0 && credits > 0
        && !(send_gap_percent > 0 && rng.chance(send_gap_percent))) begin
      word = word_queue.pop_front();
      bcast_valid = 1'b1;
      bcast_end = word.marker;
      bcast_data = word.data;
      credits--;
      words_sent++;
      if (word.marker) markers_sent++;
    end else if (core_junk) begin
      bcast_valid = rng.chance(60);
    end

    // Drain requests
    drain_start = 1'b0;
    if (core_running && snaps > drain_pulses && cycle - last_pulse >= DRAIN_SPACING && cycle >= drain_not_before
        && (drain_mode != DRAIN_HOLD || drain_allow > 0)) begin
      drain_start = 1'b1;
      drain_pulses++;
      if (drain_mode == DRAIN_HOLD) drain_allow--;
      if (cycle - last_pulse == DRAIN_SPACING) contiguous_drains++;
      if (trace) $display("TRACE %0.3f ns: drain_start %0d, %0d cycles after the previous", $realtime, drain_pulses,
                          cycle - last_pulse);
      last_pulse = cycle;
      pulse_cycles.push_back(cycle);
      if (drain_mode == DRAIN_RANDOM)
        drain_not_before = cycle + DRAIN_SPACING + (rng.chance(40) ? 0 : rng.range(1, 40));
    end else if (core_junk) begin
      drain_start = rng.chance(30);
    end

    // Pass-through bus
    isp_bus_in = random_bus();
    bus_history[cycle % BUS_DEPTH] = isp_bus_in;
  endfunction

  function automatic void sample_core();
    bus_sample();
    if (core_grace > 0) begin
      core_grace--;
    end else if (checks_on) begin
      if ($isunknown({bcast_credit, snap_done, drain_valid}))
        fail($sformatf("unknown control output: bcast_credit %b snap_done %b drain_valid %b", bcast_credit,
                       snap_done, drain_valid));
      credit_monitor();
      snap_monitor();
      drain_monitor();
      if (markers_sent > snaps && snaps - banks_freed() == BANKS) full_bank_cycles++;
    end
    if (core_flush_due) core_reset_flush();
  endfunction

  function automatic void core_reset_flush();
    word_queue.delete();
    bins_waiting.delete();
    pulse_cycles.delete();
    credits = QUEUE_DEPTH;
    words_sent = 0;
    credits_returned = 0;
    markers_sent = 0;
    snaps = 0;
    drain_pulses = 0;
    drains_done = 0;
    drain_allow = 0;
    core_flush_due = 1'b0;
    core_grace = RESET_GRACE;
  endfunction

  // SCOREBOARD
  function automatic void credit_monitor();
    if (bcast_credit !== 1'b1) return;
    credits++;
    credits_returned++;
    if (credits > QUEUE_DEPTH) begin
      fail($sformatf("bcast_credit pulse %0d with only %0d words sent", credits_returned, words_sent));
      credits = QUEUE_DEPTH;
    end
  endfunction

  // A bank is taken to be free no earlier than 32 cycles after its drain pulse, since it is read 32 times.
  function automatic longint banks_freed();
    longint freed;
    freed = drains_done;
    foreach (pulse_cycles[i]) if (pulse_cycles[i] + DRAIN_CYCLES <= cycle) freed++;
    return freed;
  endfunction

  function automatic void snap_monitor();
    if (snap_done !== 1'b1) return;
    snaps++;
    if (trace) $display("TRACE %0.3f ns: snap_done %0d", $realtime, snaps);
    if (snaps > markers_sent) begin
      fail($sformatf("snap_done %0d with only %0d markers sent", snaps, markers_sent));
      snaps = markers_sent;
      return;
    end
    if (snaps - banks_freed() > BANKS)
      fail($sformatf("snap_done %0d while both banks hold bins not yet drained (%0d drains started, %0d ended)",
                     snaps, drain_pulses, drains_done));
  endfunction

  function automatic void drain_monitor();
    bit active;
    int index;
    drain_bin bin;
    active = 1'b0;
    index = 0;
    if (pulse_cycles.size() > 0 && cycle >= pulse_cycles[0] + DRAIN_LATENCY) begin
      active = 1'b1;
      index = int'(cycle - pulse_cycles[0] - DRAIN_LATENCY);
    end
    if (drain_valid !== active) begin
      if (active) fail($sformatf("drain_valid low in drain cycle %0d of drain %0d", index, drains_done + 1));
      else fail("drain_valid high with no drain due");
    end
    if (!active) return;

    if (bins_waiting.size() == 0) begin
      fail("drain with no bin expected");
    end else begin
      bin = bins_waiting[0];
      if (drain_data !== bin.halves[index])
        fail($sformatf("bin %0d (%0d,%0d, %0d splats) drain cycle %0d: expected %04h, got %04h", bin.number,
                       bin.bin_x, bin.bin_y, bin.splats, index, bin.halves[index], drain_data));
    end
    if (index == DRAIN_CYCLES - 1) begin
      void'(pulse_cycles.pop_front());
      if (bins_waiting.size() > 0) void'(bins_waiting.pop_front());
      drains_done++;
      bins_drained++;
    end
  endfunction

  // PASS-THROUGH BUS
  function automatic void bus_sample();
    logic [BUS_TILE_WIDTH-1:0] delayed;
    if (cycle < 3) return;
    delayed = bus_history[(cycle - 1) % BUS_DEPTH];
    bus_checked++;
    if (isp_bus_out !== delayed) begin
      for (int bit_index = 0; bit_index < BUS_TILE_WIDTH; bit_index++) begin
        if (isp_bus_out[bit_index] !== delayed[bit_index]) begin
          fail($sformatf("isp_bus_out[%0d] is %b, the input of the cycle before was %b", bit_index,
                         isp_bus_out[bit_index], delayed[bit_index]));
          break;
        end
      end
    end
    bus_seen_high = bus_seen_high | (isp_bus_out & delayed);
    bus_seen_low = bus_seen_low | (~isp_bus_out & ~delayed);
  endfunction

  // BROADCAST WORDS
  // Setup at the bin origin
  function automatic bit broadcast_word(logic [SPLAT_WIDTH-1:0] splat, int bin_x, int bin_y,
                                        output logic [BCAST_WIDTH-1:0] word);
    longint cx;
    longint cy;
    longint depth;
    longint dzdx;
    longint dzdy;
    longint a;
    longint b;
    longint c;
    longint dx0;
    longint dy0;
    longint q0;
    longint ux0;
    longint uy0;
    longint z0;

    cx = longint'($signed(splat[SPLAT_CX_LSB +: 16]));
    cy = longint'($signed(splat[SPLAT_CY_LSB +: 16]));
    depth = longint'(splat[SPLAT_DEPTH_LSB +: 16]);
    dzdx = longint'($signed(splat[SPLAT_DZDX_LSB +: 10]));
    dzdy = longint'($signed(splat[SPLAT_DZDY_LSB +: 10]));
    a = longint'(splat[SPLAT_CONIC_A_LSB +: 12]);
    b = longint'($signed(splat[SPLAT_CONIC_B_LSB +: 12]));
    c = longint'(splat[SPLAT_CONIC_C_LSB +: 12]);
    word = '0;

    dx0 = 256 * longint'(bin_x) + 8 - cx;
    dy0 = 256 * longint'(bin_y) + 8 - cy;
    if (dx0 < -1024 || dx0 > 1023 || dy0 < -1024 || dy0 > 1023) return 1'b0;
    q0 = (a * dx0 * dx0 + 2 * b * dx0 * dy0 + c * dy0 * dy0 + 128) >>> 8;
    ux0 = (2 * (a * dx0 + b * dy0) + 8) >>> 4;
    uy0 = (2 * (b * dx0 + c * dy0) + 8) >>> 4;
    z0 = depth + ((dzdx * dx0 + dzdy * dy0 + 8) >>> 4);

    word[BCAST_Q_LSB +: Q_WIDTH] = Q_WIDTH'(q0);
    word[BCAST_UX_LSB +: U_WIDTH] = U_WIDTH'(ux0);
    word[BCAST_UY_LSB +: U_WIDTH] = U_WIDTH'(uy0);
    word[BCAST_A_LSB +: 12] = splat[SPLAT_CONIC_A_LSB +: 12];
    word[BCAST_B_LSB +: 12] = splat[SPLAT_CONIC_B_LSB +: 12];
    word[BCAST_C_LSB +: 12] = splat[SPLAT_CONIC_C_LSB +: 12];
    word[BCAST_Z_LSB +: Z_WIDTH] = Z_WIDTH'(z0);
    word[BCAST_DZDX_LSB +: 10] = splat[SPLAT_DZDX_LSB +: 10];
    word[BCAST_DZDY_LSB +: 10] = splat[SPLAT_DZDY_LSB +: 10];
    word[BCAST_RED_LSB +: 8] = splat[SPLAT_RED_LSB +: 8];
    word[BCAST_GREEN_LSB +: 8] = splat[SPLAT_GREEN_LSB +: 8];
    word[BCAST_BLUE_LSB +: 8] = splat[SPLAT_BLUE_LSB +: 8];
    return 1'b1;
  endfunction

  // SPLATS
  function automatic int pick_kind();
    int roll;
    roll = rng.range(0, 99);
    if (roll < 25) return KIND_TINY;
    if (roll < 55) return KIND_SMALL;
    if (roll < 75) return KIND_LARGE;
    if (roll < 85) return KIND_CULLED;
    return KIND_WILD;
  endfunction

  function automatic logic [SPLAT_WIDTH-1:0] make_splat(int bin_x, int bin_y, int kind);
    logic [SPLAT_WIDTH-1:0] word;
    int dx0;
    int dy0;
    int a;
    int b;
    int c;
    int limit;
    int swap;
    int depth;
    int dzdx;
    int dzdy;
    int red;
    int green;
    int blue;

    // Offset from the center and conic
    if (kind == KIND_TINY) begin
      dx0 = rng.range(-16, 271);
      dy0 = rng.range(-16, 271);
      a = rng.range(1500, 4095);
      c = rng.range(1500, 4095);
    end else if (kind == KIND_SMALL) begin
      dx0 = rng.range(-300, 500);
      dy0 = rng.range(-300, 500);
      a = rng.range(200, 1100);
      c = rng.range(200, 1100);
    end else if (kind == KIND_LARGE) begin
      dx0 = rng.range(-500, 760);
      dy0 = rng.range(-500, 760);
      a = rng.range(6, 90);
      c = rng.range(6, 90);
    end else if (kind == KIND_FULL) begin
      dx0 = rng.range(-136, -104);
      dy0 = rng.range(-136, -104);
      a = rng.range(4, 16);
      c = rng.range(4, 16);
    end else if (kind == KIND_FLAT) begin
      dx0 = rng.range(-128, -112);
      dy0 = rng.range(-128, -112);
      a = 1;
      c = 1;
    end else if (kind == KIND_CULLED) begin
      dx0 = rng.chance(50) ? rng.range(1024, 2500) : rng.range(-2500, -1025);
      dy0 = rng.range(-2500, 2500);
      a = rng.range(6, 4095);
      c = rng.range(6, 4095);
      if (rng.chance(50)) begin
        swap = dx0;
        dx0 = dy0;
        dy0 = swap;
      end
    end else begin
      dx0 = rng.range(-1100, 1100);
      dy0 = rng.range(-1100, 1100);
      a = rng.range(0, 4095);
      c = rng.range(0, 4095);
    end

    // Cross term, depth and slopes
    if (kind == KIND_WILD) begin
      b = rng.range(-2048, 2047);
      depth = rng.range(0, 65535);
      dzdx = rng.range(-512, 511);
      dzdy = rng.range(-512, 511);
    end else begin
      // A small cross term keeps q below 4096 at the far corners of the bin
      if (kind == KIND_FULL || kind == KIND_FLAT) limit = (a < c ? a : c) / 2;
      else limit = int'($sqrt(real'(a) * real'(c)) * 0.85);
      b = clamp(rng.range(-limit, limit), -2048, 2047);
      depth = clamp(depth_base + rng.range(0, depth_spread) - depth_spread / 3, 0, 65535);
      if (kind == KIND_FLAT) begin
        dzdx = rng.range(-1, 1);
        dzdy = rng.range(-1, 1);
      end else begin
        dzdx = rng.range(-40, 40);
        dzdy = rng.range(-40, 40);
      end
    end
    red = rng.range(color_low, color_high);
    green = rng.range(color_low, color_high);
    blue = rng.range(color_low, color_high);

    word[SPLAT_CX_LSB +: 16] = 16'(256 * bin_x + 8 - dx0);
    word[SPLAT_CY_LSB +: 16] = 16'(256 * bin_y + 8 - dy0);
    word[SPLAT_DEPTH_LSB +: 16] = 16'(depth);
    word[SPLAT_DZDX_LSB +: 10] = 10'(dzdx);
    word[SPLAT_DZDY_LSB +: 10] = 10'(dzdy);
    word[SPLAT_CONIC_A_LSB +: 12] = 12'(a);
    word[SPLAT_CONIC_B_LSB +: 12] = 12'(b);
    word[SPLAT_CONIC_C_LSB +: 12] = 12'(c);
    word[SPLAT_RED_LSB +: 8] = 8'(red);
    word[SPLAT_GREEN_LSB +: 8] = 8'(green);
    word[SPLAT_BLUE_LSB +: 8] = 8'(blue);
    return word;
  endfunction

  // Whole columns (or rows) of the bin from start on. The conic of 16 puts the edge 16 pixels from the center,
  // half a pixel away from the nearest pixel center.
  function automatic logic [SPLAT_WIDTH-1:0] band_splat(int bin_x, int bin_y, bit vertical, int start);
    logic [SPLAT_WIDTH-1:0] word;
    int along;
    int across;
    int red;
    int green;
    int blue;
    int depth;
    along = 256 * (vertical ? bin_x : bin_y) + 256 + 16 * start;
    across = 256 * (vertical ? bin_y : bin_x) + 128;
    depth = clamp(depth_base + rng.range(0, depth_spread), 0, 65535);
    red = rng.range(color_low, color_high);
    green = rng.range(color_low, color_high);
    blue = rng.range(color_low, color_high);
    word = '0;
    word[SPLAT_CX_LSB +: 16] = 16'(vertical ? along : across);
    word[SPLAT_CY_LSB +: 16] = 16'(vertical ? across : along);
    word[SPLAT_DEPTH_LSB +: 16] = 16'(depth);
    word[SPLAT_CONIC_A_LSB +: 12] = vertical ? 12'd16 : 12'd0;
    word[SPLAT_CONIC_C_LSB +: 12] = vertical ? 12'd0 : 12'd16;
    word[SPLAT_RED_LSB +: 8] = 8'(red);
    word[SPLAT_GREEN_LSB +: 8] = 8'(green);
    word[SPLAT_BLUE_LSB +: 8] = 8'(blue);
    return word;
  endfunction

  // BINS
  // Words and expected drain of a bin
  function automatic void queue_bin(int bin_x, int bin_y, logic [SPLAT_WIDTH-1:0] splats [$]);
    bin_reference reference;
    drain_bin bin;
    bcast_word_t word;
    logic [SPLAT_WIDTH-1:0] header;
    logic [31:0] pixel;
    int half;
    int lane;

    header = {random_word(), 16'h0000};
    header[7:0] = 8'(bin_x);
    header[15:8] = 8'(bin_y);
    reference = new(header, tile_settings);
    bin = new();
    bin.number = bins_queued++;
    bin.bin_x = bin_x;
    bin.bin_y = bin_y;
    foreach (splats[i]) begin
      reference.add(splats[i]);
      word.marker = 1'b0;
      if (broadcast_word(splats[i], bin_x, bin_y, word.data)) begin
        word_queue.push_back(word);
        bin.splats++;
      end
    end
    word.marker = 1'b1;
    word.data = random_word();
    word_queue.push_back(word);

    reference.finish();
    half = tile_index / 8;
    lane = tile_index % 8;
    for (int p = 0; p < PIXELS; p++) begin
      pixel = reference.beats[2 * p + half][32 * lane +: 32];
      bin.halves[2 * p] = pixel[15:0];
      bin.halves[2 * p + 1] = pixel[31:16];
    end
    bins_waiting.push_back(bin);
  endfunction

  // Whole-bin splats in one depth window, then bands that change which evaluator each pixel reaches
  function automatic void queue_deep_bin(int count, int kind, int low, int high, int bands = 0);
    logic [SPLAT_WIDTH-1:0] splats [$];
    int bin_x;
    int bin_y;
    bit vertical;
    int start;
    bin_x = rng.range(0, 100);
    bin_y = rng.range(0, 100);
    depth_spread = 40;
    color_low = low;
    color_high = high;
    for (int i = 0; i < count; i++) splats.push_back(make_splat(bin_x, bin_y, kind));
    for (int i = 0; i < bands; i++) begin
      vertical = rng.chance(50);
      start = rng.range(1, 15);
      splats.push_back(band_splat(bin_x, bin_y, vertical, start));
    end
    depth_spread = 300;
    color_low = 0;
    color_high = 255;
    queue_bin(bin_x, bin_y, splats);
  endfunction

  // Most bins open with a splat over the whole bin, so that consecutive drains differ in every pixel.
  function automatic void queue_random_bin(int most);
    logic [SPLAT_WIDTH-1:0] splats [$];
    int bin_x;
    int bin_y;
    int count;
    int kind;
    int roll;
    roll = rng.range(0, 99);
    if (rng.chance(30)) depth_base = rng.chance(20) ? rng.range(64000, 65535) : rng.range(0, 60000);
    if (roll < 5) begin
      queue_deep_bin(rng.range(10, 24), KIND_FLAT, 180, 255);
      return;
    end
    if (roll < 10) begin
      queue_deep_bin(rng.range(8, 24), KIND_FULL, 0, 40);
      return;
    end
    bin_x = rng.chance(90) ? rng.range(0, 100) : rng.range(0, 255);
    bin_y = rng.chance(90) ? rng.range(0, 100) : rng.range(0, 255);
    if (roll < 20) count = 0;
    else count = rng.range(1, most);
    for (int i = 0; i < count; i++) begin
      if (roll < 25) kind = KIND_CULLED;
      else if (i == 0 && rng.chance(80)) kind = KIND_FULL;
      else kind = pick_kind();
      splats.push_back(make_splat(bin_x, bin_y, kind));
      depth_base = clamp(depth_base + rng.range(0, 40), 0, 65535);
    end
    queue_bin(bin_x, bin_y, splats);
  endfunction

  function automatic void queue_bins(int count, int most);
    for (int i = 0; i < count; i++) queue_random_bin(most);
  endfunction

  function automatic void queue_empty_bin();
    logic [SPLAT_WIDTH-1:0] splats [$];
    int bin_x;
    int bin_y;
    bin_x = rng.range(0, 255);
    bin_y = rng.range(0, 255);
    queue_bin(bin_x, bin_y, splats);
  endfunction

  // RING AGENT
  class ring_entry;
    logic [RING_WIDTH-1:0] word;
    logic [RING_WIDTH-1:0] expected;
    bit optional;                               // sent before a ring reset, which may clear it
  endclass

  ring_entry ring_queue [$];
  ring_entry ring_pending [$];
  bit        ring_reset_request = 1'b1;
  bit        ring_junk = 1'b0;
  bit        ring_flush_due = 1'b0;
  int        ring_grace = 0;
  int        ring_resets = 0;
  longint    ring_returned = 0;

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
    bit ring_running;
    ring_entry entry;
    if (ring_reset_request && ring_rst_n === 1'b1) ring_flush_due = 1'b1;
    ring_running = (ring_rst_n === 1'b1) && !ring_reset_request;
    ring_rst_n = !ring_reset_request;

    ring_in_valid = 1'b0;
    ring_in_data = rng.next();
    if (ring_running && ring_queue.size() > 0) begin
      entry = ring_queue.pop_front();
      entry.expected = ring_expect(entry.word);
      ring_pending.push_back(entry);
      ring_in_valid = 1'b1;
      ring_in_data = entry.word;
    end else if (ring_junk) begin
      ring_in_valid = rng.chance(60);
    end
  endfunction

  function automatic void sample_ring();
    if (ring_grace > 0) begin
      // Words in flight when the reset fell may still leave, or be cleared
      if (ring_out_valid === 1'b1) begin
        while (ring_pending.size() > 0 && ring_pending[0].optional && ring_pending[0].expected !== ring_out_data)
          void'(ring_pending.pop_front());
        if (ring_pending.size() > 0 && ring_pending[0].expected === ring_out_data) void'(ring_pending.pop_front());
      end
      ring_grace--;
      if (ring_grace == 0) while (ring_pending.size() > 0 && ring_pending[0].optional) void'(ring_pending.pop_front());
    end else if (ring_checks_on) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) ring_return();
    end
    if (ring_flush_due) begin
      foreach (ring_pending[i]) ring_pending[i].optional = 1'b1;
      tile_settings.reset();
      ring_flush_due = 1'b0;
      ring_grace = RESET_GRACE;
    end
  endfunction

  function automatic void ring_return();
    ring_entry entry;
    if (ring_pending.size() == 0) begin
      fail($sformatf("ring word %08h left the tile with none in flight", ring_out_data));
      return;
    end
    entry = ring_pending.pop_front();
    ring_returned++;
    if (ring_out_data !== entry.expected)
      fail($sformatf("ring word %08h returned as %08h, expected %08h", entry.word, ring_out_data, entry.expected));
  endfunction

  // Expected word after this node
  function automatic logic [RING_WIDTH-1:0] ring_expect(logic [RING_WIDTH-1:0] word);
    logic [RING_WIDTH-1:0] result;
    int node;
    int address;
    node = int'(word[RING_NODE_LSB +: 5]);
    address = int'(word[RING_REG_LSB +: 8]);
    result = word;
    if (word[RING_REFUSED_BIT]) return result;
    if (node != tile_index + 1 && node != RING_NODE_ALL_TILES) return result;
    if (node == RING_NODE_ALL_TILES && !word[RING_WRITE_BIT] && tile_index != 0) return result;
    result[RING_DONE_BIT] = 1'b1;
    if (word[RING_WRITE_BIT]) tile_settings.write_register(tile_index, address, word[15:0]);
    else result[15:0] = tile_settings.read_register(tile_index, address);
    return result;
  endfunction

  // A word as it reaches this tile: nodes ahead of it in the ring have set done already.
  function automatic void ring_send(bit write, int node, int address, int data, bit refused = 1'b0);
    ring_entry entry;
    entry = new();
    entry.word = ring_word(write, node, address, data);
    entry.word[RING_REFUSED_BIT] = refused;
    if (!refused && (node == RING_NODE_TOP || (node >= 1 && node <= tile_index)
                     || (node == RING_NODE_ALL_TILES && tile_index != 0)))
      entry.word[RING_DONE_BIT] = 1'b1;
    if (node == RING_NODE_ALL_TILES && !write && tile_index != 0) entry.word[15:0] = 16'(rng.next());
    ring_queue.push_back(entry);
  endfunction

  // Draws stay in separate statements because argument order is not defined
  function automatic void ring_random_reads(int count);
    int node;
    int address;
    int data;
    for (int i = 0; i < count; i++) begin
      case (rng.range(0, 4))
        0, 1: node = tile_index + 1;
        2: node = RING_NODE_ALL_TILES;
        3: node = rng.range(1, TILES);
        default: node = rng.chance(50) ? RING_NODE_TOP : rng.range(TILES + 1, 30);
      endcase
      address = rng.chance(80) ? rng.range(0, REG_TILE_INDEX) : rng.range(0, 255);
      data = rng.range(0, 65535);
      ring_send(1'b0, node, address, data);
    end
  endfunction

  task automatic wait_ring(string what);
    int waited = 0;
    while ((ring_queue.size() > 0 || ring_pending.size() > 0) && waited < WAIT_LIMIT / 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_queue.size() > 0 || ring_pending.size() > 0) begin
      fail($sformatf("%s: %0d ring words never returned", what, ring_queue.size() + ring_pending.size()));
      finish_run();
    end
  endtask

  // CORE HELPERS
  function automatic bit core_busy();
    return word_queue.size() > 0 || credits != QUEUE_DEPTH || snaps != markers_sent || drains_done != markers_sent
           || bins_waiting.size() > 0;
  endfunction

  task automatic wait_idle(string what);
    int waited = 0;
    if (drain_mode == DRAIN_HOLD) drain_mode = DRAIN_EAGER;
    while (core_busy() && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (core_busy()) begin
      fail($sformatf("%s: traffic did not drain in %0d cycles (%0d words to send, %0d credits, %0d markers sent,%s",
                     what, WAIT_LIMIT, word_queue.size(), credits, markers_sent,
                     $sformatf(" %0d snaps, %0d drains)", snaps, drains_done)));
      finish_run();
    end
  endtask

  // Both banks full, or every queued bin in a bank
  task automatic wait_banks_full(int extra);
    int waited = 0;
    int wanted;
    forever begin
      wanted = bins_waiting.size() - pulse_cycles.size();
      if (wanted > BANKS) wanted = BANKS;
      if ((drain_allow == 0 && snaps - drain_pulses >= wanted) || waited >= WAIT_LIMIT) break;
      @(posedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) begin
      fail($sformatf("the banks did not fill in %0d cycles (%0d snaps, %0d drains)", WAIT_LIMIT, snaps, drain_pulses));
      finish_run();
    end
    repeat (extra) @(posedge clk);
  endtask

  task automatic core_reset(int length);
    @(posedge clk);
    core_reset_request = 1'b1;
    core_resets++;
    repeat (2) @(posedge clk);
    core_junk = 1'b1;
    repeat (length - 3) @(posedge clk);
    core_junk = 1'b0;
  endtask

  task automatic core_release();
    @(posedge clk);
    core_reset_request = 1'b0;
    if (trace) $display("TRACE %0.3f ns: rst_n high", $realtime);
  endtask

  task automatic ring_reset(int length);
    @(posedge ring_clk);
    ring_reset_request = 1'b1;
    ring_resets++;
    repeat (2) @(posedge ring_clk);
    ring_junk = 1'b1;
    repeat (length - 3) @(posedge ring_clk);
    ring_junk = 1'b0;
    @(posedge ring_clk);
    ring_reset_request = 1'b0;
  endtask

  // Written only while the core is idle
  task automatic write_settings();
    int node;
    int weight;
    for (int k = 0; k < CURVE_ENTRIES; k++) begin
      node = rng.chance(50) ? tile_index + 1 : RING_NODE_ALL_TILES;
      weight = rng.chance(10) ? 0 : rng.range(0, 255);
      ring_send(1'b1, node, k, weight);
    end
    case (rng.range(0, 5))
      0: ring_send(1'b1, tile_index + 1, REG_WINDOW, 0);
      1: ring_send(1'b1, RING_NODE_ALL_TILES, REG_WINDOW, 65535);
      default: ring_send(1'b1, tile_index + 1, REG_WINDOW, rng.range(20, 600));
    endcase
    wait_ring("settings");
    repeat (4) @(posedge clk);
  endtask

  // SEQUENCES
  task automatic start_up();
    repeat (6) @(posedge clk);
    checks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_reset_request = 1'b0;
    @(posedge ring_clk);
    ring_checks_on = 1'b1;
  endtask

  // A marker in the first cycle after the core reset ends, then words back to back
  task automatic first_words();
    queue_empty_bin();
    queue_bins(4, 6);
    queue_empty_bin();
    queue_empty_bin();
    core_release();
    wait_idle("first words");
  endtask

  task automatic ring_registers();
    int address;
    int data;
    ring_send(1'b0, tile_index + 1, REG_TILE_INDEX, 0);
    ring_send(1'b0, tile_index + 1, REG_WINDOW, 0);
    for (int k = 0; k < CURVE_ENTRIES; k++) ring_send(1'b0, tile_index + 1, k, rng.range(0, 65535));
    ring_send(1'b0, tile_index + 1, 8'h12, 0);
    ring_send(1'b0, tile_index + 1, 8'hFF, 0);
    ring_send(1'b0, RING_NODE_ALL_TILES, REG_TILE_INDEX, 0);

    // Writes that must change nothing here
    ring_send(1'b1, tile_index + 1, REG_TILE_INDEX, 16'hBEEF);
    ring_send(1'b1, tile_index + 1, 8'h20, 16'h1234);
    ring_send(1'b1, tile_index + 1, 3, 16'h00A5, 1'b1);
    ring_send(1'b1, tile_index + 1, REG_WINDOW, 16'h0007, 1'b1);
    ring_send(1'b1, RING_NODE_ALL_TILES, 5, 16'h005A, 1'b1);
    for (int node = 1; node <= TILES; node++) begin
      address = rng.range(0, CURVE_ENTRIES - 1);
      data = rng.range(0, 255);
      if (node != tile_index + 1) ring_send(1'b1, node, address, data);
    end
    ring_send(1'b1, (tile_index + 1) % TILES + 1, REG_WINDOW, 16'h0003);
    ring_send(1'b1, RING_NODE_TOP, REG_EVALUATORS, 16'h0001);
    ring_send(1'b1, 20, REG_WINDOW, 16'h0001);
    ring_send(1'b0, 30, REG_TILE_INDEX, 16'h5555);
    ring_send(1'b0, tile_index + 1, REG_TILE_INDEX, 0);
    ring_send(1'b0, tile_index + 1, REG_WINDOW, 0);
    for (int k = 0; k < CURVE_ENTRIES; k++) ring_send(1'b0, tile_index + 1, k, 0);
    wait_ring("register reads");

    write_settings();
    for (int k = 0; k < CURVE_ENTRIES; k++) ring_send(1'b0, tile_index + 1, k, 0);
    ring_send(1'b0, tile_index + 1, REG_WINDOW, 0);
    ring_send(1'b0, RING_NODE_ALL_TILES, REG_WINDOW, 0);
    wait_ring("read back");
  endtask

  task automatic eager_traffic();
    drain_mode = DRAIN_EAGER;
    queue_bins(20, 12);
    ring_random_reads(30);
    wait_idle("eager traffic");
    for (int i = 0; i < 8; i++) queue_empty_bin();
    queue_bins(8, 2);
    wait_idle("short bins");
  endtask

  // Both banks full with a marker waiting, then one drain or two contiguous drains, in turn
  task automatic full_banks();
    drain_mode = DRAIN_HOLD;
    queue_bins(3, 3);
    for (int step = 0; step < 14; step++) begin
      if (bins_waiting.size() - pulse_cycles.size() < 4) queue_bins(2, step % 2 == 0 ? 2 : 8);
      wait_banks_full(rng.range(0, 1) == 0 ? 0 : rng.range(1, 60));
      drain_allow = drain_allow + ((step % 3 == 1) ? 1 : 2);
    end
    wait_idle("full banks");
  endtask

  task automatic random_traffic();
    drain_mode = DRAIN_RANDOM;
    send_gap_percent = 20;
    queue_bins(24, 16);
    ring_random_reads(40);
    wait_idle("random traffic");
    send_gap_percent = 0;
    drain_mode = DRAIN_EAGER;
  endtask

  task automatic core_reset_cases();
    // Mid-bin
    drain_mode = DRAIN_EAGER;
    queue_bins(4, 30);
    repeat (rng.range(5, 80)) @(posedge clk);
    ring_random_reads(6);
    core_reset(rng.range(4, 12));
    queue_empty_bin();
    queue_bins(3, 8);
    core_release();
    wait_idle("after a reset in mid-bin");

    // Both banks full and the queue stopped behind a marker
    drain_mode = DRAIN_HOLD;
    queue_bins(8, 3);
    wait_banks_full(rng.range(10, 40));
    core_reset(rng.range(4, 12));
    queue_random_bin(8);
    queue_bins(4, 8);
    drain_mode = DRAIN_EAGER;
    core_release();
    wait_idle("after a reset with both banks full");

    // Mid-drain
    drain_mode = DRAIN_HOLD;
    queue_bins(4, 4);
    wait_banks_full(0);
    drain_allow = 1;
    while (pulse_cycles.size() == 0) @(posedge clk);
    repeat (DRAIN_LATENCY + rng.range(0, 30)) @(posedge clk);
    ring_random_reads(4);
    core_reset(4);
    drain_mode = DRAIN_EAGER;
    queue_empty_bin();
    queue_bins(6, 10);
    core_release();
    wait_idle("after a reset in mid-drain");
    wait_ring("ring words across core resets");
  endtask

  task automatic ring_reset_cases();
    // Idle core, own settings in place, words in flight
    ring_random_reads(8);
    repeat (rng.range(1, 4)) @(posedge ring_clk);
    ring_reset(rng.range(4, 8));
    ring_send(1'b0, tile_index + 1, 0, 0);
    for (int k = 1; k < CURVE_ENTRIES; k++) ring_send(1'b0, tile_index + 1, k, 0);
    ring_send(1'b0, tile_index + 1, REG_WINDOW, 0);
    ring_send(1'b0, tile_index + 1, REG_TILE_INDEX, 0);
    wait_ring("after a ring reset");

    // Core traffic across a ring reset, with the reset settings already in place so that no pixel changes.
    // Bright bins take the color sums past bit 15 and keep most of them below saturation.
    drain_mode = DRAIN_RANDOM;
    for (int i = 0; i < 8; i++) queue_deep_bin(rng.range(9, 11), KIND_FLAT, 180, 255, rng.range(3, 6));
    queue_bins(10, 10);
    ring_random_reads(10);
    repeat (rng.range(20, 200)) @(posedge clk);
    ring_reset(4);
    ring_random_reads(4);
    wait_idle("core traffic across a ring reset");
    wait_ring("ring words after a ring reset");
    drain_mode = DRAIN_EAGER;
  endtask

  task automatic closing();
    write_settings();
    drain_mode = DRAIN_RANDOM;
    queue_bins(12, 10);
    wait_idle("closing bins");
    drain_mode = DRAIN_EAGER;
    repeat (IDLE_CYCLES) @(posedge clk);
    if (credits_returned != words_sent)
      fail($sformatf("%0d credits returned for %0d words", credits_returned, words_sent));
    for (int bit_index = 0; bit_index < BUS_TILE_WIDTH; bit_index++) begin
      if (!(bus_seen_high[bit_index] && bus_seen_low[bit_index]))
        fail($sformatf("isp_bus_out[%0d] never seen at both levels", bit_index));
    end
  endtask

  task automatic finish_run();
    $display("tile %0d: %0d bins drained, %0d core resets, %0d ring resets, %0d ring words returned, %0d bus cycles",
             tile_index, bins_drained, core_resets, ring_resets, ring_returned, bus_checked);
    $display("%0d contiguous drains, %0d cycles with both banks full and a marker waiting", contiguous_drains,
             full_bank_cycles);
    $display("run ended at %0.0f ns with %0d errors", $realtime, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR: watchdog, still running after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tile=%d", tile_index));
    trace = $test$plusargs("trace");
    tile_index = tile_index % TILES;
    tile_row = 2'(tile_index / 4);
    tile_col = 2'(tile_index % 4);
    rng = new(longint'(seed) + 303);
    bus_rng = new(longint'(seed) + 101);
    $display("tile %0d (row %0d, column %0d), seed %0d", tile_index, tile_row, tile_col, seed);

    start_up();
    first_words();
    ring_registers();
    eager_traffic();
    full_banks();
    random_traffic();
    core_reset_cases();
    ring_reset_cases();
    closing();
    finish_run();
  end

endmodule

package ptr_tb_pkg;
  import ptr_pkg::*;

  localparam int BIN_PIXELS = 256;
  localparam int BIN_BEATS = 32;
  localparam int CURVE_ENTRIES = 16;
  localparam int REG_WINDOW = 8'h10;
  localparam int REG_TILE_INDEX = 8'h11;
  localparam int REG_EVALUATORS = 8'h00;
  localparam int REG_DROPS = 8'h01;
  localparam int REG_BINS = 8'h02;
  localparam int HOLD_TIMEOUT = 1024;       // ring cycles
  localparam int TRANSPARENT_WEIGHT_MAX = 7;

  // SPLAT KINDS
  localparam int KIND_TINY = 0;             // about one pixel
  localparam int KIND_SMALL = 1;            // radius 2 to 4 pixels
  localparam int KIND_LARGE = 2;            // covers most of the bin
  localparam int KIND_CULLED = 3;
  localparam int KIND_WILD = 4;             // any field values
  localparam int KIND_MIXED = 5;
  localparam int KIND_FULL = 6;             // covers every pixel of the bin
  localparam int KIND_FLAT = 7;             // every pixel of the bin at CURVE[0], almost no depth slope
  localparam int BANDS = 32;                // band splats of bright_bin

  // RANDOM NUMBERS
  // A private xorshift generator keeps both simulators on one sequence for a given seed.
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
      repeat (4) void'(next());
    endfunction

    function int unsigned next();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function int range(int low, int high);
      int unsigned span;
      span = $unsigned(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction
  endclass

  // CONFIGURATION MODEL
  class config_model;
    logic [7:0] curve [TILES][CURVE_ENTRIES];
    logic [15:0] window [TILES];

    function new();
      reset();
    endfunction

    function void reset();
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k < CURVE_ENTRIES; k++) curve[t][k] = 8'(255 - 16 * k);
        window[t] = 16'd256;
      end
    endfunction

    function config_model copy();
      config_model other = new();
      other.curve = curve;
      other.window = window;
      return other;
    endfunction

    function logic [15:0] read_register(int tile, int address);
      if (address < CURVE_ENTRIES) return {8'h00, curve[tile][address]};
      if (address == REG_WINDOW) return window[tile];
      if (address == REG_TILE_INDEX) return 16'(tile);
      return 16'h0000;
    endfunction

    function void write_register(int tile, int address, logic [15:0] data);
      if (address < CURVE_ENTRIES) curve[tile][address] = data[7:0];
      else if (address == REG_WINDOW) window[tile] = data;
    endfunction

    // Expected return of a granted word for a tile node, with its write applied
    function logic [RING_WIDTH-1:0] access(logic [RING_WIDTH-1:0] word);
      logic [RING_WIDTH-1:0] result;
      int node;
      int address;
      node = int'(word[RING_NODE_LSB +: 5]);
      address = int'(word[RING_REG_LSB +: 8]);
      result = word;
      if (node >= 1 && node <= TILES) begin
        result[RING_DONE_BIT] = 1'b1;
        if (word[RING_WRITE_BIT]) write_register(node - 1, address, word[15:0]);
        else result[15:0] = read_register(node - 1, address);
      end else if (node == RING_NODE_ALL_TILES) begin
        result[RING_DONE_BIT] = 1'b1;
        if (word[RING_WRITE_BIT]) begin
          for (int t = 0; t < TILES; t++) write_register(t, address, word[15:0]);
        end else begin
          result[15:0] = read_register(0, address);
        end
      end
      return result;
    endfunction
  endclass

  function automatic logic [RING_WIDTH-1:0] ring_word(bit write, int node, int address, int data);
    logic [RING_WIDTH-1:0] word;
    word = '0;
    word[RING_WRITE_BIT] = write;
    word[RING_NODE_LSB +: 5] = 5'(node);
    word[RING_REG_LSB +: 8] = 8'(address);
    word[15:0] = 16'(data);
    return word;
  endfunction

  function automatic bit takes_hold(logic [RING_WIDTH-1:0] word);
    return word[RING_WRITE_BIT] || word[RING_NODE_LSB +: 5] == 5'(RING_NODE_TOP);
  endfunction

  function automatic logic [RING_WIDTH-1:0] refused_word(logic [RING_WIDTH-1:0] word);
    logic [RING_WIDTH-1:0] result;
    result = word;
    result[RING_REFUSED_BIT] = 1'b1;
    result[RING_DONE_BIT] = 1'b0;
    return result;
  endfunction

  // RING TRANSACTION
  class ring_item;
    logic [RING_WIDTH-1:0] word;
    logic [RING_WIDTH-1:0] expected;
    logic [RING_WIDTH-1:0] result;
    bit expect_refused;
    bit optional;                           // may be cleared by a ring reset
    bit under_hold;
    bit returned;
    longint take_cycle;
  endclass

  // SPLAT STIMULUS
  class bin_stimulus;
    logic [SPLAT_WIDTH:0] beats [$];        // {tlast, tdata}
    bit open;                               // last beat withheld
  endclass

  // PIXEL STATE
  typedef struct {
    bit valid;
    int depth;
    int weight;
    int sum_red;
    int sum_green;
    int sum_blue;
  } pixel_state_t;

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // A valid state with W up to 7 has A = 0 and leaves as the empty pixel, like an invalid one.
  function automatic logic [31:0] resolve(pixel_state_t state);
    int alpha;
    int red;
    int green;
    int blue;
    if (!state.valid || state.weight <= TRANSPARENT_WEIGHT_MAX) return 32'h0000_0000;
    alpha = clamp((state.weight + 8) >> 4, 0, 255);
    red = clamp((32 * state.sum_red + state.weight) / (2 * state.weight), 0, 255);
    green = clamp((32 * state.sum_green + state.weight) / (2 * state.weight), 0, 255);
    blue = clamp((32 * state.sum_blue + state.weight) / (2 * state.weight), 0, 255);
    return {alpha[7:0], blue[7:0], green[7:0], red[7:0]};
  endfunction

  // BIN REFERENCE
  class bin_reference;
    int number;
    int vector_bin = -1;
    int bin_x;
    int bin_y;
    int splats;
    int kept;
    int dropped;
    int culled;
    bit undefined;                          // configuration changed under the bin
    int high_ranks [BIN_PIXELS][3];         // per color, rank residues seen on a sum at or above 32768
    int full_weight [BIN_PIXELS];           // accumulations that saturate W
    bit finished;
    realtime header_time;
    config_model settings;
    pixel_state_t state [BIN_PIXELS];
    logic [SPLAT_WIDTH-1:0] kept_splats [$];
    longint pixel_q [BIN_PIXELS];           // ellipse values of the splat being blended
    logic [PIXEL_WIDTH-1:0] beats [BIN_BEATS];

    function new(logic [SPLAT_WIDTH-1:0] header, config_model settings_now);
      bin_x = int'(header[7:0]);
      bin_y = int'(header[15:8]);
      settings = settings_now.copy();
    endfunction

    function void add(logic [SPLAT_WIDTH-1:0] beat);
      splats++;
      if (kept >= MAX_SPLATS) begin
        dropped++;
        return;
      end
      kept++;
      kept_splats.push_back(beat);
    endfunction

    // Covered pixels of the same tile ahead of this one in raster order. A tile that issues its pixels in
    // that order, E a cycle, gives this pixel to evaluator rank % E.
    function int rank_in_tile(int px, int py);
      int rank;
      rank = 0;
      for (int n = 0; n < 4 * (py % 4) + px % 4; n++) begin
        if (pixel_q[16 * (4 * (py / 4) + n / 4) + 4 * (px / 4) + n % 4] < 4096) rank++;
      end
      return rank;
    endfunction

    function void blend(logic [SPLAT_WIDTH-1:0] beat);
      longint cx;
      longint cy;
      longint depth;
      longint dzdx;
      longint dzdy;
      longint a;
      longint b;
      longint c;
      int red;
      int green;
      int blue;
      longint dx0;
      longint dy0;
      longint q0;
      longint ux0;
      longint uy0;
      longint z0;

      cx = longint'($signed(beat[SPLAT_CX_LSB +: 16]));
      cy = longint'($signed(beat[SPLAT_CY_LSB +: 16]));
      depth = longint'(beat[SPLAT_DEPTH_LSB +: 16]);
      dzdx = longint'($signed(beat[SPLAT_DZDX_LSB +: 10]));
      dzdy = longint'($signed(beat[SPLAT_DZDY_LSB +: 10]));
      a = longint'(beat[SPLAT_CONIC_A_LSB +: 12]);
      b = longint'($signed(beat[SPLAT_CONIC_B_LSB +: 12]));
      c = longint'(beat[SPLAT_CONIC_C_LSB +: 12]);
      red = int'(beat[SPLAT_RED_LSB +: 8]);
      green = int'(beat[SPLAT_GREEN_LSB +: 8]);
      blue = int'(beat[SPLAT_BLUE_LSB +: 8]);

      // Setup at the bin origin
      dx0 = 256 * longint'(bin_x) + 8 - cx;
      dy0 = 256 * longint'(bin_y) + 8 - cy;
      if (dx0 < -1024 || dx0 > 1023 || dy0 < -1024 || dy0 > 1023) begin
        culled++;
        return;
      end
      q0 = (a * dx0 * dx0 + 2 * b * dx0 * dy0 + c * dy0 * dy0 + 128) >>> 8;
      ux0 = (2 * (a * dx0 + b * dy0) + 8) >>> 4;
      uy0 = (2 * (b * dx0 + c * dy0) + 8) >>> 4;
      z0 = depth + ((dzdx * dx0 + dzdy * dy0 + 8) >>> 4);
      for (int py = 0; py < 16; py++) begin
        for (int px = 0; px < 16; px++) begin
          pixel_q[16 * py + px] = q0 + px * ux0 + py * uy0 + px * px * a + 2 * px * py * b + py * py * c;
        end
      end

      // Pixels
      for (int py = 0; py < 16; py++) begin
        for (int px = 0; px < 16; px++) begin
          longint q;
          longint z_full;
          int k;
          int tile;
          int weight;
          int z;
          int window;
          int index;
          int weighted_red;
          int weighted_green;
          int weighted_blue;
          int rank;

          q = pixel_q[16 * py + px];
          if (q >= 4096) continue;
          k = (q < 0) ? 0 : int'(q >>> 8);
          tile = 4 * (py / 4) + px / 4;
          weight = int'(settings.curve[tile][k]);

          // A zero weight leaves the state as it is, even an invalid one. As an empty first branch of the
          // chain below, this test was dropped in some of the sign-off's Verilator builds.
          if (weight == 0) continue;

          z_full = z0 + px * dzdx + py * dzdy;
          z = (z_full < 0) ? 0 : (z_full > 65535) ? 65535 : int'(z_full);
          weighted_red = (weight * red + 8) >> 4;
          weighted_green = (weight * green + 8) >> 4;
          weighted_blue = (weight * blue + 8) >> 4;
          window = int'(settings.window[tile]);
          index = 16 * py + px;

          if (!state[index].valid || z + window < state[index].depth) begin
            state[index].valid = 1'b1;
            state[index].depth = z;
            state[index].weight = weight;
            state[index].sum_red = weighted_red;
            state[index].sum_green = weighted_green;
            state[index].sum_blue = weighted_blue;
          end else if (z > state[index].depth + window) begin
            // rejected
          end else begin
            rank = rank_in_tile(px, py) % EVALUATORS;
            if (state[index].sum_red >= 32768) high_ranks[index][0] |= 1 << rank;
            if (state[index].sum_green >= 32768) high_ranks[index][1] |= 1 << rank;
            if (state[index].sum_blue >= 32768) high_ranks[index][2] |= 1 << rank;
            if (state[index].weight + weight > 4095) full_weight[index]++;
            if (z < state[index].depth) state[index].depth = z;
            state[index].weight = clamp(state[index].weight + weight, 0, 4095);
            state[index].sum_red = clamp(state[index].sum_red + weighted_red, 0, 65535);
            state[index].sum_green = clamp(state[index].sum_green + weighted_green, 0, 65535);
            state[index].sum_blue = clamp(state[index].sum_blue + weighted_blue, 0, 65535);
          end
        end
      end
    endfunction

    // Beat 2p + h, lane l is pixel p of tile 8h + l
    function void finish();
      foreach (state[i]) state[i] = '{default: 0};
      culled = 0;
      high_ranks = '{default: '{default: 0}};
      full_weight = '{default: 0};
      foreach (kept_splats[i]) blend(kept_splats[i]);
      for (int beat = 0; beat < BIN_BEATS; beat++) begin
        int p;
        int half;
        p = beat / 2;
        half = beat % 2;
        for (int lane = 0; lane < 8; lane++) begin
          int tile;
          int x;
          int y;
          tile = 8 * half + lane;
          x = 4 * (tile % 4) + p % 4;
          y = 4 * (tile / 4) + p / 4;
          beats[beat][32 * lane +: 32] = resolve(state[16 * y + x]);
        end
      end
      finished = 1'b1;
    endfunction
  endclass

  // TRAFFIC GENERATOR
  class traffic;
    prng rng;
    int depth_base = 1000;
    int depth_low = -100;                   // spread of splat depths around depth_base
    int depth_high = 300;
    int depth_drift = 40;                   // largest step of depth_base a splat
    int color_min = 0;
    int color_max = 255;

    function new(int unsigned seed);
      rng = new(longint'(seed) * 7919 + 17);
    endfunction

    function logic [SPLAT_WIDTH-1:0] header(int bin_x, int bin_y);
      logic [SPLAT_WIDTH-1:0] word;
      for (int i = 0; i < SPLAT_WIDTH / 32; i++) word[32 * i +: 32] = rng.next();
      word[7:0] = 8'(bin_x);
      word[15:8] = 8'(bin_y);
      return word;
    endfunction

    function int pick_kind();
      int roll;
      roll = rng.range(0, 99);
      if (roll < 25) return KIND_TINY;
      if (roll < 60) return KIND_SMALL;
      if (roll < 80) return KIND_LARGE;
      if (roll < 90) return KIND_CULLED;
      return KIND_WILD;
    endfunction

    // The splat's fields are class members, not locals: as locals, Verilator's default optimization
    // lost several of them (they read as zero), which narrowed the random stimulus there.
    int dx0;
    int dy0;
    int a;
    int b;
    int c;
    int limit;
    int depth;
    int dzdx;
    int dzdy;

    function logic [SPLAT_WIDTH-1:0] splat(int bin_x, int bin_y, int kind);
      logic [SPLAT_WIDTH-1:0] word;

      if (kind == KIND_MIXED) kind = pick_kind();
      case (kind)
        KIND_TINY: begin
          dx0 = rng.range(-16, 271);
          dy0 = rng.range(-16, 271);
          a = rng.range(1500, 4095);
          c = rng.range(1500, 4095);
        end
        KIND_SMALL: begin
          dx0 = rng.range(-300, 500);
          dy0 = rng.range(-300, 500);
          a = rng.range(200, 1100);
          c = rng.range(200, 1100);
        end
        KIND_LARGE: begin
          dx0 = rng.range(-500, 760);
          dy0 = rng.range(-500, 760);
          a = rng.range(6, 90);
          c = rng.range(6, 90);
        end
        KIND_FULL: begin
          dx0 = rng.range(-136, -104);
          dy0 = rng.range(-136, -104);
          a = rng.range(4, 16);
          c = rng.range(4, 16);
        end
        KIND_FLAT: begin
          dx0 = rng.range(-128, -112);
          dy0 = rng.range(-128, -112);
          a = 1;
          c = 1;
        end
        KIND_CULLED: begin
          dx0 = rng.chance(50) ? rng.range(1024, 2500) : rng.range(-2500, -1025);
          dy0 = rng.range(-2500, 2500);
          if (rng.chance(50)) begin
            int swap;
            swap = dx0;
            dx0 = dy0;
            dy0 = swap;
          end
          a = rng.range(6, 4095);
          c = rng.range(6, 4095);
        end
        default: begin
          dx0 = rng.range(-1100, 1100);
          dy0 = rng.range(-1100, 1100);
          a = rng.range(0, 4095);
          c = rng.range(0, 4095);
        end
      endcase
      if (kind == KIND_WILD) begin
        b = rng.range(-2048, 2047);
        depth = rng.range(0, 65535);
        dzdx = rng.range(-512, 511);
        dzdy = rng.range(-512, 511);
      end else begin
        limit = int'($sqrt(real'(a) * real'(c)) * 0.85);
        // A small cross term keeps q below 4096 at the far corners of the bin
        if (kind == KIND_FULL || kind == KIND_FLAT) limit = (a < c ? a : c) / 2;
        b = clamp(rng.range(-limit, limit), -2048, 2047);
        depth = clamp(depth_base + rng.range(depth_low, depth_high), 0, 65535);
        if (kind == KIND_FLAT) begin
          dzdx = rng.range(-1, 1);
          dzdy = rng.range(-1, 1);
        end else begin
          dzdx = rng.range(-40, 40);
          dzdy = rng.range(-40, 40);
        end
      end

      word[SPLAT_CX_LSB +: 16] = 16'(256 * bin_x + 8 - dx0);
      word[SPLAT_CY_LSB +: 16] = 16'(256 * bin_y + 8 - dy0);
      word[SPLAT_DEPTH_LSB +: 16] = 16'(depth);
      word[SPLAT_DZDX_LSB +: 10] = 10'(dzdx);
      word[SPLAT_DZDY_LSB +: 10] = 10'(dzdy);
      word[SPLAT_CONIC_A_LSB +: 12] = 12'(a);
      word[SPLAT_CONIC_B_LSB +: 12] = 12'(b);
      word[SPLAT_CONIC_C_LSB +: 12] = 12'(c);
      word[SPLAT_RED_LSB +: 8] = 8'(rng.range(color_min, color_max));
      word[SPLAT_GREEN_LSB +: 8] = 8'(rng.range(color_min, color_max));
      word[SPLAT_BLUE_LSB +: 8] = 8'(rng.range(color_min, color_max));
      return word;
    endfunction

    function bin_stimulus make_bin(int bin_x, int bin_y, int count, int kind);
      bin_stimulus bin = new();
      logic [SPLAT_WIDTH-1:0] word;
      word = header(bin_x, bin_y);
      bin.beats.push_back({count == 0, word});
      for (int i = 0; i < count; i++) begin
        word = splat(bin_x, bin_y, kind);
        bin.beats.push_back({i == count - 1, word});
        depth_base = clamp(depth_base + rng.range(0, depth_drift), 0, 60000);
      end
      return bin;
    endfunction

    // Large splats inside one depth window with dark colors, so that the sums run high while the
    // colors stay small and every bit of the pixel state shows in the output
    function bin_stimulus deep_bin(int count);
      bin_stimulus bin;
      int bin_x;
      int bin_y;
      bin_x = rng.range(0, 100);
      bin_y = rng.range(0, 100);
      depth_low = 0;
      depth_high = 60;
      depth_drift = 0;
      color_max = 40;
      bin = make_bin(bin_x, bin_y, count, KIND_LARGE);
      depth_low = -100;
      depth_high = 300;
      depth_drift = 40;
      color_max = 255;
      return bin;
    endfunction

    // Splats over the whole bin inside one depth window, so that every pixel of every tile ends with
    // its own mix of weights and colors
    function bin_stimulus full_bin(int count);
      bin_stimulus bin;
      int bin_x;
      int bin_y;
      bin_x = rng.range(0, 100);
      bin_y = rng.range(0, 100);
      depth_low = 0;
      depth_high = 60;
      depth_drift = 0;
      bin = make_bin(bin_x, bin_y, count, KIND_FULL);
      depth_low = -100;
      depth_high = 300;
      depth_drift = 40;
      return bin;
    endfunction

    // Band number n of bright_bin, with i = n / 8 and the rows and columns counted in the bin: whole rows
    // from 4i+1, 4i+2 or 4i+3 on, whole columns from 4i+1, 4i+2 or 4i+3 on, columns 4i and 4i+1, or rows
    // 4i and 4i+1. The edges lie half a pixel from the nearest pixel centers, away from rounding.
    function logic [SPLAT_WIDTH-1:0] band(int bin_x, int bin_y, int number);
      logic [SPLAT_WIDTH-1:0] word;
      int start;
      int conic;
      int offset;
      bit vertical;
      case (number % 8)
        0, 1, 2: begin
          vertical = 1'b0;
          start = 4 * (number / 8) + number % 8 + 1;
        end
        3, 4, 5: begin
          vertical = 1'b1;
          start = 4 * (number / 8) + number % 8 - 2;
        end
        6: begin
          vertical = 1'b1;
          start = 4 * (number / 8);
        end
        default: begin
          vertical = 1'b0;
          start = 4 * (number / 8);
        end
      endcase

      // Rows or columns from start on: edge 16 pixels from the center, conic 16. Two of them: edge one
      // pixel from the center, conic 4095.
      if (number % 8 < 6) begin
        conic = 16;
        offset = -248 - 16 * start;
      end else begin
        conic = 4095;
        offset = -8 - 16 * start;
      end
      word[SPLAT_CX_LSB +: 16] = 16'(256 * bin_x + 8 - (vertical ? offset : -120));
      word[SPLAT_CY_LSB +: 16] = 16'(256 * bin_y + 8 - (vertical ? -120 : offset));
      word[SPLAT_DEPTH_LSB +: 16] = 16'(clamp(depth_base + rng.range(depth_low, depth_high), 0, 65535));
      word[SPLAT_DZDX_LSB +: 10] = '0;
      word[SPLAT_DZDY_LSB +: 10] = '0;
      word[SPLAT_CONIC_A_LSB +: 12] = vertical ? 12'(conic) : 12'd0;
      word[SPLAT_CONIC_B_LSB +: 12] = '0;
      word[SPLAT_CONIC_C_LSB +: 12] = vertical ? 12'd0 : 12'(conic);
      word[SPLAT_RED_LSB +: 8] = 8'(rng.range(color_min, color_max));
      word[SPLAT_GREEN_LSB +: 8] = 8'(rng.range(color_min, color_max));
      word[SPLAT_BLUE_LSB +: 8] = 8'(rng.range(color_min, color_max));
      return word;
    endfunction

    // Bright splats over the whole bin at CURVE[0], then bands from bright_bin's list. At any one pixel
    // their depths lie within 60 units, so under a window of 100 or more every update after the first
    // accumulates. The bands change which pixels of a tile are covered ahead of a given one.
    function bin_stimulus bright_bin(int whole, int band_first, int band_count, int color_low, int color_high);
      bin_stimulus bin;
      logic [SPLAT_WIDTH-1:0] word;
      int bin_x;
      int bin_y;
      bin_x = rng.range(0, 100);
      bin_y = rng.range(0, 100);
      depth_low = 0;
      depth_high = 40;
      depth_drift = 0;
      color_min = color_low;
      color_max = color_high;
      bin = make_bin(bin_x, bin_y, whole, KIND_FLAT);
      if (band_count > 0) bin.beats[bin.beats.size() - 1][SPLAT_WIDTH] = 1'b0;
      for (int i = 0; i < band_count; i++) begin
        word = band(bin_x, bin_y, band_first + i);
        bin.beats.push_back({i == band_count - 1, word});
      end
      depth_low = -100;
      depth_high = 300;
      depth_drift = 40;
      color_min = 0;
      color_max = 255;
      return bin;
    endfunction

    // Draws stay in separate statements because argument order is not defined
    function bin_stimulus random_bin(int count, int kind);
      int bin_x;
      int bin_y;
      bin_x = rng.range(0, 100);
      bin_y = rng.range(0, 100);
      return make_bin(bin_x, bin_y, count, kind);
    endfunction
  endclass

endpackage

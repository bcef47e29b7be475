// Snapshot banks and the drain, which divides the sums into RGBA8888 and sends half a pixel a cycle.
module ptr_resolve
  import ptr_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_clk,   // ungated, for the bank gates
  input  logic                        rst_n,
  input  logic                        scan_en,

  // SNAPSHOT
  input  logic                        snapshot,
  input  logic [PIXELS-1:0]           state_valid,
  input  logic [PIXELS-1:0][11:0]     state_weight,
  input  logic [PIXELS-1:0][15:0]     state_red,
  input  logic [PIXELS-1:0][15:0]     state_green,
  input  logic [PIXELS-1:0][15:0]     state_blue,
  output logic [1:0]                  banks_full,

  // DRAIN
  input  logic                        drain_start,
  output logic                        drain_valid,
  output logic [DRAIN_WIDTH-1:0]      drain_data,
  output logic                        busy
);

  localparam int BANKS = 2;
  localparam int COUNT_WIDTH = $clog2(2 * PIXELS);
  localparam int LANES = 2;          // lane 0 divides red or blue, lane 1 green
  localparam int WINDOW = 14;        // remainder bits that one division step compares

  // One restoring division step on a window of the remainder: {quotient bit, new window}.
  function automatic logic [WINDOW:0] divide_step(
    input logic [WINDOW-1:0] window,
    input logic [12:0]       divisor
  );
    logic [WINDOW:0] difference;
    difference = {1'b0, window} - {2'b00, divisor};
    if (difference[WINDOW]) begin
      return {1'b0, window};
    end else begin
      return {1'b1, difference[WINDOW-1:0]};
    end
  endfunction

  // SNAPSHOT BANKS
  logic [BANKS-1:0]  bank_full;
  logic              write_bank;   // next bank to fill
  logic              read_bank;    // oldest full bank
  logic [PIXELS-1:0] bank_valid [BANKS];
  logic [11:0]       bank_weight [BANKS][PIXELS];
  logic [15:0]       bank_red [BANKS][PIXELS];
  logic [15:0]       bank_green [BANKS][PIXELS];
  logic [15:0]       bank_blue [BANKS][PIXELS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              load;
    logic              gated_clk;
    logic [PIXELS-1:0] valid;
    logic [11:0]       weight [PIXELS];
    logic [15:0]       red [PIXELS];
    logic [15:0]       green [PIXELS];
    logic [15:0]       blue [PIXELS];

    assign load = snapshot && write_bank == b[0];

    ptr_clock_gate u_bank_gate (
      .clk         (core_clk),
      .enable      (load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        valid <= state_valid;
        for (int n = 0; n < PIXELS; n++) begin
          weight[n] <= state_weight[n];
          red[n] <= state_red[n];
          green[n] <= state_green[n];
          blue[n] <= state_blue[n];
        end
      end
    end

    assign bank_valid[b] = valid;
    assign bank_weight[b] = weight;
    assign bank_red[b] = red;
    assign bank_green[b] = green;
    assign bank_blue[b] = blue;
  end

  assign banks_full = {1'b0, bank_full[0]} + {1'b0, bank_full[1]};

  // DRAIN SEQUENCE
  // The first word of a drain is read in the cycle of drain_start, so the bank read gets a register of its own.
  logic                   drain_active;   // words 1 to 31 of the drain remain
  logic                   drain_bank;
  logic [COUNT_WIDTH-1:0] drain_count;    // next word to read
  logic                   drain_last;

  assign drain_last = drain_active && drain_count == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      read_bank <= 1'b0;
      drain_active <= 1'b0;
      drain_count <= '0;
    end else begin
      if (snapshot) begin
        write_bank <= !write_bank;
      end
      if (drain_start) begin
        read_bank <= !read_bank;
        drain_active <= 1'b1;
        drain_count <= COUNT_WIDTH'(1);
      end else if (drain_active) begin
        drain_active <= !drain_last;
        drain_count <= drain_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_bank <= read_bank;
    end
  end

  // BANK RELEASE
  // The bank is released one cycle after its last read, so that a waiting marker's snapshot and snap_done
  // come after the bank's last drain cycle at the pins.
  logic release_pending;
  logic release_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= drain_last;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_last) begin
      release_bank <= drain_bank;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_full[b] <= 1'b0;
      end else if (snapshot && write_bank == b[0]) begin
        bank_full[b] <= 1'b1;
      end else if (release_pending && release_bank == b[0]) begin
        bank_full[b] <= 1'b0;
      end
    end
  end

  // BANK READ
  logic                   read_select;
  logic [COUNT_WIDTH-1:0] read_word;
  logic [3:0]             read_pixel;
  logic                   read_half;      // 0 for {G, R}, 1 for {A, B}

  assign read_select = drain_start ? read_bank : drain_bank;
  assign read_word = drain_start ? '0 : drain_count;
  assign read_pixel = read_word[COUNT_WIDTH-1:1];
  assign read_half = read_word[0];

  logic        stage0_valid;
  logic        stage0_half;
  logic        stage0_pixel_valid;
  logic [11:0] stage0_weight;
  logic [15:0] stage0_sum [LANES];     // lane 0 red or blue, lane 1 green

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= drain_start || drain_active;
    end
  end

  always_ff @(posedge clk) begin
    stage0_half <= read_half;
    stage0_pixel_valid <= bank_valid[read_select][read_pixel];
    stage0_weight <= bank_weight[read_select][read_pixel];
    stage0_sum[0] <= read_half ? bank_blue[read_select][read_pixel] : bank_red[read_select][read_pixel];
    stage0_sum[1] <= bank_green[read_select][read_pixel];
  end

  // DIVIDE STAGE 1: NUMERATOR 32*S + W OVER 2*W, STEPS 8 AND 7
  // Step 8 detects a quotient of 256 or more, which clamps to 255, so later steps see a remainder below 256*D.
  logic [12:0] divisor;
  logic [21:0] remainder1 [LANES];
  logic [8:7]  quotient1 [LANES];

  assign divisor = {stage0_weight, 1'b0};

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      remainder1[l] = {1'b0, stage0_sum[l], 5'd0} + {10'd0, stage0_weight};
      for (int s = 8; s >= 7; s--) begin
        {quotient1[l][s], remainder1[l][s +: WINDOW]} = divide_step(remainder1[l][s +: WINDOW], divisor);
      end
    end
  end

  logic        stage1_valid;
  logic        stage1_half;
  logic        stage1_pixel_valid;
  logic [11:0] stage1_weight;
  logic [19:0] stage1_remainder [LANES];
  logic [1:0]  stage1_quotient [LANES];   // quotient bits 8:7

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_half <= stage0_half;
    stage1_pixel_valid <= stage0_pixel_valid;
    stage1_weight <= stage0_weight;
    for (int l = 0; l < LANES; l++) begin
      stage1_remainder[l] <= remainder1[l][19:0];
      stage1_quotient[l] <= quotient1[l];
    end
  end

  // DIVIDE STAGE 2: STEPS 6 TO 4
  logic [19:0] remainder2 [LANES];
  logic [8:4]  quotient2 [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      remainder2[l] = stage1_remainder[l];
      quotient2[l][8:7] = stage1_quotient[l];
      for (int s = 6; s >= 4; s--) begin
        {quotient2[l][s], remainder2[l][s +: WINDOW]} = divide_step(remainder2[l][s +: WINDOW], {stage1_weight, 1'b0});
      end
    end
  end

  logic        stage2_valid;
  logic        stage2_half;
  logic        stage2_pixel_valid;
  logic [11:0] stage2_weight;
  logic [16:0] stage2_remainder [LANES];
  logic [4:0]  stage2_quotient [LANES];   // quotient bits 8:4

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_half <= stage1_half;
    stage2_pixel_valid <= stage1_pixel_valid;
    stage2_weight <= stage1_weight;
    for (int l = 0; l < LANES; l++) begin
      stage2_remainder[l] <= remainder2[l][16:0];
      stage2_quotient[l] <= quotient2[l];
    end
  end

  // DIVIDE STAGE 3: STEPS 3 TO 1
  logic [16:0] remainder3 [LANES];
  logic [8:1]  quotient3 [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      remainder3[l] = stage2_remainder[l];
      quotient3[l][8:4] = stage2_quotient[l];
      for (int s = 3; s >= 1; s--) begin
        {quotient3[l][s], remainder3[l][s +: WINDOW]} = divide_step(remainder3[l][s +: WINDOW], {stage2_weight, 1'b0});
      end
    end
  end

  logic        stage3_valid;
  logic        stage3_half;
  logic        stage3_pixel_valid;
  logic [11:0] stage3_weight;
  logic [13:0] stage3_remainder [LANES];
  logic [7:0]  stage3_quotient [LANES];   // quotient bits 8:1

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_half <= stage2_half;
    stage3_pixel_valid <= stage2_pixel_valid;
    stage3_weight <= stage2_weight;
    for (int l = 0; l < LANES; l++) begin
      stage3_remainder[l] <= remainder3[l][13:0];
      stage3_quotient[l] <= quotient3[l];
    end
  end

  // STEP 0, CLAMP AND PIXEL FORMAT
  logic [14:0] last_step [LANES];
  logic [7:0]  color [LANES];
  logic [12:0] alpha_sum;
  logic [7:0]  alpha;
  logic        blank;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      last_step[l] = divide_step(stage3_remainder[l], {stage3_weight, 1'b0});
      color[l] = stage3_quotient[l][7] ? 8'hFF : {stage3_quotient[l][6:0], last_step[l][WINDOW]};
    end
  end

  assign alpha_sum = {1'b0, stage3_weight} + 13'd8;
  assign alpha = alpha_sum[12] ? 8'hFF : 8'(alpha_sum >> 4);
  assign blank = !stage3_pixel_valid || stage3_weight[11:3] == '0;

  always_comb begin
    if (blank) begin
      drain_data = '0;
    end else if (stage3_half) begin
      drain_data = {alpha, color[0]};
    end else begin
      drain_data = {color[1], color[0]};
    end
  end

  assign drain_valid = stage3_valid;
  assign busy = (|bank_full) || stage0_valid || stage1_valid || stage2_valid || stage3_valid;

endmodule

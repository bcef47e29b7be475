// Issue of the covered pixels of one splat to the evaluators, in increasing pixel order.
module ptr_issue
  import ptr_pkg::PIXELS;
#(
  parameter int EVALUATORS = ptr_pkg::EVALUATORS
) (
  input  logic                                 clk,
  input  logic                                 core_clk,   // ungated, for the splat register gate
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // FROM COVER
  input  logic                                 in_valid,
  input  logic                                 in_end,
  input  logic [PIXELS-1:0]                    in_mask,
  input  logic [PIXELS-1:0][3:0]               in_index,
  input  logic signed [18:0]                   in_depth,
  input  logic signed [9:0]                    in_slope_x,
  input  logic signed [9:0]                    in_slope_y,
  input  logic [7:0]                           in_red,
  input  logic [7:0]                           in_green,
  input  logic [7:0]                           in_blue,
  output logic                                 in_ready,

  // BIN-END MARKER
  input  logic                                 bank_free,
  output logic                                 marker,

  // TO EVALUATORS
  output logic [EVALUATORS-1:0]                pixel_valid,
  output logic [EVALUATORS-1:0][PIXELS-1:0]    pixel_select,
  output logic [EVALUATORS-1:0][3:0]           pixel_index,
  output logic signed [18:0]                   depth,
  output logic signed [9:0]                    slope_x,
  output logic signed [9:0]                    slope_y,
  output logic [7:0]                           red,
  output logic [7:0]                           green,
  output logic [7:0]                           blue,
  output logic                                 busy
);

  localparam int RANK_WIDTH = $clog2(PIXELS + 1);
  localparam int GROUPS = PIXELS / 4;
  localparam logic [RANK_WIDTH-1:0] LANES = RANK_WIDTH'(EVALUATORS);

  logic                   valid;
  logic                   is_end;
  logic [PIXELS-1:0]      mask;     // pixels still to issue
  logic [PIXELS-1:0][3:0] index;

  // RANK OF EACH PENDING PIXEL
  // Counts in groups of four, then group offsets, to keep the rank two small adders deep.
  logic [GROUPS-1:0][RANK_WIDTH-1:0] group_count;
  logic [GROUPS-1:0][RANK_WIDTH-1:0] group_base;
  logic [PIXELS-1:0][RANK_WIDTH-1:0] rank;
  logic [RANK_WIDTH-1:0]             total;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    assign group_count[g] = RANK_WIDTH'(mask[4*g]) + RANK_WIDTH'(mask[4*g+1]) + RANK_WIDTH'(mask[4*g+2]) + RANK_WIDTH'(mask[4*g+3]);

    if (g == 0) begin : g_first
      assign group_base[g] = '0;
    end else begin : g_next
      assign group_base[g] = group_base[g-1] + group_count[g-1];
    end

    assign rank[4*g] = group_base[g];
    assign rank[4*g+1] = group_base[g] + RANK_WIDTH'(mask[4*g]);
    assign rank[4*g+2] = group_base[g] + RANK_WIDTH'(mask[4*g]) + RANK_WIDTH'(mask[4*g+1]);
    assign rank[4*g+3] = group_base[g] + RANK_WIDTH'(mask[4*g]) + RANK_WIDTH'(mask[4*g+1]) + RANK_WIDTH'(mask[4*g+2]);
  end

  assign total = group_base[GROUPS-1] + group_count[GROUPS-1];

  // SELECTION
  logic [PIXELS-1:0] remaining;
  logic              done;

  always_comb begin
    for (int n = 0; n < PIXELS; n++) begin
      remaining[n] = mask[n] && rank[n] >= LANES;
    end
  end

  for (genvar e = 0; e < EVALUATORS; e++) begin : g_lane
    always_comb begin
      pixel_index[e] = '0;
      for (int n = 0; n < PIXELS; n++) begin
        pixel_select[e][n] = mask[n] && rank[n] == RANK_WIDTH'(e);
        pixel_index[e] = pixel_index[e] | (pixel_select[e][n] ? index[n] : 4'd0);
      end
    end

    assign pixel_valid[e] = total > RANK_WIDTH'(e);
  end

  assign done = valid && (is_end ? bank_free : total <= LANES);
  assign in_ready = !valid || done;
  assign marker = valid && is_end && bank_free;
  assign busy = valid;

  // SPLAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      mask <= '0;
    end else if (in_ready) begin
      valid <= in_valid;
      mask <= (in_valid && !in_end) ? in_mask : '0;
    end else begin
      mask <= remaining;
    end
  end

  logic splat_load;
  logic splat_clk;

  assign splat_load = in_ready && in_valid;

  ptr_clock_gate u_splat_gate (
    .clk         (core_clk),
    .enable      (splat_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (splat_clk)
  );

  always_ff @(posedge splat_clk) begin
    if (splat_load) begin
      is_end <= in_end;
      index <= in_index;
      depth <= in_depth;
      slope_x <= in_slope_x;
      slope_y <= in_slope_y;
      red <= in_red;
      green <= in_green;
      blue <= in_blue;
    end
  end

endmodule

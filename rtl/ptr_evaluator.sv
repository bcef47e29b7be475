// Pixel evaluator on its own gated clock: falloff weight, plane depth, weighted colors and window bounds.
module ptr_evaluator
  import ptr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CONFIGURATION
  input  logic [15:0][7:0]     curve,
  input  logic [15:0]          depth_window,

  // PIXEL FROM ISSUE
  input  logic                 in_valid,
  input  logic [PIXELS-1:0]    in_select,
  input  logic [3:0]           in_index,
  input  logic signed [18:0]   in_depth,
  input  logic signed [9:0]    in_slope_x,
  input  logic signed [9:0]    in_slope_y,
  input  logic [7:0]           in_red,
  input  logic [7:0]           in_green,
  input  logic [7:0]           in_blue,

  // UPDATE TO PIXEL STATE
  output logic                 busy,
  output logic [PIXELS-1:0]    out_select,
  output logic [15:0]          out_depth,
  output logic [16:0]          out_depth_plus,    // z + DW
  output logic signed [16:0]   out_depth_minus,   // z - DW
  output logic [7:0]           out_weight,
  output logic [11:0]          out_red,
  output logic [11:0]          out_green,
  output logic [11:0]          out_blue
);

  localparam int DEPTH_WIDTH = 19;
  localparam logic [PIXELS-1:0] COLUMN_BIT0 = 16'hAAAA;
  localparam logic [PIXELS-1:0] COLUMN_BIT1 = 16'hCCCC;
  localparam logic [PIXELS-1:0] ROW_BIT0 = 16'hF0F0;
  localparam logic [PIXELS-1:0] ROW_BIT1 = 16'hFF00;
  localparam logic signed [DEPTH_WIDTH-1:0] DEPTH_ZERO = '0;
  localparam logic signed [DEPTH_WIDTH-1:0] DEPTH_MAX = 65535;

  // CLOCK GATE
  logic       pipe_clk;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;

  ptr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  assign busy = stage1_valid || stage2_valid || stage3_valid;

  // STAGE 1: INPUT REGISTER
  logic [PIXELS-1:0]             stage1_select;
  logic [3:0]                    stage1_index;
  logic signed [DEPTH_WIDTH-1:0] stage1_depth;
  logic signed [9:0]             stage1_slope_x;
  logic signed [9:0]             stage1_slope_y;
  logic [7:0]                    stage1_red;
  logic [7:0]                    stage1_green;
  logic [7:0]                    stage1_blue;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_select <= '0;
    end else begin
      stage1_valid <= in_valid;
      stage1_select <= in_select;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage1_index <= in_index;
    stage1_depth <= in_depth;
    stage1_slope_x <= in_slope_x;
    stage1_slope_y <= in_slope_y;
    stage1_red <= in_red;
    stage1_green <= in_green;
    stage1_blue <= in_blue;
  end

  // STAGE 2: WEIGHT AND PLANE DEPTH
  logic                          column_one;
  logic                          column_two;
  logic                          row_one;
  logic                          row_two;
  logic signed [DEPTH_WIDTH-1:0] slope_x;
  logic signed [DEPTH_WIDTH-1:0] slope_y;
  logic signed [DEPTH_WIDTH-1:0] plane_depth;
  logic [15:0]                   clamped_depth;

  assign column_one = |(stage1_select & COLUMN_BIT0);
  assign column_two = |(stage1_select & COLUMN_BIT1);
  assign row_one = |(stage1_select & ROW_BIT0);
  assign row_two = |(stage1_select & ROW_BIT1);
  assign slope_x = DEPTH_WIDTH'(stage1_slope_x);
  assign slope_y = DEPTH_WIDTH'(stage1_slope_y);

  assign plane_depth = stage1_depth
                     + (column_one ? slope_x : DEPTH_ZERO)
                     + (column_two ? (slope_x <<< 1) : DEPTH_ZERO)
                     + (row_one ? slope_y : DEPTH_ZERO)
                     + (row_two ? (slope_y <<< 1) : DEPTH_ZERO);

  always_comb begin
    if (plane_depth < DEPTH_ZERO) begin
      clamped_depth = 16'd0;
    end else if (plane_depth > DEPTH_MAX) begin
      clamped_depth = 16'hFFFF;
    end else begin
      clamped_depth = plane_depth[15:0];
    end
  end

  logic [PIXELS-1:0] stage2_select;
  logic [15:0]       stage2_depth;
  logic [7:0]        stage2_weight;
  logic [7:0]        stage2_red;
  logic [7:0]        stage2_green;
  logic [7:0]        stage2_blue;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_select <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_select <= stage1_select;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage2_depth <= clamped_depth;
    stage2_weight <= curve[stage1_index];
    stage2_red <= stage1_red;
    stage2_green <= stage1_green;
    stage2_blue <= stage1_blue;
  end

  // STAGE 3: WEIGHTED COLORS AND WINDOW BOUNDS
  logic [15:0] red_product;
  logic [15:0] green_product;
  logic [15:0] blue_product;
  logic        weight_nonzero;

  assign red_product = stage2_weight * stage2_red + 16'd8;
  assign green_product = stage2_weight * stage2_green + 16'd8;
  assign blue_product = stage2_weight * stage2_blue + 16'd8;

  // A zero weight leaves the pixel state as it is. The slot keeps its valid bit, so the
  // issue order and the pipeline occupancy do not change.
  assign weight_nonzero = |stage2_weight;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      out_select <= '0;
    end else begin
      stage3_valid <= stage2_valid;
      out_select <= weight_nonzero ? stage2_select : '0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    out_depth <= stage2_depth;
    out_depth_plus <= {1'b0, stage2_depth} + {1'b0, depth_window};
    out_depth_minus <= {1'b0, stage2_depth} - {1'b0, depth_window};
    out_weight <= stage2_weight;
    out_red <= 12'(red_product >> 4);
    out_green <= 12'(green_product >> 4);
    out_blue <= 12'(blue_product >> 4);
  end

endmodule

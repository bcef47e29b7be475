// Splat terms at the subtile origin, then the ellipse value, coverage and falloff index of each pixel.
module ptr_cover
  import ptr_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_clk,   // ungated, for the stage gates
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0]             tile_row,
  input  logic [1:0]             tile_col,

  // FROM QUEUE
  input  logic                   in_valid,
  input  logic                   in_end,
  input  logic [BCAST_WIDTH-1:0] in_data,
  output logic                   in_ready,

  // TO ISSUE
  output logic                   out_valid,
  output logic                   out_end,
  output logic [PIXELS-1:0]      out_mask,
  output logic [PIXELS-1:0][3:0] out_index,
  output logic signed [18:0]     out_depth,
  output logic signed [9:0]      out_slope_x,
  output logic signed [9:0]      out_slope_y,
  output logic [7:0]             out_red,
  output logic [7:0]             out_green,
  output logic [7:0]             out_blue,
  input  logic                   out_ready,
  output logic                   busy
);

  localparam int SUM_WIDTH = 28;                        // q and the row terms
  localparam int SLOPE_SUM_WIDTH = 22;                  // q slopes at the subtile origin
  localparam int COLUMN_WIDTH = 23;                     // column terms up to 3*UX + 9*A
  localparam int DEPTH_WIDTH = 19;                      // depth at the subtile origin
  localparam int CONIC_WIDTH = BCAST_B_LSB - BCAST_A_LSB;
  localparam int SLOPE_WIDTH = BCAST_DZDY_LSB - BCAST_DZDX_LSB;
  localparam int COLOR_WIDTH = 8;
  localparam logic signed [SUM_WIDTH-1:0] ZERO = '0;
  localparam logic signed [SUM_WIDTH-1:0] COVER_LIMIT = 4096;

  // Sum of the strap-selected shifted copies of a value, so no multiplier is built.
  function automatic logic signed [SUM_WIDTH-1:0] scaled(
    input logic signed [SUM_WIDTH-1:0] value,
    input logic [3:0]                  factor,
    input int                          shift
  );
    logic signed [SUM_WIDTH-1:0] sum;
    sum = ZERO;
    for (int b = 0; b < 4; b++) begin
      sum = sum + (factor[b] ? (value <<< (shift + b)) : ZERO);
    end
    return sum;
  endfunction

  // Term 2*i*j*B of pixel (i, j) from the stored multiples of B.
  function automatic logic signed [SUM_WIDTH-1:0] cross_term(
    input int                          product,
    input logic signed [SUM_WIDTH-1:0] times_one,
    input logic signed [SUM_WIDTH-1:0] times_three,
    input logic signed [SUM_WIDTH-1:0] times_nine
  );
    case (product)
      1: return times_one <<< 1;
      2: return times_one <<< 2;
      3: return times_three <<< 1;
      4: return times_one <<< 3;
      6: return times_three <<< 2;
      9: return times_nine <<< 1;
      default: return ZERO;
    endcase
  endfunction

  // STRAP FACTORS
  logic [3:0] column_factor;
  logic [3:0] row_factor;
  logic [3:0] column_square;
  logic [3:0] row_square;
  logic [3:0] column_row;

  assign column_factor = {2'b00, tile_col};
  assign row_factor = {2'b00, tile_row};
  assign column_square = {tile_col[1] & tile_col[0], tile_col[1] & ~tile_col[0], 1'b0, tile_col[0]};
  assign row_square = {tile_row[1] & tile_row[0], tile_row[1] & ~tile_row[0], 1'b0, tile_row[0]};
  assign column_row = (tile_row[0] ? column_factor : 4'd0) + (tile_row[1] ? {column_factor[2:0], 1'b0} : 4'd0);

  // BROADCAST FIELDS
  logic signed [Q_WIDTH-1:0]     field_q;
  logic signed [U_WIDTH-1:0]     field_ux;
  logic signed [U_WIDTH-1:0]     field_uy;
  logic [CONIC_WIDTH-1:0]        field_a;
  logic signed [CONIC_WIDTH-1:0] field_b;
  logic [CONIC_WIDTH-1:0]        field_c;
  logic signed [Z_WIDTH-1:0]     field_depth;
  logic signed [SLOPE_WIDTH-1:0] field_slope_x;
  logic signed [SLOPE_WIDTH-1:0] field_slope_y;

  assign field_q = in_data[BCAST_Q_LSB +: Q_WIDTH];
  assign field_ux = in_data[BCAST_UX_LSB +: U_WIDTH];
  assign field_uy = in_data[BCAST_UY_LSB +: U_WIDTH];
  assign field_a = in_data[BCAST_A_LSB +: CONIC_WIDTH];
  assign field_b = in_data[BCAST_B_LSB +: CONIC_WIDTH];
  assign field_c = in_data[BCAST_C_LSB +: CONIC_WIDTH];
  assign field_depth = in_data[BCAST_Z_LSB +: Z_WIDTH];
  assign field_slope_x = in_data[BCAST_DZDX_LSB +: SLOPE_WIDTH];
  assign field_slope_y = in_data[BCAST_DZDY_LSB +: SLOPE_WIDTH];

  logic signed [SUM_WIDTH-1:0] wide_q;
  logic signed [SUM_WIDTH-1:0] wide_ux;
  logic signed [SUM_WIDTH-1:0] wide_uy;
  logic signed [SUM_WIDTH-1:0] wide_a;
  logic signed [SUM_WIDTH-1:0] wide_b;
  logic signed [SUM_WIDTH-1:0] wide_c;
  logic signed [SUM_WIDTH-1:0] wide_depth;
  logic signed [SUM_WIDTH-1:0] wide_slope_x;
  logic signed [SUM_WIDTH-1:0] wide_slope_y;

  assign wide_q = SUM_WIDTH'(field_q);
  assign wide_ux = SUM_WIDTH'(field_ux);
  assign wide_uy = SUM_WIDTH'(field_uy);
  assign wide_a = {{(SUM_WIDTH - CONIC_WIDTH){1'b0}}, field_a};
  assign wide_b = SUM_WIDTH'(field_b);
  assign wide_c = {{(SUM_WIDTH - CONIC_WIDTH){1'b0}}, field_c};
  assign wide_depth = SUM_WIDTH'(field_depth);
  assign wide_slope_x = SUM_WIDTH'(field_slope_x);
  assign wide_slope_y = SUM_WIDTH'(field_slope_y);

  // STAGE 1: TERMS AT THE SUBTILE ORIGIN
  logic signed [SUM_WIDTH-1:0]       origin_q;
  logic signed [SLOPE_SUM_WIDTH-1:0] origin_ux;
  logic signed [SLOPE_SUM_WIDTH-1:0] origin_uy;
  logic signed [DEPTH_WIDTH-1:0]     origin_depth;

  assign origin_q = wide_q
                  + scaled(wide_ux, column_factor, 2)
                  + scaled(wide_uy, row_factor, 2)
                  + scaled(wide_a, column_square, 4)
                  + scaled(wide_b, column_row, 5)
                  + scaled(wide_c, row_square, 4);
  assign origin_ux = SLOPE_SUM_WIDTH'(wide_ux + scaled(wide_a, column_factor, 3) + scaled(wide_b, row_factor, 3));
  assign origin_uy = SLOPE_SUM_WIDTH'(wide_uy + scaled(wide_b, column_factor, 3) + scaled(wide_c, row_factor, 3));
  assign origin_depth = DEPTH_WIDTH'(wide_depth + scaled(wide_slope_x, column_factor, 2) + scaled(wide_slope_y, row_factor, 2));

  logic                              stage1_valid;
  logic                              stage1_end;
  logic signed [SUM_WIDTH-1:0]       stage1_q;
  logic signed [SLOPE_SUM_WIDTH-1:0] stage1_ux;
  logic signed [SLOPE_SUM_WIDTH-1:0] stage1_uy;
  logic [CONIC_WIDTH-1:0]            stage1_a;
  logic signed [CONIC_WIDTH-1:0]     stage1_b;
  logic [CONIC_WIDTH-1:0]            stage1_c;
  logic signed [DEPTH_WIDTH-1:0]     stage1_depth;
  logic signed [SLOPE_WIDTH-1:0]     stage1_slope_x;
  logic signed [SLOPE_WIDTH-1:0]     stage1_slope_y;
  logic [3*COLOR_WIDTH-1:0]          stage1_color;
  logic                              stage1_ready;
  logic                              stage2_ready;

  assign stage1_ready = !stage1_valid || stage2_ready;
  assign in_ready = stage1_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (stage1_ready) begin
      stage1_valid <= in_valid;
    end
  end

  logic stage1_load;
  logic stage1_clk;

  assign stage1_load = stage1_ready && in_valid;

  ptr_clock_gate u_stage1_gate (
    .clk         (core_clk),
    .enable      (stage1_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if (stage1_load) begin
      stage1_end <= in_end;
      stage1_q <= origin_q;
      stage1_ux <= origin_ux;
      stage1_uy <= origin_uy;
      stage1_a <= field_a;
      stage1_b <= field_b;
      stage1_c <= field_c;
      stage1_depth <= origin_depth;
      stage1_slope_x <= field_slope_x;
      stage1_slope_y <= field_slope_y;
      stage1_color <= in_data[BCAST_RED_LSB +: 3*COLOR_WIDTH];
    end
  end

  // STAGE 2: ROW AND COLUMN TERMS
  logic signed [SUM_WIDTH-1:0] base_q;
  logic signed [SUM_WIDTH-1:0] base_ux;
  logic signed [SUM_WIDTH-1:0] base_uy;
  logic signed [SUM_WIDTH-1:0] base_a;
  logic signed [SUM_WIDTH-1:0] base_b;
  logic signed [SUM_WIDTH-1:0] base_c;

  assign base_q = stage1_q;
  assign base_ux = SUM_WIDTH'(stage1_ux);
  assign base_uy = SUM_WIDTH'(stage1_uy);
  assign base_a = {{(SUM_WIDTH - CONIC_WIDTH){1'b0}}, stage1_a};
  assign base_b = SUM_WIDTH'(stage1_b);
  assign base_c = {{(SUM_WIDTH - CONIC_WIDTH){1'b0}}, stage1_c};

  logic signed [SUM_WIDTH-1:0]     row_term [4];
  logic signed [COLUMN_WIDTH-1:0]  column_term [1:3];
  logic signed [CONIC_WIDTH+1:0]   b_times_three;
  logic signed [CONIC_WIDTH+3:0]   b_times_nine;

  assign row_term[0] = base_q;
  assign row_term[1] = base_q + base_uy + base_c;
  assign row_term[2] = base_q + (base_uy <<< 1) + (base_c <<< 2);
  assign row_term[3] = base_q + base_uy + (base_uy <<< 1) + base_c + (base_c <<< 3);
  assign column_term[1] = COLUMN_WIDTH'(base_ux + base_a);
  assign column_term[2] = COLUMN_WIDTH'(base_ux + (base_a <<< 1));   // half of 2*UX + 4*A, which is even
  assign column_term[3] = COLUMN_WIDTH'(base_ux + (base_ux <<< 1) + base_a + (base_a <<< 3));
  assign b_times_three = (CONIC_WIDTH+2)'(base_b + (base_b <<< 1));
  assign b_times_nine = (CONIC_WIDTH+4)'(base_b + (base_b <<< 3));

  logic                                 stage2_valid;
  logic                                 stage2_end;
  logic signed [SUM_WIDTH-1:0]          stage2_row [4];
  logic signed [COLUMN_WIDTH-1:0]       stage2_column [1:3];
  logic signed [CONIC_WIDTH-1:0]        stage2_b;
  logic signed [CONIC_WIDTH+1:0]        stage2_b_three;
  logic signed [CONIC_WIDTH+3:0]        stage2_b_nine;
  logic signed [DEPTH_WIDTH-1:0]        stage2_depth;
  logic signed [SLOPE_WIDTH-1:0]        stage2_slope_x;
  logic signed [SLOPE_WIDTH-1:0]        stage2_slope_y;
  logic [3*COLOR_WIDTH-1:0]             stage2_color;

  assign stage2_ready = !stage2_valid || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_ready) begin
      stage2_valid <= stage1_valid;
    end
  end

  logic stage2_load;
  logic stage2_clk;

  assign stage2_load = stage2_ready && stage1_valid;

  ptr_clock_gate u_stage2_gate (
    .clk         (core_clk),
    .enable      (stage2_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    if (stage2_load) begin
      stage2_end <= stage1_end;
      stage2_row <= row_term;
      stage2_column <= column_term;
      stage2_b <= stage1_b;
      stage2_b_three <= b_times_three;
      stage2_b_nine <= b_times_nine;
      stage2_depth <= stage1_depth;
      stage2_slope_x <= stage1_slope_x;
      stage2_slope_y <= stage1_slope_y;
      stage2_color <= stage1_color;
    end
  end

  // STAGE 3: PIXEL VALUES, COVERAGE AND FALLOFF INDEX
  logic signed [SUM_WIDTH-1:0]      pixel_column [4];
  logic signed [SUM_WIDTH-1:0]      cross_one;
  logic signed [SUM_WIDTH-1:0]      cross_three;
  logic signed [SUM_WIDTH-1:0]      cross_nine;

  assign pixel_column[0] = ZERO;
  assign pixel_column[1] = SUM_WIDTH'(stage2_column[1]);
  assign pixel_column[2] = SUM_WIDTH'(stage2_column[2]) <<< 1;
  assign pixel_column[3] = SUM_WIDTH'(stage2_column[3]);
  assign cross_one = SUM_WIDTH'(stage2_b);
  assign cross_three = SUM_WIDTH'(stage2_b_three);
  assign cross_nine = SUM_WIDTH'(stage2_b_nine);

  for (genvar j = 0; j < 4; j++) begin : g_row
    for (genvar i = 0; i < 4; i++) begin : g_column
      logic signed [SUM_WIDTH-1:0] pixel_q;

      assign pixel_q = stage2_row[j] + pixel_column[i] + cross_term(i * j, cross_one, cross_three, cross_nine);
      assign out_mask[4*j + i] = pixel_q < COVER_LIMIT;
      assign out_index[4*j + i] = pixel_q[SUM_WIDTH-1] ? 4'd0 : pixel_q[11:8];
    end
  end

  assign busy = stage1_valid;
  assign out_valid = stage2_valid;
  assign out_end = stage2_end;
  assign out_depth = stage2_depth;
  assign out_slope_x = stage2_slope_x;
  assign out_slope_y = stage2_slope_y;
  assign {out_blue, out_green, out_red} = stage2_color;

endmodule

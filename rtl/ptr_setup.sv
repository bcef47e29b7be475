// Splat setup: reads staged splats and computes their ellipse and depth-plane terms at the bin origin.
module ptr_setup
  import ptr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // BIN DESCRIPTORS
  input  logic [1:0]                   bin_valid,
  input  logic [1:0][7:0]              bin_x,
  input  logic [1:0][7:0]              bin_y,
  input  logic [1:0][8:0]              bin_count,
  input  logic [1:0]                   bin_complete,
  output logic                         bin_release,
  output logic                         release_slot,

  // STAGING READ
  output logic                         read_enable,
  output logic                         read_bank,
  output logic [7:0]                   read_address,
  input  logic [SPLAT_WIDTH-1:0]       read_data,

  // BROADCAST WORDS
  output logic                         word_valid,
  output logic                         word_end,
  output logic [BCAST_WIDTH-1:0]       word_data,
  input  logic                         word_take
);

  // Words issued but not yet popped never exceed the FIFO, so the pipeline never stalls. A pop
  // frees its entry for an issue in the same cycle, so eight entries cover the eight cycles from
  // issue to pop and keep one word a cycle going.
  localparam int FIFO_DEPTH = 8;

  // ISSUE
  logic       slot;
  logic [8:0] index;
  logic [3:0] space;
  logic       room;
  logic       issue_read;
  logic       issue_end;
  logic       issue;
  logic       cull_release;

  assign room = (space != '0) | word_take;
  assign issue_read = bin_valid[slot] & (index != bin_count[slot]) & room;
  assign issue_end = bin_valid[slot] & bin_complete[slot] & (index == bin_count[slot]) & room;
  assign issue = issue_read | issue_end;
  assign bin_release = issue_end;
  assign release_slot = slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      index <= '0;
      space <= 4'(FIFO_DEPTH);
    end else begin
      if (issue_end) begin
        slot <= ~slot;
        index <= '0;
      end else if (issue_read) begin
        index <= index + 9'd1;
      end
      space <= space - {3'd0, issue} + {3'd0, word_take} + {3'd0, cull_release};
    end
  end

  // STAGE 0: READ REQUEST
  // The request is registered so that the write arbitration in the input sees it straight from a flop.
  logic       s0_clk;
  logic       s0_valid;
  logic       s0_end;
  logic [7:0] s0_x;
  logic [7:0] s0_y;

  ptr_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (issue_read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
    end
    s0_end <= issue_end;
  end

  always_ff @(posedge s0_clk) begin
    if (issue_read) begin
      read_bank <= slot;
      read_address <= index[7:0];
      s0_x <= bin_x[slot];
      s0_y <= bin_y[slot];
    end
  end

  assign read_enable = s0_valid & ~s0_end;

  // STAGE 1: MEMORY READ
  logic       s1_valid;
  logic       s1_end;
  logic [7:0] s1_x;
  logic [7:0] s1_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
    s1_end <= s0_end;
    if (read_enable) begin
      s1_x <= s0_x;
      s1_y <= s0_y;
    end
  end

  // STAGE 2: SPLAT
  logic                   s2_clk;
  logic                   s2_valid;
  logic                   s2_end;
  logic [7:0]             s2_x;
  logic [7:0]             s2_y;
  logic [SPLAT_WIDTH-1:0] s2_splat;

  ptr_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      ((s1_valid && !s1_end) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_end <= s1_end;
  end

  always_ff @(posedge s2_clk) begin
    if (s1_valid & ~s1_end) begin
      s2_x <= s1_x;
      s2_y <= s1_y;
      s2_splat <= read_data;
    end
  end

  // STAGE 3: OFFSETS AND CULLING
  logic signed [17:0] dx_full;
  logic signed [17:0] dy_full;
  logic               cull;
  logic               s3_clk;
  logic               s3_valid;
  logic               s3_end;
  logic signed [10:0] s3_dx;
  logic signed [10:0] s3_dy;
  logic [15:0]        s3_depth;
  logic signed [9:0]  s3_dzdx;
  logic signed [9:0]  s3_dzdy;
  logic [11:0]        s3_a;
  logic signed [11:0] s3_b;
  logic [11:0]        s3_c;
  logic [23:0]        s3_color;

  // The bin's first pixel center is at 256 * bin + 8 in sixteenths of a pixel.
  assign dx_full = $signed({2'b00, s2_x, 8'h08}) - 18'(signed'(s2_splat[SPLAT_CX_LSB +: 16]));
  assign dy_full = $signed({2'b00, s2_y, 8'h08}) - 18'(signed'(s2_splat[SPLAT_CY_LSB +: 16]));
  assign cull = ~((dx_full[17:10] == 8'h00) | (dx_full[17:10] == 8'hff))
              | ~((dy_full[17:10] == 8'h00) | (dy_full[17:10] == 8'hff));
  assign cull_release = s2_valid & ~s2_end & cull;

  // The cull term is left out of the gate's enable to keep the offset subtractors off its setup
  // path. A culled splat opens the gate for a cycle and loads nothing.
  ptr_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      ((s2_valid && !s2_end) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & (s2_end | ~cull);
    end
    s3_end <= s2_end;
  end

  always_ff @(posedge s3_clk) begin
    if (s2_valid & ~s2_end & ~cull) begin
      s3_dx <= dx_full[10:0];
      s3_dy <= dy_full[10:0];
      s3_depth <= s2_splat[SPLAT_DEPTH_LSB +: 16];
      s3_dzdx <= s2_splat[SPLAT_DZDX_LSB +: 10];
      s3_dzdy <= s2_splat[SPLAT_DZDY_LSB +: 10];
      s3_a <= s2_splat[SPLAT_CONIC_A_LSB +: 12];
      s3_b <= s2_splat[SPLAT_CONIC_B_LSB +: 12];
      s3_c <= s2_splat[SPLAT_CONIC_C_LSB +: 12];
      s3_color <= {s2_splat[SPLAT_BLUE_LSB +: 8], s2_splat[SPLAT_GREEN_LSB +: 8], s2_splat[SPLAT_RED_LSB +: 8]};
    end
  end

  // STAGE 4: SLOPE AND DEPTH PRODUCTS
  logic               s4_clk;
  logic               s4_valid;
  logic               s4_end;
  logic signed [10:0] s4_dx;
  logic signed [10:0] s4_dy;
  logic signed [22:0] s4_ax;                            // A * DX0
  logic signed [22:0] s4_by;                            // B * DY0
  logic signed [22:0] s4_bx;                            // B * DX0
  logic signed [22:0] s4_cy;                            // C * DY0
  logic signed [20:0] s4_zx;                            // DZDX * DX0
  logic signed [20:0] s4_zy;                            // DZDY * DY0
  logic [15:0]        s4_depth;
  logic signed [9:0]  s4_dzdx;
  logic signed [9:0]  s4_dzdy;
  logic [11:0]        s4_a;
  logic signed [11:0] s4_b;
  logic [11:0]        s4_c;
  logic [23:0]        s4_color;

  ptr_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      ((s3_valid && !s3_end) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_end <= s3_end;
  end

  always_ff @(posedge s4_clk) begin
    if (s3_valid & ~s3_end) begin
      s4_dx <= s3_dx;
      s4_dy <= s3_dy;
      s4_ax <= 23'($signed({1'b0, s3_a}) * s3_dx);
      s4_by <= 23'(s3_b * s3_dy);
      s4_bx <= 23'(s3_b * s3_dx);
      s4_cy <= 23'($signed({1'b0, s3_c}) * s3_dy);
      s4_zx <= 21'(s3_dzdx * s3_dx);
      s4_zy <= 21'(s3_dzdy * s3_dy);
      s4_depth <= s3_depth;
      s4_dzdx <= s3_dzdx;
      s4_dzdy <= s3_dzdy;
      s4_a <= s3_a;
      s4_b <= s3_b;
      s4_c <= s3_c;
      s4_color <= s3_color;
    end
  end

  // STAGE 5: SLOPE SUMS AND DEPTH
  logic               s5_clk;
  logic               s5_valid;
  logic               s5_end;
  logic signed [10:0] s5_dx;
  logic signed [10:0] s5_dy;
  logic signed [23:0] s5_sx;                            // A * DX0 + B * DY0
  logic signed [23:0] s5_sy;                            // B * DX0 + C * DY0
  logic signed [17:0] s5_z;
  logic [11:0]        s5_a;
  logic signed [11:0] s5_b;
  logic [11:0]        s5_c;
  logic signed [9:0]  s5_dzdx;
  logic signed [9:0]  s5_dzdy;
  logic [23:0]        s5_color;

  ptr_clock_gate u_s5_gate (
    .clk         (clk),
    .enable      ((s4_valid && !s4_end) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
    s5_end <= s4_end;
  end

  // The depth is folded in before the shift, since 16 * DEPTH leaves the low four bits alone.
  always_ff @(posedge s5_clk) begin
    if (s4_valid & ~s4_end) begin
      s5_dx <= s4_dx;
      s5_dy <= s4_dy;
      s5_sx <= 24'(s4_ax) + 24'(s4_by);
      s5_sy <= 24'(s4_bx) + 24'(s4_cy);
      s5_z <= 18'(($signed({3'b000, s4_depth, 4'b0000}) + 23'(s4_zx) + 23'(s4_zy) + 23'sd8) >>> 4);
      s5_a <= s4_a;
      s5_b <= s4_b;
      s5_c <= s4_c;
      s5_dzdx <= s4_dzdx;
      s5_dzdy <= s4_dzdy;
      s5_color <= s4_color;
    end
  end

  // STAGE 6: ELLIPSE PRODUCTS AND SLOPES
  // A*DX0*DX0 + 2*B*DX0*DY0 + C*DY0*DY0 is DX0 * sx + DY0 * sy, which reuses the slope sums.
  logic               s6_clk;
  logic               s6_valid;
  logic               s6_end;
  logic signed [34:0] s6_qx;                            // DX0 * sx
  logic signed [34:0] s6_qy;                            // DY0 * sy
  logic signed [20:0] s6_ux;
  logic signed [20:0] s6_uy;
  logic signed [17:0] s6_z;
  logic [11:0]        s6_a;
  logic signed [11:0] s6_b;
  logic [11:0]        s6_c;
  logic signed [9:0]  s6_dzdx;
  logic signed [9:0]  s6_dzdy;
  logic [23:0]        s6_color;

  ptr_clock_gate u_s6_gate (
    .clk         (clk),
    .enable      ((s5_valid && !s5_end) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
    s6_end <= s5_end;
  end

  // (2 * s + 8) >> 4 equals (s + 4) >> 3.
  always_ff @(posedge s6_clk) begin
    if (s5_valid & ~s5_end) begin
      s6_qx <= 35'(s5_dx * s5_sx);
      s6_qy <= 35'(s5_dy * s5_sy);
      s6_ux <= 21'((s5_sx + 24'sd4) >>> 3);
      s6_uy <= 21'((s5_sy + 24'sd4) >>> 3);
      s6_z <= s5_z;
      s6_a <= s5_a;
      s6_b <= s5_b;
      s6_c <= s5_c;
      s6_dzdx <= s5_dzdx;
      s6_dzdy <= s5_dzdy;
      s6_color <= s5_color;
    end
  end

  // STAGE 7: ELLIPSE VALUE AND WORD
  logic [BCAST_WIDTH-1:0] word;

  assign word[BCAST_Q_LSB +: Q_WIDTH] = Q_WIDTH'((s6_qx + s6_qy + 35'sd128) >>> 8);
  assign word[BCAST_UX_LSB +: U_WIDTH] = s6_ux;
  assign word[BCAST_UY_LSB +: U_WIDTH] = s6_uy;
  assign word[BCAST_A_LSB +: 12] = s6_a;
  assign word[BCAST_B_LSB +: 12] = s6_b;
  assign word[BCAST_C_LSB +: 12] = s6_c;
  assign word[BCAST_Z_LSB +: Z_WIDTH] = s6_z;
  assign word[BCAST_DZDX_LSB +: 10] = s6_dzdx;
  assign word[BCAST_DZDY_LSB +: 10] = s6_dzdy;
  assign word[BCAST_RED_LSB +: 8] = s6_color[7:0];
  assign word[BCAST_GREEN_LSB +: 8] = s6_color[15:8];
  assign word[BCAST_BLUE_LSB +: 8] = s6_color[23:16];

  // OUTPUT FIFO
  logic [FIFO_DEPTH-1:0][BCAST_WIDTH-1:0] fifo_data;
  logic [FIFO_DEPTH-1:0]                  fifo_end;
  logic [2:0]                             write_pointer;
  logic [2:0]                             read_pointer;
  logic [3:0]                             fifo_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (s6_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (word_take) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, s6_valid} - {3'd0, word_take};
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid) begin
      fifo_end[write_pointer] <= s6_end;
    end
  end

  // Entry data, one gate each
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_entry
    logic                   entry_write;
    logic                   entry_clk;
    logic [BCAST_WIDTH-1:0] entry_data;

    assign entry_write = s6_valid & ~s6_end & (write_pointer == 3'(entry));

    ptr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry_data <= word;
      end
    end

    assign fifo_data[entry] = entry_data;
  end

  assign word_valid = fifo_count != '0;
  assign word_end = fifo_end[read_pointer];
  assign word_data = fifo_data[read_pointer];

endmodule

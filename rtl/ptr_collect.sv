// Drain collection: joins the tiles' half pixels into output beats and writes them to pixel memory.
module ptr_collect
  import ptr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // TILE DRAIN
  input  logic [TILES-1:0]                  drain_valid,
  input  logic [TILES-1:0][DRAIN_WIDTH-1:0] drain_data,

  // PIXEL MEMORY WRITE
  output logic                              write_enable,
  output logic                              write_bank,
  output logic [5:0]                        write_address,
  output logic [PIXEL_WIDTH-1:0]            write_data,
  output logic                              bin_written
);

  localparam int LANES = TILES / 2;

  // TILE RETURN REGISTERS
  logic [TILES-1:0]                  valid_q;
  logic [TILES-1:0][DRAIN_WIDTH-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= drain_valid;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      if (drain_valid[tile]) begin
        data_q[tile] <= drain_data[tile];
      end
    end
  end

  // HALF PIXELS
  // Every tile drains in lockstep, so the array's valid is taken from all of them together.
  logic                              drain_now;
  logic                              high_half;         // the word in data_q is bits 31:16
  logic [TILES-1:0][DRAIN_WIDTH-1:0] low_q;             // bits 15:0 of the pixel, every tile
  logic [LANES-1:0][DRAIN_WIDTH-1:0] high_q;            // bits 31:16 of the pixel, tiles 8 to 15
  logic                              second_word;

  assign drain_now = &valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_half <= 1'b0;
      second_word <= 1'b0;
    end else begin
      if (drain_now) begin
        high_half <= ~high_half;
      end
      second_word <= drain_now & high_half;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_now & ~high_half) begin
      low_q <= data_q;
    end
    if (drain_now & high_half) begin
      high_q <= data_q[TILES-1:LANES];
    end
  end

  // BEATS
  // Beat 2p goes out in the cycle the high halves arrive and beat 2p+1 in the next, one write a cycle.
  logic [PIXEL_WIDTH-1:0] first_beat;
  logic [PIXEL_WIDTH-1:0] second_beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign first_beat[32*lane +: 32] = {data_q[lane], low_q[lane]};
    assign second_beat[32*lane +: 32] = {high_q[lane], low_q[LANES+lane]};
  end

  assign write_enable = (drain_now & high_half) | second_word;
  assign write_data = second_word ? second_beat : first_beat;

  // ADDRESSES
  logic [4:0] beat;
  logic [1:0] bin;                                      // drained bin count, modulo 4

  assign write_bank = bin[0];
  assign write_address = {bin[1], beat};
  assign bin_written = second_word & (beat == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      bin <= '0;
    end else begin
      if (write_enable) begin
        beat <= beat + 5'd1;
      end
      if (bin_written) begin
        bin <= bin + 2'd1;
      end
    end
  end

endmodule

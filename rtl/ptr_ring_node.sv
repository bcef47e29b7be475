// Register ring node of the tile, holding the falloff curve, the depth window and the tile index.
module ptr_ring_node
  import ptr_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [1:0]            tile_row,
  input  logic [1:0]            tile_col,

  // RING
  input  logic                  ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // CONFIGURATION
  output logic [15:0][7:0]      curve,
  output logic [15:0]           depth_window
);

  localparam int NODE_WIDTH = RING_REFUSED_BIT - RING_NODE_LSB;
  localparam int ADDRESS_WIDTH = RING_DONE_BIT - RING_REG_LSB;
  localparam logic [ADDRESS_WIDTH-1:0] DEPTH_WINDOW_ADDRESS = 8'h10;
  localparam logic [ADDRESS_WIDTH-1:0] TILE_INDEX_ADDRESS = 8'h11;
  localparam logic [15:0] DEPTH_WINDOW_RESET = 16'd256;

  // PIN REGISTERS
  logic                  reset_n;
  logic                  word_valid;
  logic [RING_WIDTH-1:0] word;

  always_ff @(posedge ring_clk) begin
    reset_n <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    word <= ring_in_data;
  end

  // DECODE
  logic [3:0]               tile_index;
  logic [NODE_WIDTH-1:0]    node;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     is_write;
  logic                     own_node;
  logic                     all_tiles;
  logic                     act;

  assign tile_index = {tile_row, tile_col};
  assign node = word[RING_NODE_LSB +: NODE_WIDTH];
  assign address = word[RING_REG_LSB +: ADDRESS_WIDTH];
  assign is_write = word[RING_WRITE_BIT];
  assign own_node = node == NODE_WIDTH'(tile_index) + 1'b1;
  assign all_tiles = node == NODE_WIDTH'(RING_NODE_ALL_TILES);

  // A read of all tiles is answered by tile 0 alone.
  assign act = word_valid && !word[RING_REFUSED_BIT] && (own_node || (all_tiles && (is_write || tile_index == 4'd0)));

  // READ DATA
  logic [15:0] read_data;

  always_comb begin
    if (address[ADDRESS_WIDTH-1:4] == '0) begin
      read_data = {8'd0, curve[address[3:0]]};
    end else if (address == DEPTH_WINDOW_ADDRESS) begin
      read_data = depth_window;
    end else if (address == TILE_INDEX_ADDRESS) begin
      read_data = {12'd0, tile_index};
    end else begin
      read_data = '0;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      for (int k = 0; k < 16; k++) begin
        curve[k] <= 8'(255 - 16 * k);
      end
      depth_window <= DEPTH_WINDOW_RESET;
    end else if (act && is_write) begin
      if (address[ADDRESS_WIDTH-1:4] == '0) begin
        curve[address[3:0]] <= word[7:0];
      end
      if (address == DEPTH_WINDOW_ADDRESS) begin
        depth_window <= word[15:0];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (act) begin
      ring_out_data <= {word[RING_WIDTH-1:RING_DONE_BIT+1], 1'b1, address, is_write ? word[15:0] : read_data};
    end else begin
      ring_out_data <= word;
    end
  end

endmodule

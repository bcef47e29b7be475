// Splat raster-and-blend engine: stream interfaces, staging memories, setup and the 4x4 tile array.
module ptr_top
  import ptr_pkg::*;
(
  // CORE CLOCK
  input  logic                       clk,
  input  logic                       rst_n,

  // SPLAT STREAM
  input  logic [SPLAT_WIDTH-1:0]     splat_tdata,
  input  logic                       splat_tvalid,
  input  logic                       splat_tlast,
  output logic                       splat_tready,

  // PIXEL STREAM
  output logic [PIXEL_WIDTH-1:0]     pixel_tdata,
  output logic                       pixel_tvalid,
  output logic                       pixel_tlast,
  input  logic                       pixel_tready,

  // PASS-THROUGH BUS
  input  logic [BUS_WIDTH-1:0]       isp_bus_in,
  output logic [BUS_WIDTH-1:0]       isp_bus_out,

  // REGISTER RING
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_in_valid,
  input  logic [RING_WIDTH-1:0]      ring_in_data,
  output logic                       ring_in_ready,
  output logic                       ring_out_valid,
  output logic [RING_WIDTH-1:0]      ring_out_data,

  // SCAN
  input  logic                       scan_en,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_sync_rst_n;
  logic tile_rst_n;
  logic tile_ring_rst_n;

  ptr_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  ptr_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  always_ff @(posedge clk) begin
    tile_rst_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    tile_ring_rst_n <= ring_sync_rst_n;
  end

  // SPLAT INPUT
  logic                          take_bins;
  logic                          header_taken;
  logic [1:0]                    bin_valid;
  logic [1:0][7:0]               bin_x;
  logic [1:0][7:0]               bin_y;
  logic [1:0][8:0]               bin_count;
  logic [1:0]                    bin_complete;
  logic                          bin_release;
  logic                          release_slot;
  logic                          read_enable;
  logic                          read_bank;
  logic [7:0]                    read_address;
  logic [SPLAT_WIDTH-1:0]        read_data;
  logic [15:0]                   drop_count;
  logic [15:0]                   bin_counter;

  ptr_splat_in u_splat_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .splat_tdata  (splat_tdata),
    .splat_tvalid (splat_tvalid),
    .splat_tlast  (splat_tlast),
    .splat_tready (splat_tready),
    .take_bins    (take_bins),
    .header_taken (header_taken),
    .bin_valid    (bin_valid),
    .bin_x        (bin_x),
    .bin_y        (bin_y),
    .bin_count    (bin_count),
    .bin_complete (bin_complete),
    .bin_release  (bin_release),
    .release_slot (release_slot),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_data    (read_data),
    .drop_count   (drop_count),
    .bin_counter  (bin_counter)
  );

  // SETUP
  logic                          word_valid;
  logic                          word_end;
  logic [BCAST_WIDTH-1:0]        word_data;
  logic                          word_take;

  ptr_setup u_setup (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid),
    .bin_x        (bin_x),
    .bin_y        (bin_y),
    .bin_count    (bin_count),
    .bin_complete (bin_complete),
    .bin_release  (bin_release),
    .release_slot (release_slot),
    .read_enable  (read_enable),
    .read_bank    (read_bank),
    .read_address (read_address),
    .read_data    (read_data),
    .word_valid   (word_valid),
    .word_end     (word_end),
    .word_data    (word_data),
    .word_take    (word_take)
  );

  // BROADCAST
  logic [1:0]                        bcast_valid;
  logic [1:0]                        bcast_end;
  logic [1:0][BCAST_WIDTH-1:0]       bcast_data;
  logic [TILES-1:0]                  bcast_credit;
  logic [TILES-1:0]                  snap_done;
  logic                              drain_start;
  logic                              slot_read_out;
  logic                              slot_ending;

  ptr_broadcast u_broadcast (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_end      (word_end),
    .word_data     (word_data),
    .word_take     (word_take),
    .bcast_valid   (bcast_valid),
    .bcast_end     (bcast_end),
    .bcast_data    (bcast_data),
    .bcast_credit  (bcast_credit),
    .snap_done     (snap_done),
    .drain_start   (drain_start),
    .slot_read_out (slot_read_out),
    .slot_ending   (slot_ending)
  );

  // COLLECT
  logic [TILES-1:0]                  drain_valid;
  logic [TILES-1:0][DRAIN_WIDTH-1:0] drain_data;
  logic                              write_enable;
  logic                              write_bank;
  logic [5:0]                        write_address;
  logic [PIXEL_WIDTH-1:0]            write_data;
  logic                              bin_written;

  ptr_collect u_collect (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .bin_written   (bin_written)
  );

  // PIXEL OUTPUT
  logic bin_sent;

  ptr_pixel_out u_pixel_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .bin_written   (bin_written),
    .pixel_tdata   (pixel_tdata),
    .pixel_tvalid  (pixel_tvalid),
    .pixel_tlast   (pixel_tlast),
    .pixel_tready  (pixel_tready),
    .slot_read_out (slot_read_out),
    .slot_ending   (slot_ending),
    .bin_sent      (bin_sent)
  );

  // WRITE HOLD
  logic hold_request;
  logic hold_grant;

  ptr_hold_control u_hold_control (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .hold_request (hold_request),
    .hold_grant   (hold_grant),
    .header_taken (header_taken),
    .bin_sent     (bin_sent),
    .splat_tready (splat_tready),
    .take_bins    (take_bins)
  );

  // REGISTER RING
  logic [TILES:0]                    ring_valid;          // entry t feeds tile t, entry 16 returns to the top
  logic [TILES:0][RING_WIDTH-1:0]    ring_data;

  ptr_ring_top u_ring_top (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_tx_valid  (ring_valid[0]),
    .ring_tx_data   (ring_data[0]),
    .ring_rx_valid  (ring_valid[TILES]),
    .ring_rx_data   (ring_data[TILES]),
    .hold_request   (hold_request),
    .hold_grant     (hold_grant),
    .drop_count     (drop_count),
    .bin_counter    (bin_counter)
  );

  // TILE ARRAY
  logic [TILE_ROWS:0][TILE_COLS-1:0][BUS_TILE_WIDTH-1:0] bus;  // entry r feeds tile row r

  for (genvar col = 0; col < TILE_COLS; col++) begin : g_bus
    assign bus[0][col] = isp_bus_in[BUS_TILE_WIDTH*col +: BUS_TILE_WIDTH];
    assign isp_bus_out[BUS_TILE_WIDTH*col +: BUS_TILE_WIDTH] = bus[TILE_ROWS][col];
  end

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar col = 0; col < TILE_COLS; col++) begin : g_col
      localparam int TILE = TILE_COLS * row + col;
      localparam int COPY = row / 2;

      ptr_tile u_tile (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (tile_rst_n),
        .ring_rst_n     (tile_ring_rst_n),
        .tile_row       (2'(row)),
        .tile_col       (2'(col)),
        .bcast_valid    (bcast_valid[COPY]),
        .bcast_end      (bcast_end[COPY]),
        .bcast_data     (bcast_data[COPY]),
        .bcast_credit   (bcast_credit[TILE]),
        .snap_done      (snap_done[TILE]),
        .drain_start    (drain_start),
        .drain_valid    (drain_valid[TILE]),
        .drain_data     (drain_data[TILE]),
        .ring_in_valid  (ring_valid[TILE]),
        .ring_in_data   (ring_data[TILE]),
        .ring_out_valid (ring_valid[TILE+1]),
        .ring_out_data  (ring_data[TILE+1]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[TILE_CHAINS*TILE +: TILE_CHAINS]),
        .scan_out       (scan_out[TILE_CHAINS*TILE +: TILE_CHAINS]),
        .isp_bus_in     (bus[row][col]),
        .isp_bus_out    (bus[row+1][col])
      );
    end
  end

  // TOP SCAN CHAINS
  // Driven low until the chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:TILES*TILE_CHAINS] = '0;

endmodule

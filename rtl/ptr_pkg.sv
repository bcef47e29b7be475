// Shared sizes and field positions of the splat engine.
package ptr_pkg;

  // ARRAY
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int TILES = TILE_ROWS * TILE_COLS;
  localparam int EVALUATORS = 3;          // default of ptr_tile's parameter
  localparam int PIXELS = 16;             // pixels of one subtile

  // STREAMS
  localparam int SPLAT_WIDTH = 128;
  localparam int PIXEL_WIDTH = 256;
  localparam int BUS_WIDTH = 520;
  localparam int BUS_TILE_WIDTH = 130;
  localparam int MAX_SPLATS = 256;

  // SPLAT BEAT
  localparam int SPLAT_CX_LSB = 0;        // signed, 4 fraction bits
  localparam int SPLAT_CY_LSB = 16;
  localparam int SPLAT_DEPTH_LSB = 32;    // unsigned
  localparam int SPLAT_DZDX_LSB = 48;     // signed, depth units a pixel
  localparam int SPLAT_DZDY_LSB = 58;
  localparam int SPLAT_CONIC_A_LSB = 68;  // unsigned, 8 fraction bits
  localparam int SPLAT_CONIC_B_LSB = 80;  // signed, 8 fraction bits
  localparam int SPLAT_CONIC_C_LSB = 92;  // unsigned, 8 fraction bits
  localparam int SPLAT_RED_LSB = 104;
  localparam int SPLAT_GREEN_LSB = 112;
  localparam int SPLAT_BLUE_LSB = 120;

  // BROADCAST WORD
  localparam int BCAST_WIDTH = 167;
  localparam int Q_WIDTH = 27;            // signed, 8 fraction bits
  localparam int U_WIDTH = 21;            // signed, 8 fraction bits
  localparam int Z_WIDTH = 18;            // signed integer depth
  localparam int BCAST_Q_LSB = 0;
  localparam int BCAST_UX_LSB = 27;
  localparam int BCAST_UY_LSB = 48;
  localparam int BCAST_A_LSB = 69;
  localparam int BCAST_B_LSB = 81;
  localparam int BCAST_C_LSB = 93;
  localparam int BCAST_Z_LSB = 105;
  localparam int BCAST_DZDX_LSB = 123;
  localparam int BCAST_DZDY_LSB = 133;
  localparam int BCAST_RED_LSB = 143;
  localparam int BCAST_GREEN_LSB = 151;
  localparam int BCAST_BLUE_LSB = 159;

  // TILE
  localparam int QUEUE_DEPTH = 6;
  localparam int STATE_WIDTH = 76;        // depth 16, weight 12, three sums of 16
  localparam int SNAPSHOT_WIDTH = 61;     // weight, sums and valid bit
  localparam int DRAIN_WIDTH = 16;
  localparam int DRAIN_LATENCY = 6;       // drain_start pin to first drain_valid pin
  localparam int TILE_CHAINS = 5;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;

  // REGISTER RING
  localparam int RING_WIDTH = 32;
  localparam int RING_WRITE_BIT = 31;
  localparam int RING_REFUSED_BIT = 30;
  localparam int RING_NODE_LSB = 25;      // 5 bits
  localparam int RING_DONE_BIT = 24;
  localparam int RING_REG_LSB = 16;       // 8 bits
  localparam int RING_NODE_TOP = 0;
  localparam int RING_NODE_ALL_TILES = 31;

endpackage

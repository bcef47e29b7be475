// Pixel state of the subtile, with one read and one write port per evaluator and a one-cycle update.
module ptr_pixel_rf
  import ptr_pkg::PIXELS;
#(
  parameter int EVALUATORS = ptr_pkg::EVALUATORS
) (
  input  logic                                clk,
  input  logic                                core_clk,   // ungated, for the entry gates
  input  logic                                rst_n,
  input  logic                                scan_en,

  // UPDATE PORTS
  input  logic [EVALUATORS-1:0][PIXELS-1:0]   update_select,
  input  logic [EVALUATORS-1:0][15:0]         update_depth,
  input  logic [EVALUATORS-1:0][16:0]         update_depth_plus,
  input  logic [EVALUATORS-1:0][16:0]         update_depth_minus,   // two's complement
  input  logic [EVALUATORS-1:0][7:0]          update_weight,
  input  logic [EVALUATORS-1:0][11:0]         update_red,
  input  logic [EVALUATORS-1:0][11:0]         update_green,
  input  logic [EVALUATORS-1:0][11:0]         update_blue,

  // SNAPSHOT
  input  logic                                snapshot,
  output logic [PIXELS-1:0]                   state_valid,
  output logic [PIXELS-1:0][11:0]             state_weight,
  output logic [PIXELS-1:0][15:0]             state_red,
  output logic [PIXELS-1:0][15:0]             state_green,
  output logic [PIXELS-1:0][15:0]             state_blue
);

  // ENTRIES
  logic        entry_valid [PIXELS];
  logic [15:0] entry_depth [PIXELS];
  logic [11:0] entry_weight [PIXELS];
  logic [15:0] entry_red [PIXELS];
  logic [15:0] entry_green [PIXELS];
  logic [15:0] entry_blue [PIXELS];

  always_comb begin
    for (int n = 0; n < PIXELS; n++) begin
      state_valid[n] = entry_valid[n];
      state_weight[n] = entry_weight[n];
      state_red[n] = entry_red[n];
      state_green[n] = entry_green[n];
      state_blue[n] = entry_blue[n];
    end
  end

  // READ, DEPTH WINDOW AND MERGE PER PORT
  logic [EVALUATORS-1:0]        port_write;
  logic [EVALUATORS-1:0][15:0]  merged_depth;
  logic [EVALUATORS-1:0][11:0]  merged_weight;
  logic [EVALUATORS-1:0][15:0]  merged_red;
  logic [EVALUATORS-1:0][15:0]  merged_green;
  logic [EVALUATORS-1:0][15:0]  merged_blue;

  for (genvar e = 0; e < EVALUATORS; e++) begin : g_port
    logic        read_valid;
    logic [15:0] read_depth;
    logic [11:0] read_weight;
    logic [15:0] read_red;
    logic [15:0] read_green;
    logic [15:0] read_blue;

    always_comb begin
      read_valid = 1'b0;
      read_depth = '0;
      read_weight = '0;
      read_red = '0;
      read_green = '0;
      read_blue = '0;
      for (int n = 0; n < PIXELS; n++) begin
        read_valid = read_valid | (update_select[e][n] & entry_valid[n]);
        read_depth = read_depth | ({16{update_select[e][n]}} & entry_depth[n]);
        read_weight = read_weight | ({12{update_select[e][n]}} & entry_weight[n]);
        read_red = read_red | ({16{update_select[e][n]}} & entry_red[n]);
        read_green = read_green | ({16{update_select[e][n]}} & entry_green[n]);
        read_blue = read_blue | ({16{update_select[e][n]}} & entry_blue[n]);
      end
    end

    // Reset action when the entry is empty or the update lies in front of the window.
    logic        replace;
    logic        reject;
    logic [12:0] weight_sum;
    logic [16:0] red_sum;
    logic [16:0] green_sum;
    logic [16:0] blue_sum;

    assign replace = !read_valid || update_depth_plus[e] < {1'b0, read_depth};
    assign reject = !update_depth_minus[e][16] && update_depth_minus[e][15:0] > read_depth;
    assign port_write[e] = replace || !reject;

    assign weight_sum = {1'b0, read_weight} + {5'd0, update_weight[e]};
    assign red_sum = {1'b0, read_red} + {5'd0, update_red[e]};
    assign green_sum = {1'b0, read_green} + {5'd0, update_green[e]};
    assign blue_sum = {1'b0, read_blue} + {5'd0, update_blue[e]};

    always_comb begin
      if (replace) begin
        merged_depth[e] = update_depth[e];
        merged_weight[e] = {4'd0, update_weight[e]};
        merged_red[e] = {4'd0, update_red[e]};
        merged_green[e] = {4'd0, update_green[e]};
        merged_blue[e] = {4'd0, update_blue[e]};
      end else begin
        merged_depth[e] = (update_depth[e] < read_depth) ? update_depth[e] : read_depth;
        merged_weight[e] = weight_sum[12] ? 12'hFFF : weight_sum[11:0];
        merged_red[e] = red_sum[16] ? 16'hFFFF : red_sum[15:0];
        merged_green[e] = green_sum[16] ? 16'hFFFF : green_sum[15:0];
        merged_blue[e] = blue_sum[16] ? 16'hFFFF : blue_sum[15:0];
      end
    end
  end

  // WRITE BACK
  // The ports of one cycle address distinct entries, so an AND-OR merge of the ports is enough.
  // The entry gate opens on the registered select alone, so no gate sits in the one-cycle loop.
  // A rejected update still holds the entry through hit.
  for (genvar n = 0; n < PIXELS; n++) begin : g_entry
    logic                  selected;
    logic                  entry_clk;
    logic [EVALUATORS-1:0] hit;
    logic [15:0]           write_depth;
    logic [11:0]           write_weight;
    logic [15:0]           write_red;
    logic [15:0]           write_green;
    logic [15:0]           write_blue;

    always_comb begin
      selected = 1'b0;
      for (int e = 0; e < EVALUATORS; e++) begin
        selected = selected | update_select[e][n];
      end
    end

    ptr_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (selected || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_comb begin
      write_depth = '0;
      write_weight = '0;
      write_red = '0;
      write_green = '0;
      write_blue = '0;
      for (int e = 0; e < EVALUATORS; e++) begin
        hit[e] = update_select[e][n] & port_write[e];
        write_depth = write_depth | ({16{hit[e]}} & merged_depth[e]);
        write_weight = write_weight | ({12{hit[e]}} & merged_weight[e]);
        write_red = write_red | ({16{hit[e]}} & merged_red[e]);
        write_green = write_green | ({16{hit[e]}} & merged_green[e]);
        write_blue = write_blue | ({16{hit[e]}} & merged_blue[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || snapshot) begin
        entry_valid[n] <= 1'b0;
      end else if (|hit) begin
        entry_valid[n] <= 1'b1;
      end
    end

    logic [15:0] depth;
    logic [11:0] weight;
    logic [15:0] red;
    logic [15:0] green;
    logic [15:0] blue;

    always_ff @(posedge entry_clk) begin
      if (|hit) begin
        depth <= write_depth;
        weight <= write_weight;
        red <= write_red;
        green <= write_green;
        blue <= write_blue;
      end
    end

    assign entry_depth[n] = depth;
    assign entry_weight[n] = weight;
    assign entry_red[n] = red;
    assign entry_green[n] = green;
    assign entry_blue[n] = blue;
  end

endmodule

// One 4x4-pixel subtile of the splat engine, hardened once and placed sixteen times.
module ptr_tile
  import ptr_pkg::*;
#(
  parameter int EVALUATORS = ptr_pkg::EVALUATORS
) (
  // CLOCKS AND RESETS
  input  logic                       clk,
  input  logic                       ring_clk,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,

  // POSITION STRAPS
  input  logic [1:0]                 tile_row,
  input  logic [1:0]                 tile_col,

  // BROADCAST
  input  logic                       bcast_valid,
  input  logic                       bcast_end,
  input  logic [BCAST_WIDTH-1:0]     bcast_data,
  output logic                       bcast_credit,

  // DRAIN
  output logic                       snap_done,
  input  logic                       drain_start,
  output logic                       drain_valid,
  output logic [DRAIN_WIDTH-1:0]     drain_data,

  // REGISTER RING
  input  logic                       ring_in_valid,
  input  logic [RING_WIDTH-1:0]      ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_WIDTH-1:0]      ring_out_data,

  // SCAN
  input  logic                       scan_en,
  input  logic [TILE_CHAINS-1:0]     scan_in,
  output logic [TILE_CHAINS-1:0]     scan_out,

  // PASS-THROUGH BUS
  input  logic [BUS_TILE_WIDTH-1:0]  isp_bus_in,
  output logic [BUS_TILE_WIDTH-1:0]  isp_bus_out
);

  // Evaluator pipeline depth, which the marker delay must equal so a marker reaches the pixel state behind its bin.
  localparam int MARKER_STAGES = 3;
  localparam int BANKS = 2;

  if (EVALUATORS < 2 || EVALUATORS > 4) begin : g_evaluator_check
    $error("EVALUATORS must be 2 to 4");
  end

  // PIN REGISTERS ON THE UNGATED CLOCK
  logic                   core_reset_n;
  logic                   word_valid;
  logic                   word_end;
  logic [BCAST_WIDTH-1:0] word_data;
  logic                   drain_request;
  logic                   queue_pop;
  logic                   snapshot;
  logic                   resolve_valid;
  logic [DRAIN_WIDTH-1:0] resolve_data;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      word_valid <= 1'b0;
      drain_request <= 1'b0;
      bcast_credit <= 1'b0;
      snap_done <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      word_valid <= bcast_valid;
      drain_request <= drain_start;
      bcast_credit <= queue_pop;
      snap_done <= snapshot;
      drain_valid <= resolve_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_end <= bcast_end;
    word_data <= bcast_data;
    drain_data <= resolve_data;
  end

  // PASS-THROUGH BUS
  ptr_feedthrough u_feedthrough (
    .clk     (clk),
    .bus_in  (isp_bus_in),
    .bus_out (isp_bus_out)
  );

  // TILE CLOCK GATE
  // The enable covers every word and pulse held on the ungated branch, so none reaches a stopped clock.
  // The units' own bank gates take the ungated clock, because each of their loads keeps this gate open.
  logic tile_clk;
  logic tile_enable;
  logic queue_busy;
  logic cover_busy;
  logic issue_busy;
  logic marker_busy;
  logic resolve_busy;
  logic [EVALUATORS-1:0] evaluator_busy;

  assign tile_enable = !core_reset_n
                    || word_valid
                    || queue_busy
                    || cover_busy
                    || issue_busy
                    || (|evaluator_busy)
                    || marker_busy
                    || resolve_busy;

  ptr_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (tile_enable),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  // QUEUE
  logic                   head_valid;
  logic                   head_end;
  logic [BCAST_WIDTH-1:0] head_data;
  logic                   head_ready;

  ptr_tile_queue u_queue (
    .clk        (tile_clk),
    .core_clk   (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (word_valid),
    .push_end   (word_end),
    .push_data  (word_data),
    .head_valid (head_valid),
    .head_end   (head_end),
    .head_data  (head_data),
    .head_ready (head_ready),
    .pop        (queue_pop)
  );

  assign queue_busy = head_valid;

  // COVERAGE
  logic                   cover_valid;
  logic                   cover_end;
  logic [PIXELS-1:0]      cover_mask;
  logic [PIXELS-1:0][3:0] cover_index;
  logic signed [18:0]     cover_depth;
  logic signed [9:0]      cover_slope_x;
  logic signed [9:0]      cover_slope_y;
  logic [7:0]             cover_red;
  logic [7:0]             cover_green;
  logic [7:0]             cover_blue;
  logic                   cover_ready;
  logic                   cover_first_valid;

  ptr_cover u_cover (
    .clk         (tile_clk),
    .core_clk    (clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .tile_row    (tile_row),
    .tile_col    (tile_col),
    .in_valid    (head_valid),
    .in_end      (head_end),
    .in_data     (head_data),
    .in_ready    (head_ready),
    .out_valid   (cover_valid),
    .out_end     (cover_end),
    .out_mask    (cover_mask),
    .out_index   (cover_index),
    .out_depth   (cover_depth),
    .out_slope_x (cover_slope_x),
    .out_slope_y (cover_slope_y),
    .out_red     (cover_red),
    .out_green   (cover_green),
    .out_blue    (cover_blue),
    .out_ready   (cover_ready),
    .busy        (cover_first_valid)
  );

  assign cover_busy = cover_first_valid || cover_valid;

  // ISSUE
  logic                                 bank_free;
  logic                                 marker;
  logic [EVALUATORS-1:0]                pixel_valid;
  logic [EVALUATORS-1:0][PIXELS-1:0]    pixel_select;
  logic [EVALUATORS-1:0][3:0]           pixel_index;
  logic signed [18:0]                   splat_depth;
  logic signed [9:0]                    splat_slope_x;
  logic signed [9:0]                    splat_slope_y;
  logic [7:0]                           splat_red;
  logic [7:0]                           splat_green;
  logic [7:0]                           splat_blue;

  ptr_issue #(
    .EVALUATORS (EVALUATORS)
  ) u_issue (
    .clk          (tile_clk),
    .core_clk     (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (cover_valid),
    .in_end       (cover_end),
    .in_mask      (cover_mask),
    .in_index     (cover_index),
    .in_depth     (cover_depth),
    .in_slope_x   (cover_slope_x),
    .in_slope_y   (cover_slope_y),
    .in_red       (cover_red),
    .in_green     (cover_green),
    .in_blue      (cover_blue),
    .in_ready     (cover_ready),
    .bank_free    (bank_free),
    .marker       (marker),
    .pixel_valid  (pixel_valid),
    .pixel_select (pixel_select),
    .pixel_index  (pixel_index),
    .depth        (splat_depth),
    .slope_x      (splat_slope_x),
    .slope_y      (splat_slope_y),
    .red          (splat_red),
    .green        (splat_green),
    .blue         (splat_blue),
    .busy         (issue_busy)
  );

  // MARKER DELAY AND BANK ACCOUNTING
  // A marker issues only while the banks filled plus the markers in flight leave a bank free.
  logic [MARKER_STAGES-1:0] marker_delay;
  logic [1:0]               banks_full;
  logic [2:0]               banks_claimed;

  always_ff @(posedge tile_clk) begin
    if (!core_reset_n) begin
      marker_delay <= '0;
    end else begin
      marker_delay <= {marker_delay[MARKER_STAGES-2:0], marker};
    end
  end

  always_comb begin
    banks_claimed = {1'b0, banks_full};
    for (int s = 0; s < MARKER_STAGES; s++) begin
      banks_claimed = banks_claimed + {2'b00, marker_delay[s]};
    end
  end

  assign bank_free = banks_claimed < 3'(BANKS);
  assign snapshot = marker_delay[MARKER_STAGES-1];
  assign marker_busy = |marker_delay;

  // CONFIGURATION FROM THE RING
  // The core reads the curve and window as static values, because the ring writes them only while the core is held.
  logic [15:0][7:0] curve;
  logic [15:0]      depth_window;

  ptr_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tile_row       (tile_row),
    .tile_col       (tile_col),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .curve          (curve),
    .depth_window   (depth_window)
  );

  // EVALUATORS
  logic [EVALUATORS-1:0][PIXELS-1:0] update_select;
  logic [EVALUATORS-1:0][15:0]       update_depth;
  logic [EVALUATORS-1:0][16:0]       update_depth_plus;
  logic [EVALUATORS-1:0][16:0]       update_depth_minus;
  logic [EVALUATORS-1:0][7:0]        update_weight;
  logic [EVALUATORS-1:0][11:0]       update_red;
  logic [EVALUATORS-1:0][11:0]       update_green;
  logic [EVALUATORS-1:0][11:0]       update_blue;

  for (genvar e = 0; e < EVALUATORS; e++) begin : g_evaluator
    ptr_evaluator u_evaluator (
      .clk             (clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .curve           (curve),
      .depth_window    (depth_window),
      .in_valid        (pixel_valid[e]),
      .in_select       (pixel_select[e]),
      .in_index        (pixel_index[e]),
      .in_depth        (splat_depth),
      .in_slope_x      (splat_slope_x),
      .in_slope_y      (splat_slope_y),
      .in_red          (splat_red),
      .in_green        (splat_green),
      .in_blue         (splat_blue),
      .busy            (evaluator_busy[e]),
      .out_select      (update_select[e]),
      .out_depth       (update_depth[e]),
      .out_depth_plus  (update_depth_plus[e]),
      .out_depth_minus (update_depth_minus[e]),
      .out_weight      (update_weight[e]),
      .out_red         (update_red[e]),
      .out_green       (update_green[e]),
      .out_blue        (update_blue[e])
    );
  end

  // PIXEL STATE
  logic [PIXELS-1:0]       state_valid;
  logic [PIXELS-1:0][11:0] state_weight;
  logic [PIXELS-1:0][15:0] state_red;
  logic [PIXELS-1:0][15:0] state_green;
  logic [PIXELS-1:0][15:0] state_blue;

  ptr_pixel_rf #(
    .EVALUATORS (EVALUATORS)
  ) u_pixel_rf (
    .clk                (tile_clk),
    .core_clk           (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .update_select      (update_select),
    .update_depth       (update_depth),
    .update_depth_plus  (update_depth_plus),
    .update_depth_minus (update_depth_minus),
    .update_weight      (update_weight),
    .update_red         (update_red),
    .update_green       (update_green),
    .update_blue        (update_blue),
    .snapshot           (snapshot),
    .state_valid        (state_valid),
    .state_weight       (state_weight),
    .state_red          (state_red),
    .state_green        (state_green),
    .state_blue         (state_blue)
  );

  // RESOLVE AND DRAIN
  ptr_resolve u_resolve (
    .clk          (tile_clk),
    .core_clk     (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .snapshot     (snapshot),
    .state_valid  (state_valid),
    .state_weight (state_weight),
    .state_red    (state_red),
    .state_green  (state_green),
    .state_blue   (state_blue),
    .banks_full   (banks_full),
    .drain_start  (drain_request),
    .drain_valid  (resolve_valid),
    .drain_data   (resolve_data),
    .busy         (resolve_busy)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs stay low until then.
  assign scan_out = '0;

endmodule

module xcheck_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import ptr_pkg::*;

  localparam real CLOCK_PERIOD = 1.0;
  localparam real RING_PERIOD = 20.0;
  localparam real RING_PHASE = 3.37;       // keeps ring edges off the core clock edges
  localparam int  RESET_CYCLES = 16;
  localparam int  TRAFFIC_CYCLES = 8000;
  localparam int  ERROR_LIMIT = 20;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [SPLAT_WIDTH-1:0] splat_tdata = '0;
  logic                   splat_tvalid = 1'b0;
  logic                   splat_tlast = 1'b0;
  logic                   splat_tready;
  logic [PIXEL_WIDTH-1:0] pixel_tdata;
  logic                   pixel_tvalid;
  logic                   pixel_tlast;
  logic                   pixel_tready = 1'b0;
  logic [BUS_WIDTH-1:0]   isp_bus_in = '0;
  logic [BUS_WIDTH-1:0]   isp_bus_out;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [RING_WIDTH-1:0]  ring_in_data = '0;
  logic                   ring_in_ready;
  logic                   ring_out_valid;
  logic [RING_WIDTH-1:0]  ring_out_data;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  ptr_top dut (.*);

  // CLOCKS
  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // UNKNOWN CONTROL OUTPUTS
  // Sampled half a period after each edge, once both resets have been applied and released.
  bit     checking = 1'b0;
  int     errors = 0;
  longint core_samples = 0;
  longint ring_samples = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $error("%s", message);
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(splat_tready)) fail($sformatf("splat_tready is %b at core cycle %0d", splat_tready, core_samples));
      if ($isunknown(pixel_tvalid)) fail($sformatf("pixel_tvalid is %b at core cycle %0d", pixel_tvalid, core_samples));
      if ($isunknown(pixel_tlast)) fail($sformatf("pixel_tlast is %b at core cycle %0d", pixel_tlast, core_samples));
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_in_ready)) fail($sformatf("ring_in_ready is %b at ring cycle %0d", ring_in_ready, ring_samples));
      if ($isunknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b at ring cycle %0d", ring_out_valid, ring_samples));
    end
  end

  // SPLAT SOURCE AND PIXEL SINK
  // A beat stays on the port until it is taken. Bins of 0 to 40 splats, and now and then one of 300,
  // which overflows, with gaps between beats and random back pressure on the pixel stream.
  bit traffic = 1'b0;
  int splats_left = -1;                    // -1: the next beat is a header
  int bins_in = 0;
  int bins_out = 0;
  int beats_out = 0;

  initial begin
    bit splat_moved;
    bit pixel_moved;
    bit pixel_last;
    forever begin
      @(negedge clk);
      splat_moved = splat_tvalid && splat_tready === 1'b1;
      pixel_moved = pixel_tvalid === 1'b1 && pixel_tready;
      pixel_last = pixel_tlast === 1'b1;
      @(posedge clk);
      #(CLOCK_PERIOD / 4.0);
      for (int bit_index = 0; bit_index < BUS_WIDTH; bit_index += 8) isp_bus_in[bit_index +: 8] = 8'($urandom());
      pixel_tready = traffic && ($urandom_range(99) < 75);
      if (pixel_moved) begin
        beats_out++;
        if (pixel_last) bins_out++;
      end
      if (splat_moved) begin
        if (splat_tlast) bins_in++;
        splats_left = splat_tlast ? -1 : splats_left - 1;
        splat_tvalid = 1'b0;
      end
      if (traffic && !splat_tvalid && $urandom_range(99) < 85) begin
        if (splats_left < 0) begin
          splats_left = ($urandom_range(19) == 0) ? 300 : $urandom_range(40);
          splat_tdata = {$urandom(), $urandom(), $urandom(), 16'($urandom())};
        end else begin
          splat_tdata = {$urandom(), $urandom(), $urandom(), $urandom()};
        end
        splat_tlast = splats_left == 0;
        splat_tvalid = 1'b1;
      end
    end
  end

  // RING MASTER
  // Reads of the top and tile registers, and curve and window writes, which take the write hold.
  int ring_taken = 0;
  int ring_returned = 0;

  function automatic logic [RING_WIDTH-1:0] ring_word();
    logic [4:0] node = 5'($urandom_range(1, TILES));
    case ($urandom_range(31))
      0: return {1'b0, 1'b0, 5'd0, 1'b0, 8'($urandom_range(2)), 16'h0};
      1: return {1'b1, 1'b0, 5'd31, 1'b0, 8'($urandom_range(15)), 8'h0, 8'($urandom())};
      2: return {1'b1, 1'b0, node, 1'b0, 8'h10, 16'($urandom())};
      default: return {1'b0, 1'b0, node, 1'b0, 8'($urandom_range(8'h11)), 16'h0};
    endcase
  endfunction

  initial begin
    bit ring_moved;
    forever begin
      @(negedge ring_clk);
      ring_moved = ring_in_valid && ring_in_ready === 1'b1;
      if (ring_out_valid === 1'b1) ring_returned++;
      @(posedge ring_clk);
      #(RING_PERIOD / 4.0);
      if (ring_moved) begin
        ring_taken++;
        ring_in_valid = 1'b0;
      end
      if (traffic && !ring_in_valid && $urandom_range(3) == 0) begin
        ring_in_data = ring_word();
        ring_in_valid = 1'b1;
      end
    end
  end

  // RUN
  // Both resets from the start, with every register unknown, then traffic with a core reset alone and a
  // ring reset alone in the middle of it.
  initial begin
    repeat (8) @(posedge ring_clk);
    #(RING_PERIOD / 4.0) ring_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLOCK_PERIOD / 4.0) rst_n = 1'b1;
    checking = 1'b1;
    traffic = 1'b1;

    repeat (TRAFFIC_CYCLES / 2) @(posedge clk);
    #(CLOCK_PERIOD / 4.0) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLOCK_PERIOD / 4.0) rst_n = 1'b1;

    repeat (TRAFFIC_CYCLES / 4) @(posedge clk);
    @(posedge ring_clk);
    #(RING_PERIOD / 4.0) ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #(RING_PERIOD / 4.0) ring_rst_n = 1'b1;

    repeat (TRAFFIC_CYCLES / 4) @(posedge clk);
    traffic = 1'b0;
    repeat (200) @(posedge clk);

    // A run that moved nothing has checked nothing.
    $display("%0d core and %0d ring cycles checked, %0d bins in, %0d bins (%0d beats) out, %0d ring words taken, %0d returned",
             core_samples, ring_samples, bins_in, bins_out, beats_out, ring_taken, ring_returned);
    if (bins_in == 0 || bins_out == 0 || ring_taken == 0 || ring_returned == 0) fail("the traffic did not pass through the design");
    if (errors) $display("XCHECK FAIL: %0d errors", errors);
    else $display("XCHECK PASS");
    $finish;
  end

  initial begin
    #(4.0 * TRAFFIC_CYCLES * CLOCK_PERIOD + 40.0 * RING_PERIOD);
    $fatal(1, "XCHECK FAIL: time-out");
  end

endmodule

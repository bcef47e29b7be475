// Core side of the write hold: stops at a bin boundary, detects idle and grants the hold.
module ptr_hold_control (
  input  logic clk,
  input  logic rst_n,

  // RING SIDE
  input  logic hold_request,                    // ring domain
  output logic hold_grant,

  // CORE
  input  logic header_taken,                    // registered, one cycle after the transfer
  input  logic bin_sent,
  input  logic splat_tready,
  output logic take_bins
);

  // REQUEST SYNCHRONIZER
  logic request;

  ptr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (hold_request),
    .data_out (request)
  );

  // SETTLE AFTER RESET
  // Headers are refused for the first 4 cycles so that the tiles and the request synchronizer
  // are out of reset and refilled before the first bin.
  logic [1:0] settle;
  logic       settled;

  assign settled = settle == 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 2'd1;
    end
  end

  // BINS IN FLIGHT
  logic [5:0] bins_in_flight;                   // headers taken and not yet sent as a last beat
  logic       bin_sent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_sent_q <= 1'b0;
      bins_in_flight <= '0;
    end else begin
      bin_sent_q <= bin_sent;
      bins_in_flight <= bins_in_flight + {5'd0, header_taken} - {5'd0, bin_sent_q};
    end
  end

  // GRANT
  // The count lags the stream by a cycle, so the grant also waits for splat_tready, take_bins
  // and the last cycle's header to be low: then no header is uncounted or can still be taken.
  logic idle;

  assign idle = settled & ~take_bins & ~splat_tready & ~header_taken & (bins_in_flight == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_grant <= 1'b0;
      take_bins <= 1'b0;
    end else begin
      hold_grant <= request & (hold_grant | idle);
      take_bins <= settled & ~request & ~hold_grant;
    end
  end

endmodule

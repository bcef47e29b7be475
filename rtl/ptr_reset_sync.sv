// Two-flop synchronizer that releases an active-low reset on the local clock.
module ptr_reset_sync (
  input  logic clk,
  input  logic rst_n,                     // from the pin, asynchronous to clk
  output logic sync_rst_n
);

  logic first_stage_n;

  always_ff @(posedge clk) begin
    first_stage_n <= rst_n;
    sync_rst_n <= first_stage_n;
  end

endmodule

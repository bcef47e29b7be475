// One register stage of the pass-through bus, on the ungated core clock.
module ptr_feedthrough
  import ptr_pkg::*;
(
  input  logic                      clk,
  input  logic [BUS_TILE_WIDTH-1:0] bus_in,
  output logic [BUS_TILE_WIDTH-1:0] bus_out
);

  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule

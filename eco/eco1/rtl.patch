--- a/rtl/ptr_evaluator.sv
+++ b/rtl/ptr_evaluator.sv
@@ -148,18 +148,23 @@
   logic [15:0] red_product;
   logic [15:0] green_product;
   logic [15:0] blue_product;
+  logic        weight_nonzero;
 
   assign red_product = stage2_weight * stage2_red + 16'd8;
   assign green_product = stage2_weight * stage2_green + 16'd8;
   assign blue_product = stage2_weight * stage2_blue + 16'd8;
 
+  // A zero weight leaves the pixel state as it is. The slot keeps its valid bit, so the
+  // issue order and the pipeline occupancy do not change.
+  assign weight_nonzero = |stage2_weight;
+
   always_ff @(posedge pipe_clk) begin
     if (!rst_n) begin
       stage3_valid <= 1'b0;
       out_select <= '0;
     end else begin
       stage3_valid <= stage2_valid;
-      out_select <= stage2_select;
+      out_select <= weight_nonzero ? stage2_select : '0;
     end
   end
 

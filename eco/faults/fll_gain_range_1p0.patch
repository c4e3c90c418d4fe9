deliberate test bug
Restores the release 1.0 gain range: ESHIFT is taken as unsigned, so values 16 to 31 shift the error right and zero it instead of shifting it left.

--- a/build/eco/src/rtl/trk_fll.sv
+++ b/build/eco/src/rtl/trk_fll.sv
@@ -222,10 +222,7 @@
 
   // Scale and saturate the error
   assign cross_difference = 33'(cross_iq) - 33'(cross_qi);
-  // ESHIFT is two's complement, so the error is scaled by 2^-ESHIFT. One
-  // right shift by 16 - ESHIFT of the difference moved up by 16 bits serves
-  // both directions.
-  assign cross_shifted = $signed({cross_difference, 16'd0}) >>> {~eshift[4], eshift[3:0]};
+  assign cross_shifted = 49'(cross_difference) >>> eshift;
 
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin

deliberate test bug
Restores the release 1.0 gain range: ESHIFT is taken as unsigned, so values 16 to 31 shift the error right and zero it instead of shifting it left.

--- a/build/eco/src/rtl/trk_fll.sv
+++ b/build/eco/src/rtl/trk_fll.sv
@@ -222,9 +222,7 @@
 
   // Scale and saturate the error
   assign cross_difference = 33'(cross_iq) - 33'(cross_qi);
-  // ESHIFT is two's complement: 16 to 31 shift left by 32 - ESHIFT
-  assign cross_shifted = eshift[4] ? 49'(cross_difference) <<< (5'd0 - eshift)
-                                   : 49'(cross_difference) >>> eshift[3:0];
+  assign cross_shifted = 49'(cross_difference) >>> eshift;
 
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin

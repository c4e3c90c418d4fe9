--- a/rtl/trk_fll.sv
+++ b/rtl/trk_fll.sv
@@ -72,7 +72,7 @@
   logic signed [31:0]              cross_iq;
   logic signed [31:0]              cross_qi;
   logic signed [32:0]              cross_difference;
-  logic signed [32:0]              cross_shifted;
+  logic signed [48:0]              cross_shifted;
 
   logic                            error_valid;
   logic [LANE_BITS-1:0]            error_lane;
@@ -222,7 +222,10 @@
 
   // Scale and saturate the error
   assign cross_difference = 33'(cross_iq) - 33'(cross_qi);
-  assign cross_shifted = cross_difference >>> eshift;
+  // ESHIFT is two's complement, so the error is scaled by 2^-ESHIFT. One
+  // right shift by 16 - ESHIFT of the difference moved up by 16 bits serves
+  // both directions.
+  assign cross_shifted = $signed({cross_difference, 16'd0}) >>> {~eshift[4], eshift[3:0]};
 
   always_ff @(posedge clk or negedge rst_core_n) begin
     if (!rst_core_n) begin
@@ -234,9 +237,9 @@
       error_lane <= cross_lane;
       if (cross_first) begin
         error <= '0;
-      end else if (cross_shifted > 33'sd32767) begin
+      end else if (cross_shifted > 49'sd32767) begin
         error <= 16'sd32767;
-      end else if (cross_shifted < -33'sd32768) begin
+      end else if (cross_shifted < -49'sd32768) begin
         error <= -16'sd32768;
       end else begin
         error <= cross_shifted[15:0];

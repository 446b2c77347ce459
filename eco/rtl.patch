--- a/rtl/top/ftr_slope_in.sv
+++ b/rtl/top/ftr_slope_in.sv
@@ -3,9 +3,10 @@
 // Words are accepted in raster order and sent, masked by the pupil, to the partition that
 // holds their row. An early slope_last drops the frame, and we then fill the partitions'
 // load passes with zero words so that they finish. A word 4095 without slope_last also
-// drops the frame, and the words up to the next slope_last are discarded. The mask word of
-// each group of 16 points is read with the group's first word, so the word pipeline is
-// three stages deep to meet the SRAM data.
+// drops the frame, whose load is then complete, and we skip the words up to the next
+// slope_last. The skip is no frame: it takes words only as idle would, so hold, MBIST and
+// register requests stop it. The mask word of each group of 16 points is read with the
+// group's first word, so the word pipeline is three stages deep to meet the SRAM data.
 module ftr_slope_in (
   input  logic        clk,
   input  logic        rst_n,
@@ -100,8 +101,11 @@
               load_finished <= 1'b1;
               load_good     <= 1'b1;
             end else if (point_last) begin
-              state   <= S_DISCARD;
-              dropped <= 1'b1;
+              state         <= S_DISCARD;
+              slope_ready   <= 1'b0;
+              load_finished <= 1'b1;
+              load_good     <= 1'b0;
+              dropped       <= 1'b1;
             end else if (slope_last) begin
               state       <= S_DRAIN;
               slope_ready <= 1'b0;
@@ -126,11 +130,9 @@
           end
         end
         S_DISCARD: begin
+          slope_ready <= frame_allowed;
           if (take && slope_last) begin
-            state         <= S_IDLE;
-            slope_ready   <= 1'b0;
-            load_finished <= 1'b1;
-            load_good     <= 1'b0;
+            state <= S_IDLE;
           end
         end
         default: begin
@@ -140,7 +142,7 @@
     end
   end
 
-  assign active  = (state != S_IDLE);
+  assign active  = (state != S_IDLE) && (state != S_DISCARD);
   assign loading = (state == S_LOAD);
 
   // Mask read for each group of 16 points, issued with the group's first word.

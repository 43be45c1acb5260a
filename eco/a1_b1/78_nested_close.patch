--- a/rtl/vse_serializer.v
+++ b/rtl/vse_serializer.v
@@ -493,8 +493,9 @@
     reg         jump_ok;
     reg         close_over;
 
-    // A root close rounds up to a line, so its last byte lies one line back only when the sum is aligned
-    wire        last_back  = p_root_end && (jump_sum[3:0] == 4'd0);
+    // The window is taken at the line of the header's last byte, one line before the sum's when the
+    // sum is aligned, for every close, as the value and hole checks take the line of their last byte
+    wire        last_back  = jump_sum[3:0] == 4'd0;
     wire [9:0]  jump_win   = jump_sum[13:4] - free_line - {9'b0, last_back};
 
     // Register the close sums in every cycle. Pos, size and the header hold still through a close

# ======================================================================
# rtl.patch : crossing FIFO reset handshake, RTL change of ECO 1
# ======================================================================

--- a/rtl/mpia_cdc_fifo.sv
+++ b/rtl/mpia_cdc_fifo.sv
@@ -52,8 +52,12 @@
     );
 
     // ------------------------------------------------------------------
-    // Write-side start after the core hold
+    // Write-side start after the core's acknowledgement
     // ------------------------------------------------------------------
+    // The reset indication is a request that stays up until the core's
+    // hold is seen high, and the write side runs once the hold has then
+    // fallen. The hold's synchronizer resets low, so a hold level from
+    // before the reset, seen with clk_core stopped, starts nothing.
     logic core_hold_q;
     logic hold_fe;
     logic write_reset_q;
@@ -61,7 +65,7 @@
 
     mpia_sync #(
         .STAGES      (2),
-        .RESET_VALUE (1'b1)
+        .RESET_VALUE (1'b0)
     ) u_hold_sync (
         .clk      (clk_fe),
         .rst_n    (write_rst_n),
@@ -74,7 +78,7 @@
             write_reset_q <= 1'b1;
             running_q     <= 1'b0;
         end else begin
-            write_reset_q <= 1'b0;
+            write_reset_q <= write_reset_q && !hold_fe;
             if (!write_reset_q && !hold_fe) begin
                 running_q <= 1'b1;
             end

deliberate test bug: a clear drops the cut of its own cycle, so that cut is never counted
--- a/rtl/top/record_out.sv
+++ b/rtl/top/record_out.sv
@@ -217,7 +217,7 @@
         if (!rst_n) begin
             overrun <= '0;
         end else if (overrun_clear) begin
-            overrun <= {15'd0, cut};
+            overrun <= '0;
         end else if (cut && overrun != 16'hFFFF) begin
             overrun <= overrun + 16'd1;
         end

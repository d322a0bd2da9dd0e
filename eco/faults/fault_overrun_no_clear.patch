deliberate test bug: a write to OVERRUN completes but never clears the count
--- a/rtl/top/apb_bridge.sv
+++ b/rtl/top/apb_bridge.sv
@@ -158,7 +158,7 @@
     assign cfg_nrep = nrep_inverted ^ 7'h40;
     assign cfg_intblk = intblk_inverted ^ 7'h40;
     assign reg_write = (state == ACCESS) && !is_table && write;
-    assign overrun_clear = reg_write && is_overrun;
+    assign overrun_clear = 1'b0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin

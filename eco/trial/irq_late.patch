# ============================================================================
# irq_late.patch : interrupt output one cycle later
# ============================================================================
# Applied with patch -p1 to a copy of rtl/ by eco/trial/trial.mk.

--- a/rtl/gavotte_regs.sv
+++ b/rtl/gavotte_regs.sv
@@ -180,11 +180,15 @@
   end
 
   // ---------------------------------------------------------------- interrupt
+  logic irq_early;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq <= 1'b0;
+      irq_early <= 1'b0;
+      irq       <= 1'b0;
     end else begin
-      irq <= |(status_q & irq_enable_q);
+      irq_early <= |(status_q & irq_enable_q);
+      irq       <= irq_early;
     end
   end
 

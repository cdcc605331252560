# ============================================================================
# read_back_inverted.patch : COLUMN_STEP bit 0 read back inverted
# ============================================================================
# Applied with patch -p1 to a copy of rtl/ by eco/trial/trial.mk.

--- a/rtl/gavotte_regs.sv
+++ b/rtl/gavotte_regs.sv
@@ -160,7 +160,7 @@
       ADDR_IRQ_ENABLE    : read_value = {29'd0, irq_enable_q};
       ADDR_BUNDLE_COUNT  : read_value = bundle_count_q;
       ADDR_DROP_COUNT    : read_value = {16'd0, drop_count_q};
-      ADDR_COLUMN_STEP   : read_value = {24'd0, column_step_q};
+      ADDR_COLUMN_STEP   : read_value = {24'd0, column_step_q[7:1], ~column_step_q[0]};
       ADDR_BUNDLE_CYCLES : read_value = {16'd0, bundle_cycles_q};
       ADDR_EXPONENT      : read_value = {27'd0, exponent_q};
       ADDR_BUFFER_STATE  : read_value = {27'd0, w_full, h_full, engine_busy};

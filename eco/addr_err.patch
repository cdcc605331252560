# ============================================================================
# addr_err.patch : register-map revision 2 against release 1.2's RTL
# ============================================================================
# Written by git diff from release 1.2's rtl/ to the changed rtl/. The
# Makefile applies it in reverse to a copy of rtl/, which gives release
# 1.2's RTL for the base layout; eco/release_1.2.sha256 holds that RTL's
# sums, which the copy must match.

diff --git a/rtl/gavotte_regs.sv b/rtl/gavotte_regs.sv
index 5bddd59..0583540 100644
--- a/rtl/gavotte_regs.sv
+++ b/rtl/gavotte_regs.sv
@@ -40,7 +40,7 @@ module gavotte_regs (
   output logic        irq
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4756_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4756_0002;
 
   localparam logic [5:0] ADDR_ID            = 6'h00;
   localparam logic [5:0] ADDR_CONTROL       = 6'h01;
@@ -57,11 +57,15 @@ module gavotte_regs (
   logic        quiet_q;
   logic        quiet;
   logic        write_act;
+  logic        read_act;
   logic [5:0]  write_word;
-  logic [2:0]  status_q;
-  logic [2:0]  status_set;
-  logic [2:0]  status_clear;
-  logic [2:0]  irq_enable_q;
+  logic [5:0]  read_word;
+  logic        write_unmapped;
+  logic        read_unmapped;
+  logic [3:0]  status_q;
+  logic [3:0]  status_set;
+  logic [3:0]  status_clear;
+  logic [3:0]  irq_enable_q;
   logic [31:0] bundle_count_q;
   logic [15:0] drop_count_q;
   logic [7:0]  column_step_q;
@@ -72,34 +76,39 @@ module gavotte_regs (
   // ---------------------------------------------------------------- request detection
   // The copies follow the toggles in every cycle. While either reset is
   // asserted, and in the first cycle after, a change is taken without acting
-  // on it and is answered as an error.
+  // on it and is answered as an error. A request to an address outside the
+  // register map is acted on, changes nothing, and is answered as an error.
   always_ff @(posedge clk) begin
     quiet_q <= ~rst_n | ~axil_rst_n;
   end
 
   assign quiet     = ~rst_n | ~axil_rst_n | quiet_q;
   assign write_act = ~quiet & (write_toggle != write_seen);
+  assign read_act  = ~quiet & (read_toggle != read_seen);
+
+  assign write_word     = write_address[7:2];
+  assign read_word      = read_address[7:2];
+  assign write_unmapped = write_word > ADDR_BUFFER_STATE;
+  assign read_unmapped  = read_word > ADDR_BUFFER_STATE;
 
   always_ff @(posedge clk) begin
     write_seen <= write_toggle;
     read_seen  <= read_toggle;
     if (write_toggle != write_seen) begin
-      write_error <= quiet;
+      write_error <= quiet | write_unmapped;
     end
     if (read_toggle != read_seen) begin
-      read_error <= quiet;
+      read_error <= quiet | read_unmapped;
       read_data  <= quiet ? 32'd0 : read_value;
     end
   end
 
-  assign write_word = write_address[7:2];
-
   // ---------------------------------------------------------------- configuration
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable       <= 1'b0;
       noise_var    <= 32'd0;
-      irq_enable_q <= 3'd0;
+      irq_enable_q <= 4'd0;
     end else if (write_act) begin
       if ((write_word == ADDR_CONTROL) && write_strobe[0]) begin
         enable <= write_data[0];
@@ -112,18 +121,20 @@ module gavotte_regs (
         end
       end
       if ((write_word == ADDR_IRQ_ENABLE) && write_strobe[0]) begin
-        irq_enable_q <= write_data[2:0];
+        irq_enable_q <= write_data[3:0];
       end
     end
   end
 
   // ---------------------------------------------------------------- status
-  assign status_set   = {frame_dropped, pivot_clamped, bundle_done};
-  assign status_clear = (write_act && (write_word == ADDR_STATUS) && write_strobe[0]) ? write_data[2:0] : 3'd0;
+  // ADDR_ERR is set by a write or a read acted on at an unmapped address.
+  assign status_set   = {(write_act & write_unmapped) | (read_act & read_unmapped),
+                         frame_dropped, pivot_clamped, bundle_done};
+  assign status_clear = (write_act && (write_word == ADDR_STATUS) && write_strobe[0]) ? write_data[3:0] : 4'd0;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      status_q <= 3'd0;
+      status_q <= 4'd0;
     end else begin
       status_q <= status_set | (status_q & ~status_clear);
     end
@@ -152,12 +163,12 @@ module gavotte_regs (
 
   // ---------------------------------------------------------------- read multiplexer
   always_comb begin
-    case (read_address[7:2])
+    case (read_word)
       ADDR_ID            : read_value = ID_VALUE;
       ADDR_CONTROL       : read_value = {31'd0, enable};
       ADDR_NOISE_VAR     : read_value = noise_var;
-      ADDR_STATUS        : read_value = {29'd0, status_q};
-      ADDR_IRQ_ENABLE    : read_value = {29'd0, irq_enable_q};
+      ADDR_STATUS        : read_value = {28'd0, status_q};
+      ADDR_IRQ_ENABLE    : read_value = {28'd0, irq_enable_q};
       ADDR_BUNDLE_COUNT  : read_value = bundle_count_q;
       ADDR_DROP_COUNT    : read_value = {16'd0, drop_count_q};
       ADDR_COLUMN_STEP   : read_value = {24'd0, column_step_q};

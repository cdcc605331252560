# ============================================================================
# exponent_late.patch : tile's exponent answer one cycle later
# ============================================================================
# Applied with patch -p1 to a copy of the tile's RTL by
# eco/trial_tile/trial_tile.mk.

--- a/rtl/gavotte_tile.sv
+++ b/rtl/gavotte_tile.sv
@@ -662,19 +662,20 @@
   );
 
   // ---------------------------------------------------------------- exponent answer
-  // Four cycles cover a GRAM beat taken in the same cycle as EXPONENT.
-  logic [3:0] exponent_delay;
+  // Four cycles cover a GRAM beat taken in the same cycle as EXPONENT, and
+  // a fifth gives the answer a cycle of margin.
+  logic [4:0] exponent_delay;
   logic       exponent_fire;
 
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       exponent_delay <= '0;
     end else begin
-      exponent_delay <= {exponent_delay[2:0], exponent};
+      exponent_delay <= {exponent_delay[3:0], exponent};
     end
   end
 
-  assign exponent_fire = exponent_delay[3];
+  assign exponent_fire = exponent_delay[4];
 
   // ---------------------------------------------------------------- up path
   // The spine ORs every tile, so every field is zero outside its own slot.

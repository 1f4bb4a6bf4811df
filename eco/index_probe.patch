Index probe of the bench at the new limit of 13

--- a/tb/tb_index_probe.sv
+++ b/tb/tb_index_probe.sv
@@ -14,7 +14,7 @@
 
   // Index beats that the register-file control may hold, as its
   // INDEX_HOLD. An ECO that changes the limit changes it here too.
-  localparam int HOLD_LIMIT = 12;
+  localparam int HOLD_LIMIT = 13;
 
   longint          held_cycles[4][HOLD_LIMIT + 2];
   longint          either_cycles[HOLD_LIMIT + 2];

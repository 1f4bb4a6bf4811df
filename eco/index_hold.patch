Index-beat hold limit of the register-file control from 12 to 13

diff --git a/rtl/top/vlsq_vrf_ctrl.sv b/rtl/top/vlsq_vrf_ctrl.sv
index 1f4e9c7..fa8c259 100644
--- a/rtl/top/vlsq_vrf_ctrl.sv
+++ b/rtl/top/vlsq_vrf_ctrl.sv
@@ -236,8 +236,11 @@ module vlsq_vrf_ctrl
   // record of the commands in issue order. The count also holds the beats whose
   // commands have taken them but whose credits are still on the way, about
   // 12 cycles of a one-a-cycle stream, so a limit of 8 would cap the stream
-  // at two thirds of that.
-  localparam int INDEX_HOLD     = 12;
+  // at two thirds of that. A limit of 13 removes one store-data bubble in
+  // eight from a stream of 32-bit gathers of two registers (0.446 to 0.471
+  // a cycle on the bench's workload); 14 gave the same and slowed the stream
+  // after a stall.
+  localparam int INDEX_HOLD     = 13;
   localparam int RECORD_POINTER = $clog2(ISSUE_CREDITS);
 
   logic [ISSUE_CREDITS-1:0]            record_indexed;

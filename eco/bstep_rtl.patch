diff -ru a/rtl/pjc_est_registers.sv b/rtl/pjc_est_registers.sv
--- a/rtl/pjc_est_registers.sv
+++ b/rtl/pjc_est_registers.sv
@@ -15,6 +15,7 @@
   input  logic                               block_done,
   input  logic                               factor_load,   // second copy of SLOPE_FACTOR
   input  logic                               block_commit,
+  input  logic                               tap_applied,   // B-step: a tap commit that is not frozen
   input  logic                               tap_saturated,
   input  logic                               block_step_own,
   input  logic                               block_step_prev,
@@ -169,6 +170,21 @@
     end
   end
 
+  // STICKY SATURATION (B-step)
+  // Set by the saturation flag of an applied tap commit and cleared by the
+  // read that returns it. A set at the edge of that read wins.
+  logic sticky;
+
+  always_ff @(posedge clk) begin
+    if (!srst_n) begin
+      sticky <= 1'b0;
+    end else if (tap_applied & tap_saturated) begin
+      sticky <= 1'b1;
+    end else if (request_valid & ~request_write & (request_addr == STATUS)) begin
+      sticky <= 1'b0;
+    end
+  end
+
   // TONE HISTORY
   logic [5:0]  history_pointer;
   logic [5:0]  history_address;
@@ -227,7 +243,7 @@
       read_value = tap[request_addr[2:0]];
     end
     case (request_addr)
-      STATUS: read_value = {13'd0, status};
+      STATUS: read_value = {12'd0, sticky, status};
       STEP_COUNT: read_value = step_count;
       CUT_COUNT: read_value = cut_count;
       BLOCK_COUNT: read_value = block_count;
Only in b/rtl: pjc_est_registers.sv.orig
diff -ru a/rtl/pjc_estimator.sv b/rtl/pjc_estimator.sv
--- a/rtl/pjc_estimator.sv
+++ b/rtl/pjc_estimator.sv
@@ -110,8 +110,13 @@
   logic lane_commit;
   logic tap_commit;
 
-  assign lane_commit = stage[36];
-  assign tap_commit = stage[35];
+  // B-step: a block that carries either step flag leaves the taps and the
+  // phase lanes as they were. Its status, history and counters still update.
+  logic freeze;
+
+  assign freeze = block_step_own | block_step_prev;
+  assign lane_commit = stage[36] & ~freeze;
+  assign tap_commit = stage[35] & ~freeze;
 
   // REGISTERS
   logic signed [COEF_WIDTH-1:0]     coef [WINDOW];
@@ -136,7 +141,8 @@
     .takeover        (pw_valid & pw_sob & pw_commit),
     .block_done      (block_done),
     .factor_load     (stage[35]),
-    .block_commit    (tap_commit),
+    .block_commit    (stage[35]),
+    .tap_applied     (tap_commit),
     .tap_saturated   (tap_saturated),
     .block_step_own  (block_step_own),
     .block_step_prev (block_step_prev),

diff --git a/rtl/pcr_regs.v b/rtl/pcr_regs.v
index 4b76f24..3b03830 100644
--- a/rtl/pcr_regs.v
+++ b/rtl/pcr_regs.v
@@ -239,7 +239,7 @@ module pcr_regs (
     wire [7:0] revision;
 
     pcr_revision #(
-        .REVISION (8'h02)
+        .REVISION (8'h03)
     ) u_revision (
         .revision (revision)
     );
diff --git a/rtl/pcr_sprt_ctrl.v b/rtl/pcr_sprt_ctrl.v
index 02f5c10..2ca42a1 100644
--- a/rtl/pcr_sprt_ctrl.v
+++ b/rtl/pcr_sprt_ctrl.v
@@ -244,6 +244,7 @@ module pcr_sprt_ctrl (
         .best_count   (best_count),
         .result_count (hyp_count),
         .step         (bound_step),
+        .owing        (draw_enable),
         .busy         (bound_busy),
         .computing    (bound_computing),
         .met          (bound_met)
diff --git a/rtl/pcr_sprt_ctrl_bound.v b/rtl/pcr_sprt_ctrl_bound.v
index 6515a1e..bfa4fe8 100644
--- a/rtl/pcr_sprt_ctrl_bound.v
+++ b/rtl/pcr_sprt_ctrl_bound.v
@@ -14,6 +14,7 @@ module pcr_sprt_ctrl_bound (
     input  wire [9:0]  best_count,
     input  wire [15:0] result_count,
     input  wire        step,
+    input  wire        owing,
 
     output wire        busy,
     output wire        computing,
@@ -62,7 +63,11 @@ module pcr_sprt_ctrl_bound (
     reg         prod_one;
     reg         prod_zero;
 
-    assign busy      = (state != IDLE) || (owed != 6'd0) || restart;
+    // Owed steps count only until the first stop of the run. They are then
+    // dropped, so that the drain waits for no step that can change nothing.
+    wire owed_live = (owed != 6'd0) && owing;
+
+    assign busy      = (state != IDLE) || owed_live || restart;
     assign computing = (state != IDLE);
 
     // A new best restarts the unit in the next cycle, from the best count and
@@ -70,7 +75,7 @@ module pcr_sprt_ctrl_bound (
     // Results counted while the unit works are owed as steps. The count
     // saturates, which can only delay the stop.
     wire owe       = step && limit_valid;
-    wire take_step = (state == IDLE) && !setup && !restart && (owe || (owed != 6'd0));
+    wire take_step = (state == IDLE) && !setup && !restart && (owe || owed_live);
 
     wire work_clk;
 

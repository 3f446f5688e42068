--- a/rtl/chan/tdec_engine.sv
+++ b/rtl/chan/tdec_engine.sv
@@ -727,7 +727,10 @@
           done_pulse[j] <= 1'b1;
         end
 
-        if ((here[j] && finalize) || (!here[j] && lost[j])) begin
+        // Leave a stream that loses sync as the switch to it starts open, so that
+        // the engine abandons it once loaded and decodes none of its MCUs.
+        if ((here[j] && finalize)
+            || (!here[j] && lost[j] && !(switch_start && switch_target == 2'(j)))) begin
           frame_open[j]    <= 1'b0;
           closing[j]       <= 1'b0;
           abort_pending[j] <= 1'b1;

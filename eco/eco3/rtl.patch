diff --git a/rtl/engine.sv b/rtl/engine.sv
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -436,9 +436,11 @@
         end
       endcase
 
+      // an abort in the cycle of the end entry's push leaves the state to the push, because that
+      // entry already closes the slice and a second, aborted one would follow
       if (abort && state != S_IDLE) begin
         discard <= 1'b1;
-        if (state == S_INIT || state == S_START || state == S_DECODE || state == S_FINISH) begin
+        if (state == S_INIT || state == S_START || state == S_DECODE || (state == S_FINISH && !push_end)) begin
           state <= S_FINISH;
           aborted <= 1'b1;
         end

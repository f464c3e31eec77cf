diff --git a/rtl/dispatcher.sv b/rtl/dispatcher.sv
--- a/rtl/dispatcher.sv
+++ b/rtl/dispatcher.sv
@@ -240,14 +240,16 @@
   end
 
   // engine states
+  // a fabric reset cancels a slice whose payload word 0 has not reached its engine, because that engine
+  // is still idle, ignores the abort and would never report done
   always_ff @(posedge clk) begin
     if (rst)
       busy <= '0;
     else
       for (int e = 0; e < ENGINES; e++)
-        if (start_go && select[e])
+        if (start_go && select[e] && !fabric_rst)
           busy[e] <= 1'b1;
-        else if (engine_done[e])
+        else if (engine_done[e] || (fabric_rst && header_pending && target_select[e]))
           busy[e] <= 1'b0;
   end
 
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

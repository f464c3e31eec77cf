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
index 59d3ce6..6646469 100644
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -41,6 +41,7 @@ module engine (
   logic         header_pending;
   logic         discard;
   logic         aborted;
+  logic         error;
   logic         last_seen;
 
   logic         slice_type;
@@ -320,6 +321,12 @@ module engine (
 
   assign start = state == S_START && neighbors_ready && available >= 7'd9 && !abort;
 
+  // the offset can reach the range only in the first 9 bits, because every bin keeps it below the
+  // range, so it is checked once, against the starting range of 510
+  logic stream_error;
+
+  assign stream_error = bits[8:1] == 8'hff;
+
   // entries
   logic push_header;
   logic push_macroblock;
@@ -347,6 +354,7 @@ module engine (
     .push_end(push_end),
     .macroblock_count(macroblock_count),
     .aborted(aborted),
+    .error(error),
     .bin_count(bin_count),
     .count(entry_count),
     .entry_valid(entry_valid),
@@ -380,6 +388,7 @@ module engine (
       header_pending <= 1'b0;
       discard <= 1'b0;
       aborted <= 1'b0;
+      error <= 1'b0;
       last_seen <= 1'b0;
       done <= 1'b0;
     end
@@ -396,6 +405,7 @@ module engine (
             header_pending <= 1'b1;
             discard <= 1'b0;
             aborted <= 1'b0;
+            error <= 1'b0;
             last_seen <= pkt_end && pkt_slice_last;
           end
         end
@@ -404,7 +414,12 @@ module engine (
             state <= S_START;
         end
         S_START: begin
-          if (start)
+          if (start && stream_error) begin
+            state <= S_FINISH;
+            aborted <= 1'b1;
+            error <= 1'b1;
+          end
+          else if (start)
             state <= S_DECODE;
           else if (end_seen && available < 7'd9) begin
             state <= S_FINISH;
@@ -436,9 +451,11 @@ module engine (
         end
       endcase
 
+      // an abort in the cycle of the end entry leaves the slice to drain, because that entry
+      // already closes it and a second end entry would follow
       if (abort && state != S_IDLE) begin
         discard <= 1'b1;
-        if (state == S_INIT || state == S_START || state == S_DECODE || state == S_FINISH) begin
+        if (state == S_INIT || state == S_START || state == S_DECODE || (state == S_FINISH && !push_end)) begin
           state <= S_FINISH;
           aborted <= 1'b1;
         end
diff --git a/rtl/entry_packer.sv b/rtl/entry_packer.sv
index 2372d85..8e4411e 100644
--- a/rtl/entry_packer.sv
+++ b/rtl/entry_packer.sv
@@ -16,6 +16,7 @@ module entry_packer (
   input  logic         push_end,
   input  logic [15:0]  macroblock_count,
   input  logic         aborted,
+  input  logic         error,
   input  logic [31:0]  bin_count,
 
   output logic [1:0]   count,
@@ -69,6 +70,7 @@ module entry_packer (
     end
     else begin
       entry[118] = 1'b1;
+      entry[117] = error;
       entry[116:114] = KIND_END;
       entry[113:98] = macroblock_count;
       entry[97] = aborted;

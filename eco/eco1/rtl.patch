diff --git a/rtl/engine.sv b/rtl/engine.sv
index 59d3ce6..7dbfece 100644
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -206,10 +206,13 @@ module engine (
   logic        top_available;
   logic [30:0] left_record;
   logic [30:0] top_record;
-  logic [15:0] increments;
+  logic [17:0] increments;
+  logic [3:0]  left_mvd_increments;
   logic [1:0]  next_skip_increment;
   logic [1:0]  next_layer_increment;
   logic        macroblock_advance;
+  logic        layer_decided;
+  logic        layer_bin;
   logic [30:0] record_right;
   logic [30:0] record_bottom;
   logic        event_macroblock;
@@ -238,6 +241,7 @@ module engine (
     .left_record(left_record),
     .top_record(top_record),
     .increments(increments),
+    .left_mvd_increments(left_mvd_increments),
     .next_skip_increment(next_skip_increment),
     .next_layer_increment(next_layer_increment),
     .op_regular(op_regular),
@@ -254,6 +258,8 @@ module engine (
     .list_select(list_select),
     .list_bank(list_bank),
     .macroblock_advance(macroblock_advance),
+    .layer_decided(layer_decided),
+    .layer_bin(layer_bin),
     .record_right(record_right),
     .record_bottom(record_bottom),
     .event_macroblock(event_macroblock),
@@ -273,6 +279,8 @@ module engine (
     .ready(neighbors_ready),
     .start(start),
     .advance(macroblock_advance),
+    .layer_decided(layer_decided),
+    .layer_bin(layer_bin),
     .record_right(record_right),
     .record_bottom(record_bottom),
     .left_available(left_available),
@@ -280,6 +288,7 @@ module engine (
     .left_record(left_record),
     .top_record(top_record),
     .increments(increments),
+    .left_mvd_increments(left_mvd_increments),
     .next_skip_increment(next_skip_increment),
     .next_layer_increment(next_layer_increment),
     .address(address)
diff --git a/rtl/neighbor_store.sv b/rtl/neighbor_store.sv
index 45ad911..29a2038 100644
--- a/rtl/neighbor_store.sv
+++ b/rtl/neighbor_store.sv
@@ -9,6 +9,8 @@ module neighbor_store (
 
   input  logic        start,
   input  logic        advance,
+  input  logic        layer_decided,
+  input  logic        layer_bin,
   input  logic [30:0] record_right,
   input  logic [30:0] record_bottom,
 
@@ -16,7 +18,8 @@ module neighbor_store (
   output logic        top_available,
   output logic [30:0] left_record,
   output logic [30:0] top_record,
-  output logic [15:0] increments,
+  output logic [17:0] increments,
+  output logic [3:0]  left_mvd_increments,
   output logic [1:0]  next_skip_increment,
   output logic [1:0]  next_layer_increment,
   output logic [15:0] address
@@ -96,22 +99,29 @@ module neighbor_store (
   end
 
   // increments that hold for a whole macroblock are computed as its records are loaded, to
-  // keep them out of the context select
+  // keep them out of the context select. From mb_type on, a neighbor of the other layer is
+  // unavailable, so the mb_type increment is formed for either layer, and the motion vector
+  // increments for the top neighbor joined by a left neighbor of its layer and for the left alone.
   function automatic logic [1:0] mvd_increment(input logic [6:0] total);
     mvd_increment = total < 7'd3 ? 2'd0 : (total <= 7'd32 ? 2'd1 : 2'd2);
   endfunction
 
+  logic        next_left_joins;
   logic [6:0]  next_mvd_x;
   logic [6:0]  next_mvd_y;
-  logic [15:0] next_increments;
+  logic [17:0] next_increments;
 
-  assign next_mvd_x = (next_left ? {1'b0, record_right[14:9]} : 7'd0)
+  // the parser reads the joint increment only while the top neighbor is usable. A single column
+  // has no left neighbor, so the top flag can be taken ahead of the late column select.
+  assign next_left_joins = next_left && record_right[1] == next_top[1];
+  assign next_mvd_x = (next_left_joins ? {1'b0, record_right[14:9]} : 7'd0)
                     + (next_top_ok ? {1'b0, next_top_record[14:9]} : 7'd0);
-  assign next_mvd_y = (next_left ? {1'b0, record_right[20:15]} : 7'd0)
+  assign next_mvd_y = (next_left_joins ? {1'b0, record_right[20:15]} : 7'd0)
                     + (next_top_ok ? {1'b0, next_top_record[20:15]} : 7'd0);
   assign next_increments = {
+    2'(next_left && record_right[2] && !record_right[1]) + 2'(next_top_ok && next_top_record[2] && !next_top_record[1]),
     layer_increment_now,
-    2'(next_left && record_right[2]) + 2'(next_top_ok && next_top_record[2]),
+    2'(next_left && record_right[2] && record_right[1]) + 2'(next_top_ok && next_top_record[2] && next_top_record[1]),
     mvd_increment(next_mvd_x),
     mvd_increment(next_mvd_y),
     next_left && !record_right[4],
@@ -124,6 +134,22 @@ module neighbor_store (
     next_left && record_right[8:7] == 2'd2
   };
 
+  // the layer flag clears the availability of a neighbor of the other layer, selecting last
+  // between the two outcomes. The left neighbor is the previous macroblock, whose flag the parser
+  // still holds, and the top neighbor's flag is what the layer increment leaves.
+  logic left_layer;
+  logic top_layer;
+
+  assign left_layer = left_available && record_right[1];
+  assign top_layer = increments[15] || (increments[14] && !left_layer);
+
+  // the left neighbor's own increments are formed from its record in the snapshot, which holds
+  // for the whole macroblock. They trail the advance by two cycles, which is safe because their
+  // first reader, mb_type, follows the layer flag.
+  always_ff @(posedge clk) begin
+    left_mvd_increments <= {mvd_increment({1'b0, snapshot[14:9]}), mvd_increment({1'b0, snapshot[20:15]})};
+  end
+
   // the word of the column after the next is read a cycle after each advance and the finished
   // macroblock is written a cycle later, and with one or two columns the word read is the one
   // about to be written, so it comes from the snapshot
@@ -152,7 +178,7 @@ module neighbor_store (
       address <= first_address;
       left_available <= 1'b0;
       top_available <= 1'b0;
-      increments <= 16'd0;
+      increments <= 18'd0;
       read_column <= next_column_of(remainder[7:0]);
       read_bypass <= 1'b0;
     end
@@ -173,6 +199,10 @@ module neighbor_store (
       read_column <= column_after;
       read_bypass <= columns <= 9'd2;
     end
+    else if (layer_decided) begin
+      left_available <= layer_bin ? left_layer : left_available && !left_layer;
+      top_available <= layer_bin ? top_layer : top_available && !top_layer;
+    end
     if (read_capture)
       next_top <= read_bypass ? snapshot : line_rdata[30:0];
   end
diff --git a/rtl/syntax_parser.sv b/rtl/syntax_parser.sv
index c72374d..6ddbb3e 100644
--- a/rtl/syntax_parser.sv
+++ b/rtl/syntax_parser.sv
@@ -16,7 +16,8 @@ module syntax_parser (
   input  logic         top_available,
   input  logic [30:0]  left_record,
   input  logic [30:0]  top_record,
-  input  logic [15:0]  increments,
+  input  logic [17:0]  increments,
+  input  logic [3:0]   left_mvd_increments,
   input  logic [1:0]   next_skip_increment,
   input  logic [1:0]   next_layer_increment,
 
@@ -37,6 +38,8 @@ module syntax_parser (
   output logic         list_bank,
 
   output logic         macroblock_advance,
+  output logic         layer_decided,
+  output logic         layer_bin,
   output logic [30:0]  record_right,
   output logic [30:0]  record_bottom,
 
@@ -212,7 +215,9 @@ module syntax_parser (
 
   // increments from the neighbors
   logic [1:0] layer_increment;
-  logic [1:0] type_increment;
+  logic [1:0] type_increment [2];
+  logic [1:0] joint_mvd_increment [2];
+  logic [1:0] left_mvd_increment [2];
   logic [1:0] mvd_increment [2];
   logic       luma_left0;
   logic       luma_left2;
@@ -221,12 +226,21 @@ module syntax_parser (
   logic [1:0] chroma_increment0;
   logic [1:0] chroma_increment1;
 
-  assign {layer_increment, type_increment, mvd_increment[0], mvd_increment[1], luma_left0, luma_left2,
-          luma_top0, luma_top1, chroma_increment0, chroma_increment1} = increments;
+  // the neighbor store clears the availability of a neighbor of the other layer as the layer flag
+  // is decoded, which removes it from the increments of the later elements
+  assign {type_increment[0], layer_increment, type_increment[1], joint_mvd_increment[0], joint_mvd_increment[1],
+          luma_left0, luma_left2, luma_top0, luma_top1, chroma_increment0, chroma_increment1}
+         = increments & {10'h3ff, left_available, left_available, top_available, top_available, top_available,
+                         left_available, top_available, left_available};
+  assign {left_mvd_increment[0], left_mvd_increment[1]} = left_mvd_increments;
+
+  for (genvar c = 0; c < 2; c++) begin : g_mvd
+    assign mvd_increment[c] = top_available ? joint_mvd_increment[c] : (left_available ? left_mvd_increment[c] : 2'd0);
+  end
 
   // first contexts of the elements
   logic [7:0] type_base;
-  logic [7:0] first_type;
+  logic [7:0] first_type [2];
   logic [7:0] first_mvd_y;
   logic [7:0] first_luma;
   logic [7:0] first_chroma;
@@ -238,7 +252,8 @@ module syntax_parser (
   logic [2:0] equal_increment;
 
   assign type_base = slice_p ? 8'd16 : 8'd8;
-  assign first_type = type_base + {6'd0, type_increment};
+  assign first_type[0] = type_base + {6'd0, type_increment[0]};
+  assign first_type[1] = type_base + {6'd0, type_increment[1]};
   assign first_mvd_y = 8'd32 + {6'd0, mvd_increment[1]};
   assign first_luma = 8'd40 + {6'd0, luma_left0} + {5'd0, luma_top0, 1'b0};
   assign first_chroma = 8'd44 + {6'd0, chroma_increment0};
@@ -286,7 +301,7 @@ module syntax_parser (
           else begin
             next_element[v] = E_MBTYPE;
             next_count[v] = 6'd0;
-            next_index[v] = first_type;
+            next_index[v] = first_type[v];
             next_bank[v] = 1'(v);
           end
         end
@@ -1094,6 +1109,8 @@ module syntax_parser (
   end
 
   assign macroblock_advance = fire && op_terminate && !bin;
+  assign layer_decided = fire && element == E_LAYER;
+  assign layer_bin = bin;
 
   assign record_right = {coded[25], coded[23], coded[21], coded[19], coded[17:16],
                          coded[15], coded[13], coded[7], coded[5],

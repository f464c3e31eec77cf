diff --git a/rtl/engine.sv b/rtl/engine.sv
index 59d3ce6..19947b6 100644
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -207,9 +207,12 @@ module engine (
   logic [30:0] left_record;
   logic [30:0] top_record;
   logic [15:0] increments;
+  logic [1:0]  layer_type_increment;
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
+    .layer_type_increment(layer_type_increment),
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
+    .layer_type_increment(layer_type_increment),
     .next_skip_increment(next_skip_increment),
     .next_layer_increment(next_layer_increment),
     .address(address)
diff --git a/rtl/neighbor_store.sv b/rtl/neighbor_store.sv
index 45ad911..eb0b8f8 100644
--- a/rtl/neighbor_store.sv
+++ b/rtl/neighbor_store.sv
@@ -9,6 +9,8 @@ module neighbor_store (
 
   input  logic        start,
   input  logic        advance,
+  input  logic        layer_decided,
+  input  logic        layer_bin,
   input  logic [30:0] record_right,
   input  logic [30:0] record_bottom,
 
@@ -17,6 +19,7 @@ module neighbor_store (
   output logic [30:0] left_record,
   output logic [30:0] top_record,
   output logic [15:0] increments,
+  output logic [1:0]  layer_type_increment,
   output logic [1:0]  next_skip_increment,
   output logic [1:0]  next_layer_increment,
   output logic [15:0] address
@@ -104,14 +107,27 @@ module neighbor_store (
   logic [6:0]  next_mvd_x;
   logic [6:0]  next_mvd_y;
   logic [15:0] next_increments;
+  logic [3:0]  top_mvd_increments;
 
   assign next_mvd_x = (next_left ? {1'b0, record_right[14:9]} : 7'd0)
                     + (next_top_ok ? {1'b0, next_top_record[14:9]} : 7'd0);
   assign next_mvd_y = (next_left ? {1'b0, record_right[20:15]} : 7'd0)
                     + (next_top_ok ? {1'b0, next_top_record[20:15]} : 7'd0);
+
+  // mb_type is selected as the layer flag is decoded, so its increment is kept for either layer,
+  // in the increments for layer 0 and in layer_type_increment for layer 1. The top neighbor's own
+  // motion vector increments are kept too, because its record is not.
+  logic [1:0] next_type_increment;
+  logic [1:0] next_layer_type_increment;
+
+  assign next_type_increment = 2'(next_left && record_right[2] && !record_right[1])
+                             + 2'(next_top_ok && next_top_record[2] && !next_top_record[1]);
+  assign next_layer_type_increment = 2'(next_left && record_right[2] && record_right[1])
+                                   + 2'(next_top_ok && next_top_record[2] && next_top_record[1]);
+
   assign next_increments = {
     layer_increment_now,
-    2'(next_left && record_right[2]) + 2'(next_top_ok && next_top_record[2]),
+    next_type_increment,
     mvd_increment(next_mvd_x),
     mvd_increment(next_mvd_y),
     next_left && !record_right[4],
@@ -124,6 +140,31 @@ module neighbor_store (
     next_left && record_right[8:7] == 2'd2
   };
 
+  // once the layer flag is decoded, a neighbor of the other layer is unavailable, so its
+  // conditions are cleared and the motion vector increments count only the neighbors that remain.
+  // The left neighbor is the previous macroblock, whose layer flag the parser still holds and
+  // whose record is in the snapshot, and the layer increment gives the flag of the top neighbor.
+  logic        left_layer;
+  logic        top_layer;
+  logic [1:0]  left_kept;
+  logic [1:0]  top_kept;
+  logic [3:0]  left_mvd_increments;
+  logic [15:0] masked_increments [2];
+
+  assign left_layer = left_available && record_right[1];
+  assign top_layer = increments[15] || (increments[14] && !left_layer);
+  assign left_kept = {left_layer, left_available && !left_layer};
+  assign top_kept = {top_layer, top_available && !top_layer};
+  assign left_mvd_increments = {mvd_increment({1'b0, snapshot[14:9]}), mvd_increment({1'b0, snapshot[20:15]})};
+
+  for (genvar b = 0; b < 2; b++) begin : g_layer
+    assign masked_increments[b] = {
+      increments[15:12],
+      top_kept[b] ? (left_kept[b] ? increments[11:8] : top_mvd_increments) : (left_kept[b] ? left_mvd_increments : 4'd0),
+      increments[7:0] & {{2{left_kept[b]}}, {3{top_kept[b]}}, left_kept[b], top_kept[b], left_kept[b]}
+    };
+  end
+
   // the word of the column after the next is read a cycle after each advance and the finished
   // macroblock is written a cycle later, and with one or two columns the word read is the one
   // about to be written, so it comes from the snapshot
@@ -153,6 +194,7 @@ module neighbor_store (
       left_available <= 1'b0;
       top_available <= 1'b0;
       increments <= 16'd0;
+      layer_type_increment <= 2'd0;
       read_column <= next_column_of(remainder[7:0]);
       read_bypass <= 1'b0;
     end
@@ -168,11 +210,18 @@ module neighbor_store (
       left_record <= record_right;
       top_record <= next_top_record;
       increments <= next_increments;
+      layer_type_increment <= next_layer_type_increment;
+      top_mvd_increments <= {mvd_increment({1'b0, next_top_record[14:9]}), mvd_increment({1'b0, next_top_record[20:15]})};
       snapshot <= record_bottom;
       write_column <= column;
       read_column <= column_after;
       read_bypass <= columns <= 9'd2;
     end
+    else if (layer_decided) begin
+      left_available <= left_kept[layer_bin];
+      top_available <= top_kept[layer_bin];
+      increments <= masked_increments[layer_bin];
+    end
     if (read_capture)
       next_top <= read_bypass ? snapshot : line_rdata[30:0];
   end
diff --git a/rtl/syntax_parser.sv b/rtl/syntax_parser.sv
index c72374d..a1b5029 100644
--- a/rtl/syntax_parser.sv
+++ b/rtl/syntax_parser.sv
@@ -17,6 +17,7 @@ module syntax_parser (
   input  logic [30:0]  left_record,
   input  logic [30:0]  top_record,
   input  logic [15:0]  increments,
+  input  logic [1:0]   layer_type_increment,
   input  logic [1:0]   next_skip_increment,
   input  logic [1:0]   next_layer_increment,
 
@@ -37,6 +38,8 @@ module syntax_parser (
   output logic         list_bank,
 
   output logic         macroblock_advance,
+  output logic         layer_decided,
+  output logic         layer_bin,
   output logic [30:0]  record_right,
   output logic [30:0]  record_bottom,
 
@@ -212,7 +215,7 @@ module syntax_parser (
 
   // increments from the neighbors
   logic [1:0] layer_increment;
-  logic [1:0] type_increment;
+  logic [1:0] type_increment [2];
   logic [1:0] mvd_increment [2];
   logic       luma_left0;
   logic       luma_left2;
@@ -221,12 +224,13 @@ module syntax_parser (
   logic [1:0] chroma_increment0;
   logic [1:0] chroma_increment1;
 
-  assign {layer_increment, type_increment, mvd_increment[0], mvd_increment[1], luma_left0, luma_left2,
+  assign {layer_increment, type_increment[0], mvd_increment[0], mvd_increment[1], luma_left0, luma_left2,
           luma_top0, luma_top1, chroma_increment0, chroma_increment1} = increments;
+  assign type_increment[1] = layer_type_increment;
 
   // first contexts of the elements
   logic [7:0] type_base;
-  logic [7:0] first_type;
+  logic [7:0] first_type [2];
   logic [7:0] first_mvd_y;
   logic [7:0] first_luma;
   logic [7:0] first_chroma;
@@ -238,7 +242,8 @@ module syntax_parser (
   logic [2:0] equal_increment;
 
   assign type_base = slice_p ? 8'd16 : 8'd8;
-  assign first_type = type_base + {6'd0, type_increment};
+  assign first_type[0] = type_base + {6'd0, type_increment[0]};
+  assign first_type[1] = type_base + {6'd0, type_increment[1]};
   assign first_mvd_y = 8'd32 + {6'd0, mvd_increment[1]};
   assign first_luma = 8'd40 + {6'd0, luma_left0} + {5'd0, luma_top0, 1'b0};
   assign first_chroma = 8'd44 + {6'd0, chroma_increment0};
@@ -286,7 +291,7 @@ module syntax_parser (
           else begin
             next_element[v] = E_MBTYPE;
             next_count[v] = 6'd0;
-            next_index[v] = first_type;
+            next_index[v] = first_type[v];
             next_bank[v] = 1'(v);
           end
         end
@@ -1094,6 +1099,8 @@ module syntax_parser (
   end
 
   assign macroblock_advance = fire && op_terminate && !bin;
+  assign layer_decided = fire && element == E_LAYER;
+  assign layer_bin = bin;
 
   assign record_right = {coded[25], coded[23], coded[21], coded[19], coded[17:16],
                          coded[15], coded[13], coded[7], coded[5],

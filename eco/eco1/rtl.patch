diff --git a/rtl/engine.sv b/rtl/engine.sv
index 59d3ce6..b72afac 100644
--- a/rtl/engine.sv
+++ b/rtl/engine.sv
@@ -206,6 +206,8 @@ module engine (
   logic        top_available;
   logic [30:0] left_record;
   logic [30:0] top_record;
+  logic [20:0] left_fields;
+  logic [3:0]  top_mvd_increments;
   logic [15:0] increments;
   logic [1:0]  next_skip_increment;
   logic [1:0]  next_layer_increment;
@@ -237,6 +239,8 @@ module engine (
     .top_available(top_available),
     .left_record(left_record),
     .top_record(top_record),
+    .left_fields(left_fields),
+    .top_mvd_increments(top_mvd_increments),
     .increments(increments),
     .next_skip_increment(next_skip_increment),
     .next_layer_increment(next_layer_increment),
@@ -279,6 +283,8 @@ module engine (
     .top_available(top_available),
     .left_record(left_record),
     .top_record(top_record),
+    .left_fields(left_fields),
+    .top_mvd_increments(top_mvd_increments),
     .increments(increments),
     .next_skip_increment(next_skip_increment),
     .next_layer_increment(next_layer_increment),
diff --git a/rtl/neighbor_store.sv b/rtl/neighbor_store.sv
index 45ad911..5fdea67 100644
--- a/rtl/neighbor_store.sv
+++ b/rtl/neighbor_store.sv
@@ -16,6 +16,8 @@ module neighbor_store (
   output logic        top_available,
   output logic [30:0] left_record,
   output logic [30:0] top_record,
+  output logic [20:0] left_fields,
+  output logic [3:0]  top_mvd_increments,
   output logic [15:0] increments,
   output logic [1:0]  next_skip_increment,
   output logic [1:0]  next_layer_increment,
@@ -124,6 +126,10 @@ module neighbor_store (
     next_left && record_right[8:7] == 2'd2
   };
 
+  // the left record's macroblock fields are unused in the base and removed in synthesis, while
+  // the snapshot holds the same bits from the same advance and is kept
+  assign left_fields = snapshot[20:0];
+
   // the word of the column after the next is read a cycle after each advance and the finished
   // macroblock is written a cycle later, and with one or two columns the word read is the one
   // about to be written, so it comes from the snapshot
@@ -168,6 +174,10 @@ module neighbor_store (
       left_record <= record_right;
       top_record <= next_top_record;
       increments <= next_increments;
+      // the top record's motion vector fields are removed in synthesis too, and no other register
+      // holds them once the next column is read, so the top neighbor's own increments are kept
+      top_mvd_increments <= {mvd_increment(next_top_ok ? {1'b0, next_top_record[14:9]} : 7'd0),
+                             mvd_increment(next_top_ok ? {1'b0, next_top_record[20:15]} : 7'd0)};
       snapshot <= record_bottom;
       write_column <= column;
       read_column <= column_after;
diff --git a/rtl/syntax_parser.sv b/rtl/syntax_parser.sv
index c72374d..332347c 100644
--- a/rtl/syntax_parser.sv
+++ b/rtl/syntax_parser.sv
@@ -16,6 +16,8 @@ module syntax_parser (
   input  logic         top_available,
   input  logic [30:0]  left_record,
   input  logic [30:0]  top_record,
+  input  logic [20:0]  left_fields,
+  input  logic [3:0]   top_mvd_increments,
   input  logic [15:0]  increments,
   input  logic [1:0]   next_skip_increment,
   input  logic [1:0]   next_layer_increment,
@@ -213,6 +215,8 @@ module syntax_parser (
   // increments from the neighbors
   logic [1:0] layer_increment;
   logic [1:0] type_increment;
+  logic [1:0] sum_increment [2];
+  logic [7:0] flag_increments;
   logic [1:0] mvd_increment [2];
   logic       luma_left0;
   logic       luma_left2;
@@ -221,12 +225,55 @@ module syntax_parser (
   logic [1:0] chroma_increment0;
   logic [1:0] chroma_increment1;
 
-  assign {layer_increment, type_increment, mvd_increment[0], mvd_increment[1], luma_left0, luma_left2,
-          luma_top0, luma_top1, chroma_increment0, chroma_increment1} = increments;
+  assign {layer_increment, type_increment, sum_increment[0], sum_increment[1], flag_increments} = increments;
+
+  // neighbors of the same layer
+  logic left_layer;
+  logic left_type;
+  logic top_layer;
+  logic top_type;
+  logic left_match [2];
+  logic top_match [2];
+  logic left_kept;
+  logic top_kept;
+
+  // the top record's layer flag and mb_type condition are removed in synthesis, so they are taken
+  // from the registered sums of both neighbors once the left neighbor's part is known
+  assign left_layer = left_available && left_fields[1];
+  assign left_type = left_available && left_fields[2];
+  assign top_layer = layer_increment[1] || (layer_increment[0] && !left_layer);
+  assign top_type = type_increment[1] || (type_increment[0] && !left_type);
+
+  for (genvar v = 0; v < 2; v++) begin : g_match
+    assign left_match[v] = v ? left_layer : left_available && !left_layer;
+    assign top_match[v] = v ? top_layer : top_available && !top_layer;
+  end
+
+  assign left_kept = left_match[layer];
+  assign top_kept = top_match[layer];
+
+  assign {luma_left0, luma_left2, luma_top0, luma_top1, chroma_increment0, chroma_increment1}
+    = flag_increments & {left_kept, left_kept, top_kept, top_kept, top_kept, left_kept, top_kept, left_kept};
+
+  // motion vector increments, from the registered sum when both neighbors are kept
+  function automatic logic [1:0] magnitude_increment(input logic [5:0] value);
+    magnitude_increment = value < 6'd3 ? 2'd0 : (value <= 6'd32 ? 2'd1 : 2'd2);
+  endfunction
+
+  for (genvar c = 0; c < 2; c++) begin : g_mvd
+    always_comb begin
+      case ({top_kept, left_kept})
+        2'b11: mvd_increment[c] = sum_increment[c];
+        2'b01: mvd_increment[c] = magnitude_increment(left_fields[9 + 6 * c +: 6]);
+        2'b10: mvd_increment[c] = top_mvd_increments[2 - 2 * c +: 2];
+        default: mvd_increment[c] = 2'd0;
+      endcase
+    end
+  end
 
   // first contexts of the elements
   logic [7:0] type_base;
-  logic [7:0] first_type;
+  logic [7:0] first_type [2];
   logic [7:0] first_mvd_y;
   logic [7:0] first_luma;
   logic [7:0] first_chroma;
@@ -238,7 +285,8 @@ module syntax_parser (
   logic [2:0] equal_increment;
 
   assign type_base = slice_p ? 8'd16 : 8'd8;
-  assign first_type = type_base + {6'd0, type_increment};
+  assign first_type[0] = type_base + {7'd0, left_match[0] && left_fields[2]} + {7'd0, top_match[0] && top_type};
+  assign first_type[1] = type_base + {7'd0, left_match[1] && left_fields[2]} + {7'd0, top_match[1] && top_type};
   assign first_mvd_y = 8'd32 + {6'd0, mvd_increment[1]};
   assign first_luma = 8'd40 + {6'd0, luma_left0} + {5'd0, luma_top0, 1'b0};
   assign first_chroma = 8'd44 + {6'd0, chroma_increment0};
@@ -286,7 +334,7 @@ module syntax_parser (
           else begin
             next_element[v] = E_MBTYPE;
             next_count[v] = 6'd0;
-            next_index[v] = first_type;
+            next_index[v] = first_type[v];
             next_bank[v] = 1'(v);
           end
         end
@@ -660,13 +708,13 @@ module syntax_parser (
       flag_block = next_block;
   end
 
-  assign advance_flag = flag_index(after_next[4:0], coded, left_available, left_record, top_available, top_record);
-  assign stay_flag = flag_index(flag_block, coded, left_available, left_record, top_available, top_record);
+  assign advance_flag = flag_index(after_next[4:0], coded, left_kept, left_record, top_kept, top_record);
+  assign stay_flag = flag_index(flag_block, coded, left_kept, left_record, top_kept, top_record);
 
   always_ff @(posedge clk) begin
     next_flag <= (bin_select ? block_advance_after[!bin_inverted] : block_advance_after[bin_inverted])
                  ? advance_flag : stay_flag;
-    first_block_flag <= flag_index(first_block, 26'd0, left_available, left_record, top_available, top_record);
+    first_block_flag <= flag_index(first_block, 26'd0, left_kept, left_record, top_kept, top_record);
   end
 
   assign first_block = cbp_luma[0] ? 5'd0 : cbp_luma[1] ? 5'd4 : cbp_luma[2] ? 5'd8 : cbp_luma[3] ? 5'd12 : 5'd16;

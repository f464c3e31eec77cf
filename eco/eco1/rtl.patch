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
@@ -207,6 +207,9 @@
   logic [30:0] left_record;
   logic [30:0] top_record;
   logic [15:0] increments;
+  logic [1:0]  roi_type_increment;
+  logic        layer_load;
+  logic        layer_bin;
   logic [1:0]  next_skip_increment;
   logic [1:0]  next_layer_increment;
   logic        macroblock_advance;
@@ -238,6 +241,7 @@
     .left_record(left_record),
     .top_record(top_record),
     .increments(increments),
+    .roi_type_increment(roi_type_increment),
     .next_skip_increment(next_skip_increment),
     .next_layer_increment(next_layer_increment),
     .op_regular(op_regular),
@@ -253,6 +257,8 @@
     .list_start(list_start),
     .list_select(list_select),
     .list_bank(list_bank),
+    .layer_load(layer_load),
+    .layer_bin(layer_bin),
     .macroblock_advance(macroblock_advance),
     .record_right(record_right),
     .record_bottom(record_bottom),
@@ -273,6 +279,8 @@
     .ready(neighbors_ready),
     .start(start),
     .advance(macroblock_advance),
+    .layer_load(layer_load),
+    .layer_bin(layer_bin),
     .record_right(record_right),
     .record_bottom(record_bottom),
     .left_available(left_available),
@@ -280,6 +288,7 @@
     .left_record(left_record),
     .top_record(top_record),
     .increments(increments),
+    .roi_type_increment(roi_type_increment),
     .next_skip_increment(next_skip_increment),
     .next_layer_increment(next_layer_increment),
     .address(address)
@@ -436,9 +445,11 @@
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
diff --git a/rtl/neighbor_store.sv b/rtl/neighbor_store.sv
--- a/rtl/neighbor_store.sv
+++ b/rtl/neighbor_store.sv
@@ -9,6 +9,8 @@
 
   input  logic        start,
   input  logic        advance,
+  input  logic        layer_load,
+  input  logic        layer_bin,
   input  logic [30:0] record_right,
   input  logic [30:0] record_bottom,
 
@@ -17,6 +19,7 @@
   output logic [30:0] left_record,
   output logic [30:0] top_record,
   output logic [15:0] increments,
+  output logic [1:0]  roi_type_increment,
   output logic [1:0]  next_skip_increment,
   output logic [1:0]  next_layer_increment,
   output logic [15:0] address
@@ -35,6 +38,7 @@
   logic        write_go;
   logic [7:0]  write_column;
   logic [30:0] snapshot;
+  logic [3:0]  top_mvd_increments;
   logic [63:0] line_rdata;
 
   always_ff @(posedge clk) begin
@@ -104,6 +108,7 @@
   logic [6:0]  next_mvd_x;
   logic [6:0]  next_mvd_y;
   logic [15:0] next_increments;
+  logic [1:0]  next_roi_type;
 
   assign next_mvd_x = (next_left ? {1'b0, record_right[14:9]} : 7'd0)
                     + (next_top_ok ? {1'b0, next_top_record[14:9]} : 7'd0);
@@ -111,7 +116,8 @@
                     + (next_top_ok ? {1'b0, next_top_record[20:15]} : 7'd0);
   assign next_increments = {
     layer_increment_now,
-    2'(next_left && record_right[2]) + 2'(next_top_ok && next_top_record[2]),
+    2'(next_left && record_right[2] && !record_right[1])
+      + 2'(next_top_ok && next_top_record[2] && !next_top_record[1]),
     mvd_increment(next_mvd_x),
     mvd_increment(next_mvd_y),
     next_left && !record_right[4],
@@ -124,6 +130,45 @@
     next_left && record_right[8:7] == 2'd2
   };
 
+  // mb_type's first context needs the neighbors of each layer before the layer bin is decoded, so
+  // increments[13:12] counts the background neighbors and this register the ROI neighbors
+  assign next_roi_type = 2'(next_left && record_right[2] && record_right[1])
+                       + 2'(next_top_ok && next_top_record[2] && next_top_record[1]);
+
+  // the magnitudes are clamped to 33, so bits 5 and 0 together mean a value above 32
+  function automatic logic [1:0] clamped_increment(input logic [5:0] value);
+    clamped_increment = value[5] && value[0] ? 2'd2 : (value >= 6'd3 ? 2'd1 : 2'd0);
+  endfunction
+
+  // a neighbor of the other layer is dropped once the layer bin is decoded. The left neighbor's
+  // fields come from the snapshot, which the same advance loads with the same bits, because
+  // synthesis removes them from left_record. The top record's layer flag is removed too, so it
+  // follows from the registered layer sum once the left neighbor's part is known.
+  logic       left_layer;
+  logic       top_layer;
+  logic       left_differs;
+  logic       top_differs;
+  logic       keep_sum;
+  logic       keep_left_alone;
+  logic       keep_top_alone;
+  logic [3:0] left_mvd_increments;
+  logic [3:0] kept_mvd_increments;
+  logic [7:0] kept_flags;
+
+  assign left_layer = snapshot[1];
+  assign top_layer = increments[15] || (increments[14] && !(left_available && left_layer));
+  assign left_differs = layer_bin != left_layer;
+  assign top_differs = layer_bin != top_layer;
+  assign keep_sum = !left_differs && !top_differs;
+  assign keep_left_alone = left_available && !left_differs && top_differs;
+  assign keep_top_alone = top_available && left_differs && !top_differs;
+  assign left_mvd_increments = {clamped_increment(snapshot[14:9]), clamped_increment(snapshot[20:15])};
+  assign kept_mvd_increments = ({4{keep_sum}} & increments[11:8])
+                             | ({4{keep_left_alone}} & left_mvd_increments)
+                             | ({4{keep_top_alone}} & top_mvd_increments);
+  assign kept_flags = increments[7:0] & ~{left_differs, left_differs, top_differs, top_differs,
+                                          top_differs, left_differs, top_differs, left_differs};
+
   // the word of the column after the next is read a cycle after each advance and the finished
   // macroblock is written a cycle later, and with one or two columns the word read is the one
   // about to be written, so it comes from the snapshot
@@ -153,6 +198,7 @@
       left_available <= 1'b0;
       top_available <= 1'b0;
       increments <= 16'd0;
+      roi_type_increment <= 2'd0;
       read_column <= next_column_of(remainder[7:0]);
       read_bypass <= 1'b0;
     end
@@ -168,15 +214,29 @@
       left_record <= record_right;
       top_record <= next_top_record;
       increments <= next_increments;
+      roi_type_increment <= next_roi_type;
+      // the top record's magnitudes are removed in synthesis too, and no other register holds them
+      // once the next column is read
+      top_mvd_increments <= {clamped_increment(next_top_ok ? next_top_record[14:9] : 6'd0),
+                             clamped_increment(next_top_ok ? next_top_record[20:15] : 6'd0)};
       snapshot <= record_bottom;
       write_column <= column;
       read_column <= column_after;
       read_bypass <= columns <= 9'd2;
     end
+    else if (layer_load) begin
+      // the elements between the advance and the layer bin read none of these
+      left_available <= left_available && !left_differs;
+      top_available <= top_available && !top_differs;
+      increments[11:0] <= {kept_mvd_increments, kept_flags};
+    end
     if (read_capture)
       next_top <= read_bypass ? snapshot : line_rdata[30:0];
   end
 
+  // the drop is a third load of the registers above, which an advance or a start would override
+  layer_load_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0) layer_load |-> !advance && !start);
+
   function automatic logic [7:0] next_column_of(input logic [7:0] value);
     logic [8:0] stepped;
     stepped = {1'b0, value} + 9'd1;
diff --git a/rtl/syntax_parser.sv b/rtl/syntax_parser.sv
--- a/rtl/syntax_parser.sv
+++ b/rtl/syntax_parser.sv
@@ -17,6 +17,7 @@
   input  logic [30:0]  left_record,
   input  logic [30:0]  top_record,
   input  logic [15:0]  increments,
+  input  logic [1:0]   roi_type_increment,
   input  logic [1:0]   next_skip_increment,
   input  logic [1:0]   next_layer_increment,
 
@@ -36,6 +37,9 @@
   output logic [2:0]   list_select,
   output logic         list_bank,
 
+  output logic         layer_load,
+  output logic         layer_bin,
+
   output logic         macroblock_advance,
   output logic [30:0]  record_right,
   output logic [30:0]  record_bottom,
@@ -226,7 +230,7 @@
 
   // first contexts of the elements
   logic [7:0] type_base;
-  logic [7:0] first_type;
+  logic [7:0] first_type [2];
   logic [7:0] first_mvd_y;
   logic [7:0] first_luma;
   logic [7:0] first_chroma;
@@ -238,7 +242,10 @@
   logic [2:0] equal_increment;
 
   assign type_base = slice_p ? 8'd16 : 8'd8;
-  assign first_type = type_base + {6'd0, type_increment};
+
+  // mb_type's first context is selected while the layer bin is decoded, so each value of the bin has its own
+  assign first_type[0] = type_base + {6'd0, type_increment};
+  assign first_type[1] = type_base + {6'd0, roi_type_increment};
   assign first_mvd_y = 8'd32 + {6'd0, mvd_increment[1]};
   assign first_luma = 8'd40 + {6'd0, luma_left0} + {5'd0, luma_top0, 1'b0};
   assign first_chroma = 8'd44 + {6'd0, chroma_increment0};
@@ -286,7 +293,7 @@
           else begin
             next_element[v] = E_MBTYPE;
             next_count[v] = 6'd0;
-            next_index[v] = first_type;
+            next_index[v] = first_type[v];
             next_bank[v] = 1'(v);
           end
         end
@@ -886,11 +893,19 @@
     coded <= bin_select ? coded_after[!bin_inverted] : coded_after[bin_inverted];
   end
 
+  assign layer_load = fire && element == E_LAYER;
+  assign layer_bin = bin;
+
+  // the neighbor store drops a neighbor of the other layer as the layer bin fires, and the first
+  // element that reads what it dropped follows mb_type's first bin, in the next cycle at the earliest
+  type_after_layer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    element == E_MBTYPE && $past(element) != E_MBTYPE |-> $past(layer_load));
+
   always_ff @(posedge clk) begin
     if (rst || start)
       layer <= 1'b0;
-    else if (fire && element == E_LAYER)
-      layer <= bin;
+    else if (layer_load)
+      layer <= layer_bin;
   end
 
   logic previous_nonzero_after;

diff --git a/design.json b/design.json
index 50dd860..d45b873 100644
--- a/design.json
+++ b/design.json
@@ -55,30 +55,32 @@
     "inc": [],
     "timescale": "1ns/1ps",
     "data": [
-      "tests/cases/workload",
-      "tests/cases/short",
-      "tests/cases/layer_switch",
+      "eco/eco1/cases/workload",
+      "eco/eco1/cases/short",
+      "eco/eco1/cases/layer_switch",
       "tests/cases/config_live",
-      "tests/cases/wide",
-      "tests/cases/truncated",
-      "tests/cases/drop",
-      "tests/cases/reset",
-      "tests/cases/edges"
+      "eco/eco1/cases/wide",
+      "eco/eco1/cases/truncated",
+      "eco/eco1/cases/drop",
+      "eco/eco1/cases/reset",
+      "eco/eco1/cases/edges",
+      "eco/eco1/cases/neighbor_layer",
+      "eco/eco1/cases/left_mvd"
     ],
     "seconds": 10,
     "plusargs": [
-      "+test=workload +case=workload",
-      "+test=idle +case=short",
-      "+test=backpressure +case=workload +seed=3",
-      "+test=backpressure +case=short +seed=11",
+      "+test=workload +case=workload +revision=eco1",
+      "+test=idle +case=short +revision=eco1",
+      "+test=backpressure +case=workload +seed=3 +revision=eco1",
+      "+test=backpressure +case=short +seed=11 +revision=eco1",
       "+test=config_live +case=config_live",
-      "+test=layer_switch +case=layer_switch +turns=1",
-      "+test=wide +case=wide",
-      "+test=truncated +case=truncated",
-      "+test=drop +case=drop",
-      "+test=edges +case=edges +gaps=10",
-      "+test=reset_fabric +case=reset",
-      "+test=reset_core +case=reset"
+      "+test=layer_switch +case=layer_switch +revision=eco1 +turns=1 +next=neighbor_layer",
+      "+test=wide +case=wide +revision=eco1",
+      "+test=truncated +case=truncated +revision=eco1",
+      "+test=drop +case=drop +revision=eco1 +next=left_mvd",
+      "+test=edges +case=edges +gaps=10 +revision=eco1",
+      "+test=reset_fabric +case=reset +revision=eco1",
+      "+test=reset_core +case=reset +revision=eco1"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/dingle_ed_tb.sv b/tb/dingle_ed_tb.sv
index ec0c889..9453fff 100644
--- a/tb/dingle_ed_tb.sv
+++ b/tb/dingle_ed_tb.sv
@@ -7,6 +7,8 @@ module dingle_ed_tb;
 
   string test_name;
   string case_name;
+  string revision;
+  string next_test;
   int unsigned seed;
   int reset_at;
   int top_errors = 0;
@@ -575,25 +577,42 @@ module dingle_ed_tb;
     #0.1 first_engine = 4'hf;
   endtask
 
-  initial begin
-    int value;
-
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("case=%s", case_name))
-      case_name = test_name;
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    if (!$value$plusargs("reset_at=%d", reset_at))
-      reset_at = 100;
+  // A case of the revision, in eco/REVISION/cases, takes the place of the base case of its name.
+  function automatic string case_folder(input string name);
+    string folder;
+    int handle;
+    folder = {"eco/", revision, "/cases/", name};
+    handle = 0;
+    if (revision != "")
+      handle = $fopen({folder, "/stream.hex"}, "r");
+    if (handle == 0)
+      return {"tests/cases/", name};
+    $fclose(handle);
+    return folder;
+  endfunction
+
+  task automatic read_case(input string name);
+    string folder;
+    folder = case_folder(name);
+    $display("NOTE %0.1f ns: case %s from %s", $realtime, name, folder);
+    sender.read_case(folder);
+    scoreboard.read_case(folder);
+  endtask
 
-    case (test_name)
+  task automatic apply_settings(input string test);
+    vary_ready = 1'b0;
+    gap_percent = 8'd0;
+    junk_percent = 8'd0;
+    spread = 1'b0;
+    late_tail = 1'b0;
+    case (test)
       "backpressure": begin
         vary_ready = 1'b1;
         gap_percent = 8'd10;
       end
       "config_live", "reset_fabric", "reset_core": gap_percent = 8'd5;
       "layer_switch": gap_percent = 8'd20;
+      "neighbor_layer", "left_mvd": gap_percent = 8'd10;
       "truncated": begin
         gap_percent = 8'd20;
         spread = 1'b1;
@@ -606,6 +625,26 @@ module dingle_ed_tb;
       "idle": hold_starts = 1'b1;
       default: ;
     endcase
+  endtask
+
+  initial begin
+    int value;
+
+    if (!$value$plusargs("test=%s", test_name))
+      test_name = "workload";
+    if (!$value$plusargs("case=%s", case_name))
+      case_name = test_name;
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    if (!$value$plusargs("reset_at=%d", reset_at))
+      reset_at = 100;
+    if (!$value$plusargs("revision=%s", revision))
+      revision = "";
+    if (!$value$plusargs("next=%s", next_test))
+      next_test = "";
+    read_case(case_name);
+
+    apply_settings(test_name);
     if ($value$plusargs("gaps=%d", value))
       gap_percent = 8'(value);
     if ($value$plusargs("junk=%d", value))
@@ -646,6 +685,18 @@ module dingle_ed_tb;
       engine_turns();
       wait_finished();
     end
+
+    // a second test on its own case, with the engines idle
+    if (next_test != "") begin
+      test_name = next_test;
+      case_name = next_test;
+      apply_settings(test_name);
+      @(negedge fabric_clk);
+      read_case(case_name);
+      wait_finished();
+      if (missing_slices != 0)
+        fail($sformatf("%0d slices of case %s were never decoded completely", missing_slices, case_name));
+    end
     finish_run();
   end
 
diff --git a/tb/entry_scoreboard.sv b/tb/entry_scoreboard.sv
index de700c7..5f9c1b7 100644
--- a/tb/entry_scoreboard.sv
+++ b/tb/entry_scoreboard.sv
@@ -49,7 +49,7 @@ module entry_scoreboard #(
   int slice_macroblocks [SLICE_LIMIT];
   int slice_done [SLICE_LIMIT];
   int expected_slices;
-  int case_errors;
+  int case_errors = 0;
   int run_errors;
 
   // one instance for every slice start seen on the stream
@@ -86,18 +86,14 @@ module entry_scoreboard #(
     return queue == ROI ? "roi_q" : "bg_q";
   endfunction
 
-  initial begin
-    string name;
+  // case loading, at time 0 and between the cases of a run, once every slice has closed
+  task automatic read_case(input string folder);
     int line;
     int slice;
 
-    case_errors = 0;
-    if (!$value$plusargs("case=%s", name))
-      if (!$value$plusargs("test=%s", name))
-        name = "short";
     for (int i = 0; i < ENTRY_LIMIT; i++)
       expected[i] = '0;
-    $readmemh({"tests/cases/", name, "/expected.hex"}, expected);
+    $readmemh({folder, "/expected.hex"}, expected);
 
     for (int s = 0; s < SLICE_LIMIT; s++) begin
       for (int q = 0; q < 2; q++) begin
@@ -131,7 +127,7 @@ module entry_scoreboard #(
       line++;
     end
     if (expected[line][143:140] != 4'hf || line == 0) begin
-      $display("ERROR expected.hex of case %s: bad line %0d (%h)", name, line + 1, expected[line]);
+      $display("ERROR %s/expected.hex: bad line %0d (%h)", folder, line + 1, expected[line]);
       case_errors++;
     end
 
@@ -142,12 +138,13 @@ module entry_scoreboard #(
         expected_slices++;
         for (int q = 0; q < 2; q++)
           if (list_head[q][s] < 0 || !expected[list_head[q][s]][119] || !expected[list_tail[q][s]][118]) begin
-            $display("ERROR expected.hex of case %s: slice %0d is not framed on %s", name, s, queue_name(q));
+            $display("ERROR %s/expected.hex: slice %0d is not framed on %s", folder, s, queue_name(q));
             case_errors++;
           end
       end
     end
-  end
+    done_count = 0;
+  endtask
 
   initial begin
     instance_count = 0;
diff --git a/tb/stream_sender.sv b/tb/stream_sender.sv
index 6cf75af..3f0ed9b 100644
--- a/tb/stream_sender.sv
+++ b/tb/stream_sender.sv
@@ -55,7 +55,7 @@ module stream_sender #(
   int ordered_count;
   int slice_head [SLICE_LIMIT];
   int slice_tail [SLICE_LIMIT];
-  int case_errors;
+  int case_errors = 0;
   int run_errors;
 
   // sender state
@@ -114,21 +114,16 @@ module stream_sender #(
     return packet_slice[packet] < 0 && header[63:62] == 2'd1 && header[61:60] <= 2'd1;
   endfunction
 
-  // case loading
-  initial begin
-    string name;
+  // case loading, at time 0 and between the cases of a run
+  task automatic read_case(input string folder);
     int line;
     int first_line;
     int slice;
     logic [3:0] kind;
 
-    case_errors = 0;
-    if (!$value$plusargs("case=%s", name))
-      if (!$value$plusargs("test=%s", name))
-        name = "short";
     for (int i = 0; i < WORD_LIMIT; i++)
       stream[i] = '0;
-    $readmemh({"tests/cases/", name, "/stream.hex"}, stream);
+    $readmemh({folder, "/stream.hex"}, stream);
     for (int s = 0; s < SLICE_LIMIT; s++) begin
       slice_head[s] = -1;
       slice_tail[s] = -1;
@@ -140,7 +135,7 @@ module stream_sender #(
     while (stream[line][79:76] != 4'hf) begin
       kind = stream[line][79:76];
       if ((kind != 4'd1 && kind != 4'd2) || packet_count == PACKET_LIMIT || line >= WORD_LIMIT - 8) begin
-        $display("ERROR stream.hex of case %s: bad line %0d (%h)", name, line + 1, stream[line]);
+        $display("ERROR %s/stream.hex: bad line %0d (%h)", folder, line + 1, stream[line]);
         case_errors++;
         break;
       end
@@ -163,7 +158,7 @@ module stream_sender #(
           slice_head[slice] = packet_count;
           ordered[ordered_count++] = packet_count;
           if (!stream[first_line][53]) begin
-            $display("ERROR stream.hex of case %s: slice %0d does not open with a first packet", name, slice);
+            $display("ERROR %s/stream.hex: slice %0d does not open with a first packet", folder, slice);
             case_errors++;
           end
         end else begin
@@ -175,10 +170,12 @@ module stream_sender #(
     end
 
     if (packet_count == 0) begin
-      $display("ERROR case %s has no stream packets (tests/cases/%s/stream.hex)", name, name);
+      $display("ERROR %s/stream.hex has no stream packets", folder);
       case_errors++;
     end
-  end
+    restart_case();
+    skip_tables = 0;
+  endtask
 
   task automatic restart_case();
     ordered_next = 0;
@@ -188,6 +185,12 @@ module stream_sender #(
     end
   endtask
 
+  // the case once more, without its table writes
+  task automatic replay();
+    restart_case();
+    skip_tables = 1;
+  endtask
+
   task automatic reset_sender();
     restart_case();
     skip_tables = 0;

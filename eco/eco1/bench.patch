diff --git a/design.json b/design.json
index 05527be..a9c26c9 100644
--- a/design.json
+++ b/design.json
@@ -55,31 +55,35 @@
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
-      "tests/cases/edges",
-      "tests/cases/end_reset"
+      "eco/eco1/cases/wide",
+      "eco/eco1/cases/truncated",
+      "eco/eco1/cases/drop",
+      "eco/eco1/cases/reset",
+      "eco/eco1/cases/edges",
+      "tests/cases/end_reset",
+      "eco/eco1/cases/neighbor_layer",
+      "eco/eco1/cases/left_mvd",
+      "eco/eco1/cases/layer_decision",
+      "eco/eco1/cases/layer_reset"
     ],
     "seconds": 10,
     "plusargs": [
-      "+test=workload +case=workload",
-      "+test=idle +case=short",
-      "+test=backpressure +case=workload +seed=3 +queue_full=1",
-      "+test=backpressure +case=short +seed=11",
+      "+test=workload +case=workload +revision=eco1",
+      "+test=idle +case=short +revision=eco1",
+      "+test=backpressure +case=workload +seed=3 +revision=eco1 +queue_full=1",
+      "+test=backpressure +case=short +seed=11 +revision=eco1",
       "+test=config_live +case=config_live +next=start_reset",
-      "+test=layer_switch +case=layer_switch +turns=1",
-      "+test=wide +case=wide",
-      "+test=truncated +case=truncated",
-      "+test=drop +case=drop",
-      "+test=edges +case=edges +gaps=10",
-      "+test=reset_fabric +case=reset +next=end_reset",
-      "+test=reset_core +case=reset"
+      "+test=layer_switch +case=layer_switch +revision=eco1 +turns=1 +next=neighbor_layer",
+      "+test=wide +case=wide +revision=eco1 +next=layer_decision",
+      "+test=truncated +case=truncated +revision=eco1",
+      "+test=drop +case=drop +revision=eco1 +next=left_mvd",
+      "+test=edges +case=edges +gaps=10 +revision=eco1 +next=layer_reset",
+      "+test=reset_fabric +case=reset +revision=eco1 +next=end_reset",
+      "+test=reset_core +case=reset +revision=eco1"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/dingle_ed_tb.sv b/tb/dingle_ed_tb.sv
index 9574b64..f937bab 100644
--- a/tb/dingle_ed_tb.sv
+++ b/tb/dingle_ed_tb.sv
@@ -7,6 +7,7 @@ module dingle_ed_tb;
 
   string test_name;
   string case_name;
+  string revision;
   string next_test;
   int unsigned seed;
   int reset_at;
@@ -1101,9 +1102,125 @@ module dingle_ed_tb;
     endcase
   endfunction
 
+  // A fabric reset is swept over the clk cycles before the entry of a skipped macroblock, which follows its
+  // layer decision by a fixed count. The count starts at the header entry, which is on the core clock like the
+  // abort. An abort that reaches the engine before the decision leaves no entry for the macroblock and one after
+  // it leaves the entry, so the last play without the entry is the one whose abort meets the decision.
+  localparam int LAYER_SWEEP = 24;
+  localparam logic [15:0] LAYER_MARK = 16'd4;
+
+  longint clk_cycle = 0;
+  longint play_header = -1;
+  longint play_mark = -1;
+
+  always @(posedge clk) begin
+    clk_cycle++;
+    for (int queue = 0; queue < 2; queue++) begin
+      logic [127:0] entry;
+      logic taken;
+      entry = queue == 0 ? roi_q_data : bg_q_data;
+      if (queue == 0)
+        taken = roi_q_valid === 1'b1 && roi_q_ready === 1'b1;
+      else
+        taken = bg_q_valid === 1'b1 && bg_q_ready === 1'b1;
+      if (taken && entry[119] && play_header < 0)
+        play_header = clk_cycle;
+      if (taken && entry[116:114] == 3'd1 && entry[113:98] == LAYER_MARK && entry[97] && play_mark < 0)
+        play_mark = clk_cycle;
+    end
+  end
+
+  // the next play starts once the tables are written and the stream is quiet
+  task automatic release_play();
+    int quiet;
+    do
+      @(posedge fabric_clk);
+    while (!(configured && free_engines == ENGINES));
+    quiet = 0;
+    while (quiet < 100) begin
+      @(posedge fabric_clk);
+      quiet = s_axis_tready && !s_axis_tvalid ? quiet + 1 : 0;
+    end
+    play_header = -1;
+    play_mark = -1;
+    hold_starts = 1'b0;
+  endtask
+
+  task automatic layer_reset_sequence();
+    int span;
+    int first;
+    int flip;
+    string outcomes;
+
+    // a play without reset, with table writes, gives the count to the entry. The later plays go without them.
+    release_play();
+    wait (play_mark >= 0);
+    span = int'(play_mark - play_header);
+    wait_finished();
+    hold_starts = 1'b1;
+    tables_kept = 1'b1;
+    sender.replay();
+
+    first = span - LAYER_SWEEP;
+    outcomes = "";
+    for (int offset = first; offset <= span; offset++) begin
+      release_play();
+      wait (play_header >= 0);
+      do begin
+        @(posedge clk);
+        #0.05;
+      end while (clk_cycle < play_header + offset);
+      #0.15;
+      hold_starts = 1'b1;
+      fabric_rst_n = 1'b0;
+      repeat (12) @(posedge fabric_clk);
+      #0.41 fabric_rst_n = 1'b1;
+
+      // the aborted play drains before the sender, which the reset restarted, begins the next
+      do
+        @(posedge fabric_clk);
+      while (free_engines != ENGINES);
+      repeat (64) @(posedge clk);
+      @(negedge clk) close_aborted = 1'b1;
+      @(negedge clk) close_aborted = 1'b0;
+      outcomes = {outcomes, play_mark >= 0 ? "M" : "-"};
+    end
+
+    flip = -1;
+    for (int i = 0; i < outcomes.len(); i++)
+      if (outcomes[i] == "M" && flip < 0)
+        flip = i;
+    $display("NOTE %0.1f ns: fabric resets at %0d to %0d cycles after the header entry, entry of macroblock %0d at %0d: %s",
+             $realtime, first, span, LAYER_MARK, span, outcomes);
+    for (int i = 0; i < outcomes.len(); i++)
+      if ((i < flip) != (outcomes[i] == "-"))
+        flip = -1;
+    if (flip <= 0)
+      fail("the fabric reset sweep does not go from plays without the macroblock's entry to plays with it once");
+    else
+      $display("NOTE fabric reset at %0d cycles after the header entry meets the layer decision", first + flip - 1);
+
+    // the case once more after the last reset
+    release_play();
+  endtask
+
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
   task automatic read_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    folder = case_folder(name);
     $display("NOTE %0.1f ns: case %s from %s", $realtime, name, folder);
     sender.read_case(folder);
     scoreboard.read_case(folder);
@@ -1122,6 +1239,7 @@ module dingle_ed_tb;
       end
       "config_live", "reset_fabric", "reset_core": gap_percent = 8'd5;
       "layer_switch": gap_percent = 8'd20;
+      "neighbor_layer", "left_mvd", "layer_decision": gap_percent = 8'd10;
       "truncated": begin
         gap_percent = 8'd20;
         spread = 1'b1;
@@ -1147,6 +1265,8 @@ module dingle_ed_tb;
       seed = 1;
     if (!$value$plusargs("reset_at=%d", reset_at))
       reset_at = 100;
+    if (!$value$plusargs("revision=%s", revision))
+      revision = "";
     if (!$value$plusargs("next=%s", next_test))
       next_test = "";
     read_case(case_name);
@@ -1206,7 +1326,7 @@ module dingle_ed_tb;
       scan_mode = 1'b0;
       apply_settings(test_name);
       case (test_name)
-        "end_reset", "start_reset": hold_starts = 1'b1;
+        "end_reset", "start_reset", "layer_reset": hold_starts = 1'b1;
         default: ;
       endcase
       @(negedge fabric_clk);
@@ -1214,6 +1334,7 @@ module dingle_ed_tb;
       case (test_name)
         "end_reset": end_reset_sequence();
         "start_reset": start_reset_sequence();
+        "layer_reset": layer_reset_sequence();
         default: ;
       endcase
       wait_finished();

diff --git a/design.json b/design.json
index 12df9a7..2182fab 100644
--- a/design.json
+++ b/design.json
@@ -55,30 +55,34 @@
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
       "+test=config_live +case=config_live",
-      "+test=layer_switch +case=layer_switch +turns=1",
-      "+test=wide +case=wide",
-      "+test=truncated +case=truncated",
-      "+test=drop +case=drop",
-      "+test=edges +case=edges +gaps=10",
-      "+test=reset_fabric +case=reset",
-      "+test=reset_core +case=reset"
+      "+test=layer_switch +case=layer_switch +revision=eco1 +turns=1 +next=neighbor_layer",
+      "+test=wide +case=wide +revision=eco1 +next=layer_decision",
+      "+test=truncated +case=truncated +revision=eco1",
+      "+test=drop +case=drop +revision=eco1 +next=left_mvd",
+      "+test=edges +case=edges +gaps=10 +revision=eco1 +next=layer_reset",
+      "+test=reset_fabric +case=reset +revision=eco1",
+      "+test=reset_core +case=reset +revision=eco1"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/dingle_ed_tb.sv b/tb/dingle_ed_tb.sv
index bb0a3af..4687c5e 100644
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
@@ -625,25 +627,144 @@ module dingle_ed_tb;
     #0.1 first_engine = 4'hf;
   endtask
 
-  initial begin
-    int value;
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
 
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("case=%s", case_name))
-      case_name = test_name;
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    if (!$value$plusargs("reset_at=%d", reset_at))
-      reset_at = 100;
+  // A fabric reset is swept over the clk cycles before the entry of a skipped macroblock, which follows its
+  // layer decision by a fixed count. The count starts at the header entry, which is on the core clock like the
+  // abort. An abort that reaches the engine before the decision leaves no entry for the macroblock and one after
+  // it leaves the entry, so the last play without the entry is the one whose abort meets the decision.
+  localparam int LAYER_SWEEP = 24;
+  localparam logic [15:0] LAYER_MARK = 16'd4;
 
-    case (test_name)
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
+    sender.tables_kept = 1'b1;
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
+      "neighbor_layer", "left_mvd", "layer_decision": gap_percent = 8'd10;
       "truncated": begin
         gap_percent = 8'd20;
         spread = 1'b1;
@@ -656,6 +777,26 @@ module dingle_ed_tb;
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
@@ -702,6 +843,22 @@ module dingle_ed_tb;
       queue_full_plays();
       wait_finished();
     end
+
+    // a second test on its own case, with the engines idle
+    if (next_test != "") begin
+      test_name = next_test;
+      case_name = next_test;
+      apply_settings(test_name);
+      if (test_name == "layer_reset")
+        hold_starts = 1'b1;
+      @(negedge fabric_clk);
+      read_case(case_name);
+      if (test_name == "layer_reset")
+        layer_reset_sequence();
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
index 6cf75af..bdc548c 100644
--- a/tb/stream_sender.sv
+++ b/tb/stream_sender.sv
@@ -55,12 +55,13 @@ module stream_sender #(
   int ordered_count;
   int slice_head [SLICE_LIMIT];
   int slice_tail [SLICE_LIMIT];
-  int case_errors;
+  int case_errors = 0;
   int run_errors;
 
   // sender state
   int ordered_next;
   bit skip_tables;
+  bit tables_kept = 0;
   int slice_engine [SLICE_LIMIT];
   int slice_next [SLICE_LIMIT];
   int state [8];
@@ -114,21 +115,16 @@ module stream_sender #(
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
@@ -140,7 +136,7 @@ module stream_sender #(
     while (stream[line][79:76] != 4'hf) begin
       kind = stream[line][79:76];
       if ((kind != 4'd1 && kind != 4'd2) || packet_count == PACKET_LIMIT || line >= WORD_LIMIT - 8) begin
-        $display("ERROR stream.hex of case %s: bad line %0d (%h)", name, line + 1, stream[line]);
+        $display("ERROR %s/stream.hex: bad line %0d (%h)", folder, line + 1, stream[line]);
         case_errors++;
         break;
       end
@@ -163,7 +159,7 @@ module stream_sender #(
           slice_head[slice] = packet_count;
           ordered[ordered_count++] = packet_count;
           if (!stream[first_line][53]) begin
-            $display("ERROR stream.hex of case %s: slice %0d does not open with a first packet", name, slice);
+            $display("ERROR %s/stream.hex: slice %0d does not open with a first packet", folder, slice);
             case_errors++;
           end
         end else begin
@@ -175,10 +171,12 @@ module stream_sender #(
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
@@ -188,9 +186,15 @@ module stream_sender #(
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
-    skip_tables = 0;
+    skip_tables = tables_kept;
     for (int e = 0; e < 8; e++) begin
       state[e] = AWAIT;
       credit[e] = 0;

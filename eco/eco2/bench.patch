diff --git a/design.json b/design.json
index 05527be..0b0c0aa 100644
--- a/design.json
+++ b/design.json
@@ -64,7 +64,9 @@
       "tests/cases/drop",
       "tests/cases/reset",
       "tests/cases/edges",
-      "tests/cases/end_reset"
+      "tests/cases/end_reset",
+      "eco/eco2/cases/stream_error",
+      "eco/eco2/cases/error_reset"
     ],
     "seconds": 10,
     "plusargs": [
@@ -75,11 +77,11 @@
       "+test=config_live +case=config_live +next=start_reset",
       "+test=layer_switch +case=layer_switch +turns=1",
       "+test=wide +case=wide",
-      "+test=truncated +case=truncated",
+      "+test=truncated +case=truncated +revision=eco2 +next=stream_error",
       "+test=drop +case=drop",
       "+test=edges +case=edges +gaps=10",
       "+test=reset_fabric +case=reset +next=end_reset",
-      "+test=reset_core +case=reset"
+      "+test=reset_core +case=reset +revision=eco2 +next=error_reset"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/dingle_ed_tb.sv b/tb/dingle_ed_tb.sv
index 9574b64..decbb90 100644
--- a/tb/dingle_ed_tb.sv
+++ b/tb/dingle_ed_tb.sv
@@ -7,6 +7,7 @@ module dingle_ed_tb;
 
   string test_name;
   string case_name;
+  string revision;
   string next_test;
   int unsigned seed;
   int reset_at;
@@ -44,6 +45,7 @@ module dingle_ed_tb;
   logic scan_mode = 1'b0;
   logic pause = 1'b0;
   logic [3:0] first_engine = 4'hf;
+  logic [3:0] only_engine = 4'hf;
   logic tables_kept = 1'b0;
   logic late_tail = 1'b0;
   logic [7:0] gap_percent = 8'd0;
@@ -110,6 +112,7 @@ module dingle_ed_tb;
     .reserved         (reserved),
     .pause            (pause),
     .first_engine     (first_engine),
+    .only_engine      (only_engine),
     .tables_kept      (tables_kept),
     .late_tail        (late_tail),
     .s_axis_tdata     (s_axis_tdata),
@@ -1101,9 +1104,183 @@ module dingle_ed_tb;
     endcase
   endfunction
 
+  // Resets are placed by clk cycles after the header entry of a slice whose first 9 bits are 510. The count
+  // starts there because the header entry is on the core clock, like the abort, while the first packet
+  // crosses from the fabric clock with a cycle of jitter.
+  localparam int SWEEP_ENGINE = ENGINES - 1;
+  localparam int SWEEP_BEFORE = 48;
+  localparam int SWEEP_AROUND = 12;
+
+  longint clk_cycle = 0;
+  longint sweep_header = -1;
+  longint sweep_end = -1;
+  logic sweep_error = 1'b0;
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
+      if (taken && entry[122:120] == 3'(SWEEP_ENGINE)) begin
+        if (entry[119] && sweep_header < 0)
+          sweep_header = clk_cycle;
+        if (entry[118] && sweep_end < 0) begin
+          sweep_end = clk_cycle;
+          sweep_error = entry[117];
+        end
+      end
+    end
+  end
+
+  // tables written and the stream quiet, so the slice's initialization waits for nothing
+  task automatic release_start();
+    int quiet;
+    do
+      @(posedge fabric_clk);
+    while (!(configured && free_engines == ENGINES));
+    quiet = 0;
+    while (quiet < 100) begin
+      @(posedge fabric_clk);
+      quiet = s_axis_tready && !s_axis_tvalid ? quiet + 1 : 0;
+    end
+    sweep_header = -1;
+    sweep_end = -1;
+    sweep_error = 1'b0;
+    hold_starts = 1'b0;
+  endtask
+
+  // One play of the case with a reset at a clk offset from the header entry. The outcome is E for the end
+  // entries with the error tag, A for those of a fabric reset abort, and - for none.
+  task automatic swept_reset(input bit core, input int offset, output byte outcome);
+    release_start();
+    wait (sweep_header >= 0);
+    do begin
+      @(posedge clk);
+      #0.05;
+    end while (clk_cycle < sweep_header + offset);
+    #0.15;
+    hold_starts = 1'b1;
+    if (core)
+      rst_n = 1'b0;
+    else
+      fabric_rst_n = 1'b0;
+    repeat (12) @(posedge fabric_clk);
+    #0.41;
+    if (core)
+      rst_n = 1'b1;
+    else
+      fabric_rst_n = 1'b1;
+
+    settle_queues(64);
+    if (!core) begin
+      @(negedge clk) close_aborted = 1'b1;
+      @(negedge clk) close_aborted = 1'b0;
+    end
+    outcome = sweep_end < 0 ? "-" : (sweep_error ? "E" : "A");
+  endtask
+
+  // index of the first E in a string of outcomes that must be a run of one other outcome and then a run of E
+  function automatic int flip(input string outcomes, input byte leading);
+    int first;
+    first = -1;
+    for (int i = 0; i < outcomes.len(); i++) begin
+      if (outcomes[i] == "E" && first < 0)
+        first = i;
+      if ((first < 0 && outcomes[i] != leading) || (first >= 0 && outcomes[i] != "E"))
+        return -1;
+    end
+    return first > 0 ? first : -1;
+  endfunction
+
+  task automatic error_reset_sequence();
+    int span;
+    int first;
+    int last;
+    int fabric_flip;
+    int core_flip;
+    byte outcome;
+    string outcomes;
+
+    // The case is played once with its table writes, and then once without, which gives the span from the
+    // header entry to the end entry. Every later play goes without them.
+    release_start();
+    wait_finished();
+    hold_starts = 1'b1;
+    tables_kept = 1'b1;
+    sender.replay();
+    release_start();
+    wait (sweep_end >= 0);
+    if (!sweep_error)
+      fail("the slice with 510 in its first 9 bits ends without the error tag");
+    span = int'(sweep_end - sweep_header);
+    if (span <= SWEEP_BEFORE)
+      fail($sformatf("end entry %0d cycles after the header entry, too soon for the sweep", span));
+    wait_finished();
+    hold_starts = 1'b1;
+    sender.replay();
+
+    // A fabric reset that reaches the engine before the abort aborts the slice without the error tag. The
+    // first offset with the tag lands in the cycle after the abort, or in the abort's own cycle if the error
+    // takes precedence there, and then the next offset does.
+    first = span - SWEEP_BEFORE;
+    outcomes = "";
+    for (int offset = first; offset <= span + 2; offset++) begin
+      swept_reset(1'b0, offset, outcome);
+      outcomes = {outcomes, string'(outcome)};
+    end
+    fabric_flip = flip(outcomes, "A");
+    $display("NOTE %0.1f ns: fabric resets at %0d to %0d cycles after the header entry, end entry at %0d: %s",
+             $realtime, first, span + 2, span, outcomes);
+    if (fabric_flip < 0) begin
+      fail("fabric reset sweep does not go from aborts to the error tag once");
+      return;
+    end
+    fabric_flip += first;
+    $display("NOTE fabric reset at %0d cycles is the first after the abort", fabric_flip);
+
+    // The core reset takes its own synchronizer to the engine. Both reach it within 10 ns of their port, so
+    // offsets within SWEEP_AROUND of the fabric one hold the core reset that lands in the cycle after the abort.
+    first = fabric_flip - SWEEP_AROUND;
+    last = fabric_flip + SWEEP_AROUND > span + 2 ? fabric_flip + SWEEP_AROUND : span + 2;
+    outcomes = "";
+    for (int offset = first; offset <= last; offset++) begin
+      swept_reset(1'b1, offset, outcome);
+      outcomes = {outcomes, string'(outcome)};
+    end
+    core_flip = flip(outcomes, "-");
+    $display("NOTE %0.1f ns: core resets at %0d to %0d cycles after the header entry: %s", $realtime, first, last,
+             outcomes);
+    if (core_flip < 0)
+      fail("core reset sweep does not go from no end entry to the error tag once");
+    else
+      $display("NOTE core reset empties the queues %0d cycles after its port falls", span + 1 - first - core_flip);
+
+    // the case once more after the last reset
+    release_start();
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
@@ -1131,6 +1308,12 @@ module dingle_ed_tb;
         gap_percent = 8'd10;
         junk_percent = 8'd15;
       end
+      "stream_error": begin
+        gap_percent = 8'd20;
+        spread = 1'b1;
+        late_tail = 1'b1;
+        vary_ready = 1'b1;
+      end
       "idle": hold_starts = 1'b1;
       default: ;
     endcase
@@ -1147,6 +1330,8 @@ module dingle_ed_tb;
       seed = 1;
     if (!$value$plusargs("reset_at=%d", reset_at))
       reset_at = 100;
+    if (!$value$plusargs("revision=%s", revision))
+      revision = "";
     if (!$value$plusargs("next=%s", next_test))
       next_test = "";
     read_case(case_name);
@@ -1207,6 +1392,10 @@ module dingle_ed_tb;
       apply_settings(test_name);
       case (test_name)
         "end_reset", "start_reset": hold_starts = 1'b1;
+        "error_reset": begin
+          hold_starts = 1'b1;
+          only_engine = 4'(SWEEP_ENGINE);
+        end
         default: ;
       endcase
       @(negedge fabric_clk);
@@ -1214,6 +1403,7 @@ module dingle_ed_tb;
       case (test_name)
         "end_reset": end_reset_sequence();
         "start_reset": start_reset_sequence();
+        "error_reset": error_reset_sequence();
         default: ;
       endcase
       wait_finished();
diff --git a/tb/stream_sender.sv b/tb/stream_sender.sv
index 956b718..ddd3c15 100644
--- a/tb/stream_sender.sv
+++ b/tb/stream_sender.sv
@@ -12,6 +12,7 @@ module stream_sender #(
   input  logic [3:0]  reserved,
   input  logic        pause,
   input  logic [3:0]  first_engine,
+  input  logic [3:0]  only_engine,
   input  logic        tables_kept,
   input  logic        late_tail,
   output logic [63:0] s_axis_tdata,
@@ -296,6 +297,8 @@ module stream_sender #(
   function automatic int free_engine_for_start();
     int choices [8];
     int count;
+    if (only_engine < ENGINES)
+      return can_take(int'(only_engine)) ? int'(only_engine) : -1;
     if (first_engine < ENGINES && can_take(int'(first_engine)))
       return int'(first_engine);
     count = 0;

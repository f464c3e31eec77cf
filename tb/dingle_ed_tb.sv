module dingle_ed_tb;

  localparam int ENGINES = 4;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam int ERROR_LIMIT = 20;
  localparam int QUIET_LIMIT = 30000;

  string test_name;
  string case_name;
  string next_test;
  int unsigned seed;
  int reset_at;
  int top_errors = 0;
  bit finishing = 0;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic [63:0] s_axis_tdata;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic in_credit_valid;
  logic [2:0] in_credit_engine;
  logic in_credit_idle;
  logic [127:0] roi_q_data;
  logic roi_q_valid;
  logic roi_q_ready;
  logic [127:0] bg_q_data;
  logic bg_q_valid;
  logic bg_q_ready;
  logic [15:0] scan_out;

  // test controls
  logic checks_on = 1'b0;
  logic hold_starts = 1'b0;
  logic spread = 1'b0;
  logic [3:0] reserved = 4'hf;
  logic roi_hold = 1'b0;
  logic bg_hold = 1'b0;
  logic [1:0] trickle = 2'b00;
  logic scan_mode = 1'b0;
  logic pause = 1'b0;
  logic [3:0] first_engine = 4'hf;
  logic tables_kept = 1'b0;
  logic late_tail = 1'b0;
  logic [7:0] gap_percent = 8'd0;
  logic [7:0] junk_percent = 8'd0;
  logic vary_ready = 1'b0;
  logic close_aborted = 1'b0;
  logic report = 1'b0;
  logic idle_window = 1'b0;
  logic turns = 1'b0;
  logic queue_full = 1'b0;

  logic start_mark;
  logic [10:0] start_slice;
  logic mid_packet;
  logic [63:0] next_data;
  logic configured;
  logic sender_done;
  int free_engines;
  int words_since_reset;
  logic [7:0] free_mask;
  int sender_errors;
  int entries;
  int open_slices;
  int missing_slices;
  logic [63:0] busy_total;
  logic [63:0] bin_total;
  int scoreboard_errors;

  dingle_ed dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .in_credit_valid  (in_credit_valid),
    .in_credit_engine (in_credit_engine),
    .in_credit_idle   (in_credit_idle),
    .roi_q_data       (roi_q_data),
    .roi_q_valid      (roi_q_valid),
    .roi_q_ready      (roi_q_ready),
    .bg_q_data        (bg_q_data),
    .bg_q_valid       (bg_q_valid),
    .bg_q_ready       (bg_q_ready),
    .scan_en          (1'b0),
    .scan_mode        (scan_mode),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  stream_sender #(
    .ENGINES (ENGINES)
  ) sender (
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .rst_n            (rst_n),
    .seed             (seed),
    .gap_percent      (gap_percent),
    .junk_percent     (junk_percent),
    .hold_starts      (hold_starts),
    .spread           (spread),
    .reserved         (reserved),
    .pause            (pause),
    .first_engine     (first_engine),
    .tables_kept      (tables_kept),
    .late_tail        (late_tail),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .in_credit_valid  (in_credit_valid),
    .in_credit_engine (in_credit_engine),
    .in_credit_idle   (in_credit_idle),
    .start_mark       (start_mark),
    .start_slice      (start_slice),
    .mid_packet       (mid_packet),
    .next_data        (next_data),
    .configured       (configured),
    .done             (sender_done),
    .free_engines     (free_engines),
    .free_mask        (free_mask),
    .words_since_reset (words_since_reset),
    .errors           (sender_errors)
  );

  entry_scoreboard #(
    .ENGINES (ENGINES)
  ) scoreboard (
    .clk            (clk),
    .fabric_clk     (fabric_clk),
    .rst_n          (rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .checks_on      (checks_on),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .start_mark     (start_mark),
    .start_slice    (start_slice),
    .roi_q_data     (roi_q_data),
    .roi_q_valid    (roi_q_valid),
    .roi_q_ready    (roi_q_ready),
    .bg_q_data      (bg_q_data),
    .bg_q_valid     (bg_q_valid),
    .bg_q_ready     (bg_q_ready),
    .close_aborted  (close_aborted),
    .report         (report),
    .entries        (entries),
    .open_slices    (open_slices),
    .missing_slices (missing_slices),
    .busy_total     (busy_total),
    .bin_total      (bin_total),
    .errors         (scoreboard_errors)
  );

  queue_ready roi_ready (
    .clk     (clk),
    .seed    (seed ^ 32'h5bd1e995),
    .vary    (vary_ready),
    .hold    (roi_hold),
    .trickle (trickle[0]),
    .ready   (roi_q_ready)
  );

  queue_ready bg_ready (
    .clk     (clk),
    .seed    (seed ^ 32'h27d4eb2f),
    .vary    (vary_ready),
    .hold    (bg_hold),
    .trickle (trickle[1]),
    .ready   (bg_q_ready)
  );

  // Each clk edge is placed from the start of time, so rounding to the time step does not add up and the
  // mean period is the one asked for.
  initial begin
    real period_ns;
    longint edges;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9009;
    edges = 0;
    forever begin
      edges++;
      #(real'(edges) * period_ns / 2.0 - $realtime) clk = ~clk;
    end
  end

  // the fabric clock starts at an odd phase so edges rarely meet the core clock
  initial begin
    #0.37;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  task automatic fail(input string message);
    $display("ERROR %0.1f ns bench: %s", $realtime, message);
    top_errors++;
  endtask

  // In scan_mode the reset ports reach the synchronous resets directly, so the outputs must follow within
  // three edges instead of the 10 ns that the synchronizers may take.
  int fabric_reset_limit;
  int core_reset_limit;

  assign fabric_reset_limit = scan_mode ? 3 : 8;
  assign core_reset_limit = scan_mode ? 3 : 12;

  // fabric side during and after resets
  int fabric_reset_age = 0;
  bit [7:0] idle_mask = '0;
  bit ready_seen = 1'b0;

  always @(posedge fabric_clk) begin
    if (!rst_n || !fabric_rst_n) begin
      fabric_reset_age++;
      idle_mask = '0;
      ready_seen = 1'b0;
    end else begin
      fabric_reset_age = 0;
    end

    if (checks_on && fabric_reset_age >= fabric_reset_limit) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low in reset");
      if (in_credit_valid !== 1'b0)
        fail("credit message in reset");
    end else if (checks_on && fabric_reset_age == 0) begin
      if ($isunknown({s_axis_tready, in_credit_valid}))
        fail("unknown value on s_axis_tready or in_credit_valid");
      if (in_credit_valid === 1'b1 && in_credit_idle === 1'b1 && !$isunknown(in_credit_engine))
        idle_mask[in_credit_engine] = 1'b1;
      if (s_axis_tready === 1'b1 && idle_mask[ENGINES-1:0] != '1)
        fail($sformatf("s_axis_tready high after reset before idle messages for every engine (%b)", idle_mask));
      if (s_axis_tready === 1'b1 && !ready_seen) begin
        ready_seen = 1'b1;
        if (s_axis_tvalid !== 1'b1)
          fail("no word offered in the first ready cycle after reset");
      end
    end

    if (idle_window) begin
      if (in_credit_valid !== 1'b0)
        fail("credit message while the block is idle");
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready low while the block is idle");
    end
  end

  // queues during a core reset and while idle
  int core_reset_age = 0;
  int quiet_cycles = 0;
  int last_entries = 0;

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_age++;
    else
      core_reset_age = 0;

    if (checks_on && core_reset_age >= core_reset_limit && (roi_q_valid !== 1'b0 || bg_q_valid !== 1'b0))
      fail("queue valid is not low in core reset");
    if (checks_on && core_reset_age == 0 && $isunknown({roi_q_valid, bg_q_valid}))
      fail("unknown value on roi_q_valid or bg_q_valid");
    if (idle_window && (roi_q_valid !== 1'b0 || bg_q_valid !== 1'b0))
      fail("queue entry while the block is idle");

    // watchdog on progress
    if (entries != last_entries || s_axis_tvalid && s_axis_tready || idle_window)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    last_entries = entries;
    if (checks_on && quiet_cycles == QUIET_LIMIT) begin
      fail($sformatf("no progress for %0d cycles", QUIET_LIMIT));
      finish_run();
    end
    if (top_errors + sender_errors + scoreboard_errors >= ERROR_LIMIT && !finishing) begin
      $display("NOTE %0d errors, stopping", ERROR_LIMIT);
      finish_run();
    end
  end

  initial begin
    int timeout_us;
    if (!$value$plusargs("timeout_us=%d", timeout_us))
      timeout_us = 400;
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog: the run took more than %0d us", timeout_us));
    finish_run();
  end

  task automatic finish_run();
    int total;
    if (finishing)
      return;
    finishing = 1'b1;
    report = 1'b1;
    repeat (2) @(posedge clk);
    total = top_errors + sender_errors + scoreboard_errors;
    $display("RESULT test %s, case %s: %0d entries, %0d slices open, %0d slices missing, %0d bins, %0d busy cycles",
             test_name, case_name, entries, open_slices, missing_slices, bin_total, busy_total);
    if (total == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL with %0d errors", total);
    end
  endtask

  task automatic wait_mid_packet(input bit header_like);
    do begin
      @(posedge fabric_clk);
      #0.1;
    end while (!(mid_packet && free_engines < ENGINES &&
                 (!header_like || next_data[63:62] == 2'd0 && next_data[61:59] < ENGINES && !next_data[53])));
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (12) @(posedge fabric_clk);
    checks_on = 1'b1;
    repeat (8) @(posedge fabric_clk);
    #0.31 fabric_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.2 rst_n = 1'b1;
  endtask

  task automatic idle_sequence();
    do
      @(posedge fabric_clk);
    while (!(configured && free_engines == ENGINES));
    #1000;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    idle_window = 1'b1;
    repeat (3000) @(posedge clk);
    #0.1 idle_window = 1'b0;
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    hold_starts = 1'b0;
  endtask

  // The sender pauses inside a packet, and its remaining words arrive after the reset. The cut is placed
  // where the next word reads as a data header for a real engine, because a packet taken out of its framing
  // then shows as a stray credit.
  task automatic core_reset_sequence();
    wait (entries >= reset_at);
    wait_mid_packet(1'b1);
    pause = 1'b1;
    #0.13 rst_n = 1'b0;
    $display("NOTE %0.1f ns: rst_n asserted after %0d entries", $realtime, entries);
    repeat (12) @(posedge fabric_clk);
    #0.41 rst_n = 1'b1;
    pause = 1'b0;
  endtask

  task automatic wait_finished();
    forever begin
      @(posedge clk);
      if (sender_done && open_slices == 0) begin
        repeat (400) @(posedge clk);
        if (sender_done && open_slices == 0)
          break;
      end
    end
  endtask

  // A core reset with the stream idle after traffic, when the FIFO write side has stopped its clock and its
  // pointers are not at 0. The sender then replays the case, which must decode with no stray entry.
  task automatic idle_core_reset();
    wait_finished();
    repeat (100) @(posedge fabric_clk);
    #0.13 rst_n = 1'b0;
    $display("NOTE %0.1f ns: rst_n asserted with the stream idle, %0d words since the last reset (%0d mod 128)",
             $realtime, words_since_reset, words_since_reset % 128);
    repeat (12) @(posedge fabric_clk);
    #0.41 rst_n = 1'b1;
  endtask

  // scan_mode with scan_en low: a fabric reset while idle and a core reset in mid-traffic, each of which
  // must act within three edges, and the case replayed after each
  task automatic scan_mode_sequence();
    int mark;
    wait_finished();
    scan_mode = 1'b1;
    $display("NOTE %0.1f ns: scan_mode set", $realtime);
    repeat (20) @(posedge fabric_clk);
    #0.13 fabric_rst_n = 1'b0;
    $display("NOTE %0.1f ns: fabric_rst_n asserted in scan_mode", $realtime);
    repeat (12) @(posedge fabric_clk);
    #0.41 fabric_rst_n = 1'b1;

    mark = entries;
    wait (entries >= mark + 60);
    @(posedge fabric_clk);
    #0.13 rst_n = 1'b0;
    $display("NOTE %0.1f ns: rst_n asserted in scan_mode after %0d entries", $realtime, entries);
    repeat (12) @(posedge fabric_clk);
    #0.41 rst_n = 1'b1;
  endtask

  // every engine idle and the queues quiet
  task automatic settle_queues(input int cycles);
    int quiet;
    do
      @(posedge fabric_clk);
    while (free_engines != ENGINES);
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge clk);
      quiet = (roi_q_valid || bg_q_valid) ? 0 : quiet + 1;
    end
  endtask

  // aborted slices drain before new slices start
  task automatic drain_aborted();
    settle_queues(64);
    @(negedge clk) close_aborted = 1'b1;
    @(negedge clk) close_aborted = 1'b0;
    hold_starts = 1'b0;
  endtask

  // A slice starts while the ROI queue is full, so its header entry waits there, and a fabric reset then
  // aborts it. Its end entries must follow its header on both queues.
  task automatic full_queue_abort();
    int quiet;
    int last_entries;
    int spare;

    spare = ENGINES - 1;
    reserved = 4'(spare);
    wait (free_mask[spare]);
    roi_hold = 1'b1;
    $display("NOTE %0.1f ns: roi_q_ready held low, engine %0d kept free", $realtime, spare);

    // everything stops once the queue is full
    quiet = 0;
    last_entries = entries;
    while (quiet < 2000) begin
      @(posedge clk);
      quiet = (entries != last_entries || s_axis_tvalid && s_axis_tready) ? 0 : quiet + 1;
      last_entries = entries;
    end
    if (sender_done)
      fail("the case ended before the ROI queue was full");
    reserved = 4'hf;
    first_engine = 4'(spare);
    do
      @(posedge fabric_clk);
    while (!(start_mark && s_axis_tvalid && s_axis_tready));
    #0.1 first_engine = 4'hf;
    $display("NOTE %0.1f ns: slice %0d started on engine %0d behind a full roi_q", $realtime, start_slice, spare);

    repeat (600) @(posedge clk);
    @(posedge fabric_clk);
    #0.13 fabric_rst_n = 1'b0;
    hold_starts = 1'b1;
    $display("NOTE %0.1f ns: fabric_rst_n asserted with roi_q full", $realtime);
    repeat (12) @(posedge fabric_clk);
    #0.41 fabric_rst_n = 1'b1;
    repeat (100) @(posedge clk);
    roi_hold = 1'b0;
    drain_aborted();
  endtask

  // engine turns and the end entry sweep
  longint clk_count = 0;
  int turn_engine = -1;
  longint turn_head [2];
  longint turn_end [2];
  int watch_engine = -1;
  longint watch_header = -1;
  int watch_ends [2];
  longint watch_end [2];
  logic [127:0] watch_entry [2][2];

  always @(posedge clk) begin
    clk_count++;
    for (int queue = 0; queue < 2; queue++) begin
      logic [127:0] entry;
      logic taken;
      entry = queue == 0 ? roi_q_data : bg_q_data;
      taken = queue == 0 ? roi_q_valid === 1'b1 && roi_q_ready === 1'b1 : bg_q_valid === 1'b1 && bg_q_ready === 1'b1;
      if (turn_engine >= 0 && taken && entry[122:120] == 3'(turn_engine)) begin
        if (entry[119] && turn_head[queue] < 0)
          turn_head[queue] = clk_count;
        if (entry[118] && turn_end[queue] < 0)
          turn_end[queue] = clk_count;
      end
      if (watch_engine >= 0 && taken && entry[122:120] == 3'(watch_engine)) begin
        if (entry[119] && watch_header < 0)
          watch_header = clk_count;
        if (entry[118]) begin
          if (watch_ends[queue] == 0)
            watch_end[queue] = clk_count;
          if (watch_ends[queue] < 2)
            watch_entry[queue][watch_ends[queue]] = entry;
          watch_ends[queue]++;
        end
      end
    end
  end

  // no engine busy, no packet in flight and the configuration applied
  task automatic quiet_stream(input int cycles);
    int quiet;
    do
      @(posedge fabric_clk);
    while (!(configured && free_engines == ENGINES));
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge fabric_clk);
      quiet = s_axis_tready && !s_axis_tvalid && free_engines == ENGINES ? quiet + 1 : 0;
    end
  endtask

  // The engines are copies of one design, so a slice that runs alone, with both queues ready and the stream
  // quiet at its start, must take the same clk cycles from its header entry to its end entry on every engine.
  // The case is played once more for each engine, without its table writes, each slice on the next engine.
  task automatic engine_turns();
    int span [int][2];
    int span_engine [int];
    int played;
    int engine;
    int slice;

    gap_percent = 8'd0;
    junk_percent = 8'd0;
    vary_ready = 1'b0;
    spread = 1'b0;
    late_tail = 1'b0;
    hold_starts = 1'b1;
    for (int turn = 0; turn < ENGINES; turn++) begin
      wait_finished();
      @(negedge fabric_clk);
      sender.replay();
      played = 0;
      forever begin
        quiet_stream(100);
        if (sender_done)
          break;
        engine = (played + turn) % ENGINES;
        turn_head = '{-1, -1};
        turn_end = '{-1, -1};
        turn_engine = engine;
        first_engine = 4'(engine);
        hold_starts = 1'b0;
        do
          @(posedge fabric_clk);
        while (!(start_mark && s_axis_tvalid && s_axis_tready));
        slice = int'(start_slice);
        #0.1 hold_starts = 1'b1;
        first_engine = 4'hf;
        wait (turn_end[0] >= 0 && turn_end[1] >= 0);
        for (int queue = 0; queue < 2; queue++) begin
          int cycles;
          cycles = int'(turn_end[queue] - turn_head[queue]);
          if (!span_engine.exists(slice))
            span[slice][queue] = cycles;
          else if (cycles != span[slice][queue])
            fail($sformatf("slice %0d on %s: %0d cycles from header to end entry on engine %0d, %0d on engine %0d",
                           slice, queue == 0 ? "roi_q" : "bg_q", cycles, engine, span[slice][queue],
                           span_engine[slice]));
        end
        if (!span_engine.exists(slice))
          span_engine[slice] = engine;
        played++;
      end
    end
    turn_engine = -1;
    hold_starts = 1'b0;
    $display("NOTE %0.1f ns: %0d slices played on every engine in turn", $realtime, span_engine.num());
  endtask

  // An engine whose slice ends while its last entry waits behind a full queue holds that entry and the end
  // entry together, and each must still reach the queues of its own layer. The case is played again for each
  // queue, with that queue's ready held low until the block stops and then high one cycle in ten, so the queue
  // stays full while slices end.
  task automatic queue_full_plays();
    int quiet;
    int last_entries;
    string name;

    gap_percent = 8'd0;
    junk_percent = 8'd0;
    vary_ready = 1'b0;
    late_tail = 1'b0;
    hold_starts = 1'b0;
    spread = 1'b1;
    for (int queue = 0; queue < 2; queue++) begin
      wait_finished();
      @(negedge fabric_clk);
      sender.replay();
      name = queue == 0 ? "roi_q" : "bg_q";
      if (queue == 0)
        roi_hold = 1'b1;
      else
        bg_hold = 1'b1;

      quiet = 0;
      last_entries = entries;
      while (quiet < 2000) begin
        @(posedge clk);
        quiet = (entries != last_entries || s_axis_tvalid && s_axis_tready) ? 0 : quiet + 1;
        last_entries = entries;
      end
      if (sender_done && open_slices == 0)
        fail($sformatf("the case ended before %s was full", name));
      $display("NOTE %0.1f ns: %s full after %0d entries, ready one cycle in ten", $realtime, name, entries);
      roi_hold = 1'b0;
      bg_hold = 1'b0;
      trickle[queue] = 1'b1;
      wait_finished();
      trickle = 2'b00;
    end
    spread = 1'b0;
  endtask

  task automatic fabric_reset_sequence();
    logic [2:0] engine;

    // shortly after a slice start, while its initialization runs
    wait (entries >= reset_at);
    do
      @(posedge fabric_clk);
    while (!(start_mark && s_axis_tvalid && s_axis_tready));
    engine = s_axis_tdata[61:59];
    repeat (60) @(posedge fabric_clk);
    wait_mid_packet(1'b0);
    #0.13 fabric_rst_n = 1'b0;
    hold_starts = 1'b1;
    first_engine = {1'b0, engine};
    $display("NOTE %0.1f ns: fabric_rst_n asserted after %0d entries, engine %0d initializing", $realtime, entries,
             engine);
    repeat (12) @(posedge fabric_clk);
    #0.41 fabric_rst_n = 1'b1;

    drain_aborted();
    do
      @(posedge fabric_clk);
    while (!(start_mark && s_axis_tvalid && s_axis_tready));
    #0.1 first_engine = 4'hf;
  endtask

  // The fabric reset is placed by clk cycles after the header entry, because the header entry is on the core
  // clock like the abort, while the first packet crosses from the fabric clock with a cycle of jitter.
  localparam int END_BEFORE = 28;
  localparam int END_AFTER = 3;

  // slice 0 of the case alone on an engine, with the stream quiet and every engine idle
  task automatic start_watched(input int engine);
    quiet_stream(24);
    watch_engine = engine;
    watch_header = -1;
    watch_ends = '{0, 0};
    watch_end = '{-1, -1};
    first_engine = 4'(engine);
    hold_starts = 1'b0;
    do
      @(posedge fabric_clk);
    while (!(start_mark && s_axis_tvalid && s_axis_tready));
    if (start_slice != 0 || s_axis_tdata[61:59] != 3'(engine))
      fail($sformatf("slice %0d started on engine %0d instead of slice 0 on engine %0d", start_slice,
                     s_axis_tdata[61:59], engine));
    #0.1 hold_starts = 1'b1;
    first_engine = 4'hf;
    wait (watch_header >= 0);
  endtask

  function automatic string end_entries(input int queue);
    string name;
    string text;
    name = queue == 0 ? "roi_q" : "bg_q";
    text = $sformatf("%0d end entries on %s", watch_ends[queue], name);
    for (int i = 0; i < watch_ends[queue] && i < 2; i++)
      text = {text, $sformatf(" %h", watch_entry[queue][i])};
    return text;
  endfunction

  // a play without reset gives the cycles from the header entry to the end entry on each queue
  task automatic timed_play(input int engine, output int span [2]);
    start_watched(engine);
    wait (watch_ends[0] > 0 && watch_ends[1] > 0);
    settle_queues(16);
    for (int queue = 0; queue < 2; queue++)
      span[queue] = int'(watch_end[queue] - watch_header);
    if (watch_ends[0] != 1 || watch_ends[1] != 1)
      fail($sformatf("slice 0 on engine %0d without reset: %s, %s", engine, end_entries(0), end_entries(1)));
    @(negedge fabric_clk);
    sender.replay();
  endtask

  // One play with fabric_rst_n asserted 0.2 ns after the clk edge at an offset from the header entry. The outcome
  // is A for aborted end entries and N for normal ones, the same on both queues. D marks a normal end entry
  // followed by another, and - anything else.
  task automatic end_reset_play(input int engine, input int offset, input int span [2], input int last,
                                output byte outcome);
    logic [127:0] roi_end;
    logic [127:0] bg_end;

    start_watched(engine);
    do begin
      @(posedge clk);
      #0.05;
    end while (clk_count < watch_header + offset);
    #0.15 fabric_rst_n = 1'b0;
    repeat (12) @(posedge fabric_clk);
    #0.41 fabric_rst_n = 1'b1;
    settle_queues(16);
    @(negedge clk) close_aborted = 1'b1;
    @(negedge clk) close_aborted = 1'b0;

    roi_end = watch_entry[0][0];
    bg_end = watch_entry[1][0];
    outcome = "-";
    if (watch_ends[0] == 1 && watch_ends[1] == 1 && roi_end[97] == bg_end[97])
      outcome = roi_end[97] ? "A" : "N";
    else if (watch_ends[0] > 0 && watch_ends[1] > 0 && !roi_end[97] && !bg_end[97])
      outcome = "D";
    if (outcome != "A" && outcome != "N")
      fail($sformatf("slice 0 on engine %0d, fabric reset %0d cycles after the header entry, %0d before %s: %s, %s",
                     engine, offset, last - offset, "the end entry", end_entries(0), end_entries(1)));
    else if (outcome == "N" && (watch_end[0] - watch_header != span[0] || watch_end[1] - watch_header != span[1]))
      fail($sformatf("slice 0 on engine %0d, fabric reset at %0d cycles: end entries at %0d and %0d, %0d and %0d %s",
                     engine, offset, watch_end[0] - watch_header, watch_end[1] - watch_header, span[0], span[1],
                     "without reset"));
  endtask

  task automatic end_reset_sequence();
    int reference [2];
    int span [2];
    int last;
    int first_normal;
    bit switched_once;
    byte outcome;
    string outcomes;

    // The first play writes the tables, and the later ones go without them, after every fabric reset too.
    timed_play(0, reference);
    tables_kept = 1'b1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      timed_play(engine, span);
      if (span[0] != reference[0] || span[1] != reference[1])
        fail($sformatf("slice 0 on engine %0d: end entries %0d and %0d cycles after the header entry, %0d and %0d %s",
                       engine, span[0], span[1], reference[0], reference[1], "in the first play"));
      last = span[0] > span[1] ? span[0] : span[1];
      if (last <= END_BEFORE) begin
        fail($sformatf("end entry %0d cycles after the header entry, too soon for the sweep", last));
        return;
      end

      // An abort that reaches the engine before it pushes the end entry gives aborted end entries, and a later
      // one leaves the normal end entries alone, so the outcomes switch once.
      outcomes = "";
      for (int offset = last - END_BEFORE; offset <= last + END_AFTER; offset++) begin
        end_reset_play(engine, offset, span, last, outcome);
        outcomes = {outcomes, string'(outcome)};
      end
      first_normal = -1;
      switched_once = outcomes[0] == "A";
      for (int i = 0; i < outcomes.len(); i++) begin
        if (outcomes[i] != "A" && first_normal < 0)
          first_normal = i;
        if (outcomes[i] == "-" || first_normal >= 0 && outcomes[i] == "A")
          switched_once = 1'b0;
      end
      $display("NOTE %0.1f ns: engine %0d, fabric resets from %0d cycles before to %0d after the end entry at %0d: %s",
               $realtime, engine, END_BEFORE, END_AFTER, last, outcomes);
      if (!switched_once || first_normal < 0)
        fail($sformatf("engine %0d: the fabric reset sweep does not switch once from aborted to normal end entries",
                       engine));
      else
        $display("NOTE engine %0d: the first normal end entry has the reset %0d cycles before it", engine,
                 END_BEFORE - first_normal);
    end
    watch_engine = -1;

    // the whole case after the last reset
    quiet_stream(24);
    hold_starts = 1'b0;
  endtask

  // Every reset time after the edge that takes a word ends in 0.03 ns, so the reset never falls on a
  // fabric_clk edge.
  localparam int PAUSE_WORDS = 4;
  localparam real PAUSE_RESET_NS = 100.03;
  localparam real START_FIRST_NS = 8.03;
  localparam real START_STEP_NS = 0.2;
  localparam int START_STEPS = 61;
  localparam int RECOVERY_CYCLES = 1000;

  int recovery_most = 0;

  function automatic string missing_idle();
    string text;
    text = "";
    for (int engine = 0; engine < ENGINES; engine++)
      if (!idle_mask[engine])
        text = {text, text == "" ? "" : ", ", $sformatf("%0d", engine)};
    return text;
  endfunction

  // s_axis_tready within a bound after a reset is released
  task automatic wait_ready(output int waited);
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < RECOVERY_CYCLES) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // A core reset frees an engine that a fabric reset left busy, so the plays can go on.
  task automatic recover_with_core_reset();
    int waited;
    @(posedge fabric_clk);
    #0.13 rst_n = 1'b0;
    $display("NOTE %0.1f ns: rst_n asserted to free the engines", $realtime);
    repeat (12) @(posedge fabric_clk);
    #0.41 rst_n = 1'b1;
    wait_ready(waited);
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready still low %0d clk cycles after a core reset", RECOVERY_CYCLES));
      finish_run();
    end
  endtask

  // The sender's next slice start goes to an engine, and words of its first packet are taken. With stop set, the
  // sender sends no word after them until pause is cleared.
  task automatic start_reset_launch(input int engine, input int slice, input int words, input bit stop);
    int taken;

    // starts are let go between edges, so the header is seen on the bus before it is taken
    #0.1;
    first_engine = 4'(engine);
    hold_starts = 1'b0;
    do begin
      @(posedge fabric_clk);
      #0.1;
    end while (!(start_mark && s_axis_tvalid));
    hold_starts = 1'b1;
    first_engine = 4'hf;
    if (start_slice != 11'(slice) || s_axis_tdata[61:59] != 3'(engine))
      fail($sformatf("slice %0d started on engine %0d instead of slice %0d on engine %0d", start_slice,
                     s_axis_tdata[61:59], slice, engine));

    // the pause is set while the last word before it is on the bus
    taken = 0;
    forever begin
      if (stop && taken == words - 1)
        pause = 1'b1;
      @(posedge fabric_clk);
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
        taken++;
      if (taken == words)
        break;
      #0.1;
    end
  endtask

  // the outcome of a reset play from the entries of the watched engine
  function automatic byte start_reset_outcome(input bit hung);
    if (hung)
      return "H";
    if (watch_header < 0 && watch_ends[0] == 0 && watch_ends[1] == 0)
      return "S";
    if (watch_header >= 0 && watch_ends[0] == 1 && watch_ends[1] == 1 && watch_entry[0][0][97] &&
        watch_entry[1][0][97])
      return "A";
    return "-";
  endfunction

  // Slice 0 alone on an engine, with fabric_rst_n asserted delay ns after the edge that takes the first words of
  // its first packet. With stop set, the sender sends no word after them until the reset. The outcome is S for a
  // slice without entries, A for one aborted after its header entry, H for an engine that sends no idle message
  // after the reset, and - for anything else.
  task automatic start_reset_play(input int engine, input int words, input bit stop, input real delay,
                                  output byte outcome);
    int waited;
    bit hung;
    string play;

    if (stop && words == 1)
      play = $sformatf("slice 0 on engine %0d, fabric reset with the sender stopped after its header word", engine);
    else if (stop)
      play = $sformatf("slice 0 on engine %0d, fabric reset with the sender stopped after %0d payload words",
                       engine, words - 1);
    else
      play = $sformatf("slice 0 on engine %0d, fabric reset %0.2f ns after its header word", engine, delay);

    quiet_stream(24);
    watch_engine = engine;
    watch_header = -1;
    watch_ends = '{0, 0};
    watch_end = '{-1, -1};
    start_reset_launch(engine, 0, words, stop);

    #(delay) fabric_rst_n = 1'b0;
    pause = 1'b0;
    repeat (12) @(posedge fabric_clk);
    #0.41 fabric_rst_n = 1'b1;

    // s_axis_tready rises once every engine has sent its idle message
    wait_ready(waited);
    hung = s_axis_tready !== 1'b1;
    if (hung) begin
      fail($sformatf("%s: no idle message for engine %s within %0d clk cycles after its release, %s", play,
                     missing_idle(), RECOVERY_CYCLES, "s_axis_tready stays low"));
      recover_with_core_reset();
    end else if (waited > recovery_most) begin
      recovery_most = waited;
    end

    settle_queues(16);
    @(negedge clk) close_aborted = 1'b1;
    @(negedge clk) close_aborted = 1'b0;
    outcome = start_reset_outcome(hung);
    if (outcome == "-")
      fail($sformatf("%s: %s, %s", play, end_entries(0), end_entries(1)));
  endtask

  // the next slice on the engine ends as in the first play
  task automatic start_reset_next(input int engine, input int reference [2]);
    int span [2];
    timed_play(engine, span);
    if (span[0] != reference[0] || span[1] != reference[1])
      fail($sformatf("slice 0 on engine %0d after a fabric reset: end entries %0d and %0d cycles after the %s",
                     engine, span[0], span[1],
                     $sformatf("header entry, %0d and %0d in the first play", reference[0], reference[1])));
  endtask

  // Slice 0 is played on the engines other than spare in turn, with roi_q_ready held low, until a play does not
  // end because the queue is full. Every play that ends is replayed, so slice 1 is the sender's next start.
  localparam int FILL_PLAYS = 100;
  localparam int FILL_QUIET = 2000;

  task automatic fill_roi_queue(input int spare, output int waiting);
    int engine;
    int quiet;
    int last_entries;

    waiting = -1;
    for (int played = 0; played < FILL_PLAYS && waiting < 0; played++) begin
      engine = played % (ENGINES - 1);
      if (engine >= spare)
        engine++;
      quiet_stream(24);
      first_engine = 4'(engine);
      hold_starts = 1'b0;
      do
        @(posedge fabric_clk);
      while (!(start_mark && s_axis_tvalid && s_axis_tready));
      #0.1 hold_starts = 1'b1;
      first_engine = 4'hf;

      quiet = 0;
      last_entries = entries;
      while (!free_mask[engine] && quiet < FILL_QUIET) begin
        @(posedge clk);
        quiet = (entries != last_entries || s_axis_tvalid && s_axis_tready) ? 0 : quiet + 1;
        last_entries = entries;
      end
      if (free_mask[engine]) begin
        @(negedge fabric_clk);
        sender.replay();
      end else begin
        waiting = engine;
      end
    end
    if (waiting < 0)
      fail($sformatf("roi_q not full after %0d plays of slice 0 with roi_q_ready low", FILL_PLAYS));
  endtask

  // A fabric reset while slice 0 waits behind the full roi_q on one engine, with the block stopped or at the start
  // of slice 1 on the spare engine, the sender stopped after its header word. The waiting slice cannot queue its
  // end entries, so its engine must send no idle message until roi_q_ready rises, and every other engine must.
  task automatic full_queue_play(input int spare, input bit start);
    int waiting;
    int waited;
    bit hung;
    byte outcome;
    logic [ENGINES-1:0] begun;
    string play;
    string idle;

    roi_hold = 1'b1;
    fill_roi_queue(spare, waiting);
    if (waiting < 0) begin
      roi_hold = 1'b0;
      return;
    end
    begun = ~free_mask[ENGINES-1:0];
    if (start)
      play = $sformatf("slice 0 waiting on engine %0d behind a full roi_q, fabric reset at slice 1 on engine %0d",
                       waiting, spare);
    else
      play = $sformatf("slice 0 waiting on engine %0d behind a full roi_q, fabric reset with the block stopped",
                       waiting);

    watch_engine = spare;
    watch_header = -1;
    watch_ends = '{0, 0};
    watch_end = '{-1, -1};
    if (start)
      start_reset_launch(spare, 1, 1, 1'b1);
    else
      @(posedge fabric_clk);
    #(PAUSE_RESET_NS) fabric_rst_n = 1'b0;
    pause = 1'b0;
    repeat (12) @(posedge fabric_clk);
    #0.41 fabric_rst_n = 1'b1;

    repeat (RECOVERY_CYCLES) @(posedge clk);
    idle = "";
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (idle_mask[engine])
        idle = {idle, idle == "" ? "" : ", ", $sformatf("%0d", engine)};
      if (begun[engine] && idle_mask[engine])
        fail($sformatf("%s: idle message for engine %0d, whose aborted slice cannot queue its end entries", play,
                       engine));
      else if (!begun[engine] && !idle_mask[engine])
        fail($sformatf("%s: no idle message for engine %0d within %0d clk cycles after the release", play, engine,
                       RECOVERY_CYCLES));
    end

    roi_hold = 1'b0;
    wait_ready(waited);
    hung = s_axis_tready !== 1'b1;
    if (hung) begin
      fail($sformatf("%s: no idle message for engine %s within %0d clk cycles after roi_q_ready rose, %s", play,
                     missing_idle(), RECOVERY_CYCLES, "s_axis_tready stays low"));
      recover_with_core_reset();
    end

    settle_queues(16);
    @(negedge clk) close_aborted = 1'b1;
    @(negedge clk) close_aborted = 1'b0;
    outcome = start_reset_outcome(hung);
    $display("NOTE %0.1f ns: %s: idle messages from engines %s with roi_q_ready low, %c on engine %0d", $realtime,
             play, idle, outcome, spare);
    if (outcome != "S" && outcome != "H")
      fail($sformatf("%s: %s, %s", play, end_entries(0), end_entries(1)));
  endtask

  task automatic start_reset_sequence();
    int reference [2];
    int engine;
    real delay;
    byte outcome;
    string outcomes;

    // The first play writes the tables, and the later ones go without them, after every fabric reset too.
    timed_play(0, reference);
    tables_kept = 1'b1;

    // the sender stopped after the header word, then after 1 to 3 payload words
    for (engine = 0; engine < ENGINES; engine++) begin
      outcomes = "";
      for (int words = 1; words <= PAUSE_WORDS; words++) begin
        start_reset_play(engine, words, 1'b1, PAUSE_RESET_NS, outcome);
        outcomes = {outcomes, string'(outcome)};
        start_reset_next(engine, reference);
      end
      $display("NOTE %0.1f ns: engine %0d, fabric resets with the sender stopped after 0 to %0d payload words: %s",
               $realtime, engine, PAUSE_WORDS - 1, outcomes);
    end

    // a stream without pause, the engines in turn
    outcomes = "";
    for (int step = 0; step < START_STEPS; step++) begin
      engine = step % ENGINES;
      delay = START_FIRST_NS + real'(step) * START_STEP_NS;
      start_reset_play(engine, 1, 1'b0, delay, outcome);
      outcomes = {outcomes, string'(outcome)};
      start_reset_next(engine, reference);
    end
    $display("NOTE %0.1f ns: fabric resets from %0.2f to %0.2f ns after the header word, engines 0 to %0d in turn: %s",
             $realtime, START_FIRST_NS, START_FIRST_NS + real'(START_STEPS - 1) * START_STEP_NS, ENGINES - 1,
             outcomes);
    $display("NOTE s_axis_tready rose at most %0d clk cycles after the release of fabric_rst_n", recovery_most);

    // roi_q full, so that a slice that has begun waits with its engine busy through the reset
    full_queue_play(ENGINES - 1, 1'b0);
    full_queue_play(ENGINES - 1, 1'b1);
    watch_engine = -1;

    // the whole case after the last reset
    quiet_stream(24);
    hold_starts = 1'b0;
  endtask

  // a test that plays the case of another test
  function automatic string case_of_test(input string test);
    case (test)
      "start_reset": return "end_reset";
      default: return test;
    endcase
  endfunction

  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name};
    $display("NOTE %0.1f ns: case %s from %s", $realtime, name, folder);
    sender.read_case(folder);
    scoreboard.read_case(folder);
  endtask

  task automatic apply_settings(input string test);
    vary_ready = 1'b0;
    gap_percent = 8'd0;
    junk_percent = 8'd0;
    spread = 1'b0;
    late_tail = 1'b0;
    case (test)
      "backpressure": begin
        vary_ready = 1'b1;
        gap_percent = 8'd10;
      end
      "config_live", "reset_fabric", "reset_core": gap_percent = 8'd5;
      "layer_switch": gap_percent = 8'd20;
      "truncated": begin
        gap_percent = 8'd20;
        spread = 1'b1;
        late_tail = 1'b1;
      end
      "drop": begin
        gap_percent = 8'd10;
        junk_percent = 8'd15;
      end
      "idle": hold_starts = 1'b1;
      default: ;
    endcase
  endtask

  initial begin
    int value;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 100;
    if (!$value$plusargs("next=%s", next_test))
      next_test = "";
    read_case(case_name);

    apply_settings(test_name);
    if ($value$plusargs("gaps=%d", value))
      gap_percent = 8'(value);
    if ($value$plusargs("junk=%d", value))
      junk_percent = 8'(value);
    if ($value$plusargs("vary_ready=%d", value))
      vary_ready = value != 0;
    if ($value$plusargs("turns=%d", value))
      turns = value != 0;
    if ($value$plusargs("queue_full=%d", value))
      queue_full = value != 0;

    #1;
    if (sender_errors + scoreboard_errors != 0)
      finish_run();

    power_on_reset();
    case (test_name)
      "idle": idle_sequence();
      "reset_core": begin
        core_reset_sequence();
        idle_core_reset();
      end
      "reset_fabric": begin
        fabric_reset_sequence();
        full_queue_abort();
        scan_mode_sequence();
      end
      default: ;
    endcase

    // every slice decoded and every credit back
    wait_finished();
    if (missing_slices != 0)
      fail($sformatf("%0d slices of the case were never decoded completely", missing_slices));
    if (bin_total != 0) begin
      if (test_name == "workload")
        $display("FIGURE cycles_per_bin %0.3f", real'(busy_total) / real'(bin_total));
    end
    if (turns) begin
      engine_turns();
      wait_finished();
    end
    if (queue_full) begin
      queue_full_plays();
      wait_finished();
    end

    // a second test, with the engines idle and in functional mode
    if (next_test != "") begin
      test_name = next_test;
      case_name = case_of_test(next_test);
      scan_mode = 1'b0;
      apply_settings(test_name);
      case (test_name)
        "end_reset", "start_reset": hold_starts = 1'b1;
        default: ;
      endcase
      @(negedge fabric_clk);
      read_case(case_name);
      case (test_name)
        "end_reset": end_reset_sequence();
        "start_reset": start_reset_sequence();
        default: ;
      endcase
      wait_finished();
      if (missing_slices != 0)
        fail($sformatf("%0d slices of case %s were never decoded completely", missing_slices, case_name));
    end
    finish_run();
  end

endmodule

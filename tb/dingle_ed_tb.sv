module dingle_ed_tb;

  localparam int ENGINES = 4;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam int ERROR_LIMIT = 20;
  localparam int QUIET_LIMIT = 30000;

  string test_name;
  string case_name;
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

  // aborted slices drain before new slices start
  task automatic drain_aborted();
    int quiet;
    do
      @(posedge fabric_clk);
    while (free_engines != ENGINES);
    quiet = 0;
    while (quiet < 64) begin
      @(posedge clk);
      quiet = (roi_q_valid || bg_q_valid) ? 0 : quiet + 1;
    end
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

  // engine turns
  longint clk_count = 0;
  int turn_engine = -1;
  longint turn_head [2];
  longint turn_end [2];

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
    end
  end

  // no engine busy, no packet in flight and the configuration applied
  task automatic quiet_stream();
    int quiet;
    do
      @(posedge fabric_clk);
    while (!(configured && free_engines == ENGINES));
    quiet = 0;
    while (quiet < 100) begin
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
      sender.restart_case();
      sender.skip_tables = 1'b1;
      played = 0;
      forever begin
        quiet_stream();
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
      sender.restart_case();
      sender.skip_tables = 1'b1;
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

    case (test_name)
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
    finish_run();
  end

endmodule

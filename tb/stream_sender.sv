module stream_sender #(
  parameter int ENGINES = 4
) (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        rst_n,
  input  logic [31:0] seed,
  input  logic [7:0]  gap_percent,
  input  logic [7:0]  junk_percent,
  input  logic        hold_starts,
  input  logic        spread,
  input  logic [3:0]  reserved,
  input  logic        pause,
  input  logic [3:0]  first_engine,
  input  logic        tables_kept,
  input  logic        late_tail,
  output logic [63:0] s_axis_tdata,
  output logic        s_axis_tlast,
  output logic        s_axis_tvalid,
  input  logic        s_axis_tready,
  input  logic        in_credit_valid,
  input  logic [2:0]  in_credit_engine,
  input  logic        in_credit_idle,
  output logic        start_mark,
  output logic [10:0] start_slice,
  output logic        mid_packet,
  output logic [63:0] next_data,
  output logic        configured,
  output logic        done,
  output int          free_engines,
  output logic [7:0]  free_mask,
  output int          words_since_reset,
  output int          errors
);

  localparam int WORD_LIMIT = 65536;
  localparam int PACKET_LIMIT = 16384;
  localparam int SLICE_LIMIT = 2048;
  localparam int DROP_SLICES = 1024;
  localparam int STALL_LIMIT = 24;
  localparam int CONFIG_SHADOW = 192;
  localparam int TAIL_DELAY = 64;

  localparam int AWAIT = 0;
  localparam int FREE = 1;
  localparam int BUSY = 2;

  // case contents
  logic [79:0] stream [WORD_LIMIT];
  int packet_count;
  int packet_start [PACKET_LIMIT];
  int packet_length [PACKET_LIMIT];
  int packet_slice [PACKET_LIMIT];
  int packet_next [PACKET_LIMIT];
  int ordered [PACKET_LIMIT];
  int ordered_count;
  int slice_head [SLICE_LIMIT];
  int slice_tail [SLICE_LIMIT];
  int case_errors = 0;
  int run_errors;

  // sender state
  int ordered_next;
  bit skip_tables;
  int slice_engine [SLICE_LIMIT];
  int slice_next [SLICE_LIMIT];
  int state [8];
  int credit [8];
  int outstanding [8];
  int engine_slice [8];
  bit engine_closed [8];
  int stale_next [8];
  int settled [8];
  int idle_seen;
  int spread_next;

  // packet in flight
  bit sending;
  int send_packet;
  int send_word;
  int send_engine;
  bit send_closes;
  bit send_start;
  int junk_length;
  logic [63:0] junk_words [8];
  bit present_valid;
  logic [63:0] present_data;
  bit present_last;
  bit present_mid;
  int gap;
  bit probe;

  // checks
  int stall;
  int since_config;
  int core_age;
  int unsigned random_state;

  assign errors = case_errors + run_errors;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int range);
    return (range <= 1) ? 0 : int'(next_random() % range);
  endfunction

  function automatic bit is_table_write(input int packet);
    logic [79:0] header;
    header = stream[packet_start[packet]];
    return packet_slice[packet] < 0 && header[63:62] == 2'd1 && header[61:60] <= 2'd1;
  endfunction

  // case loading, at time 0 and between the cases of a run
  task automatic read_case(input string folder);
    int line;
    int first_line;
    int slice;
    logic [3:0] kind;

    for (int i = 0; i < WORD_LIMIT; i++)
      stream[i] = '0;
    $readmemh({folder, "/stream.hex"}, stream);
    for (int s = 0; s < SLICE_LIMIT; s++) begin
      slice_head[s] = -1;
      slice_tail[s] = -1;
    end

    line = 0;
    packet_count = 0;
    ordered_count = 0;
    while (stream[line][79:76] != 4'hf) begin
      kind = stream[line][79:76];
      if ((kind != 4'd1 && kind != 4'd2) || packet_count == PACKET_LIMIT || line >= WORD_LIMIT - 8) begin
        $display("ERROR %s/stream.hex: bad line %0d (%h)", folder, line + 1, stream[line]);
        case_errors++;
        break;
      end
      first_line = line;
      while (!stream[line][64] && stream[line + 1][79:76] == kind && line < first_line + 8)
        line++;
      line++;
      packet_start[packet_count] = first_line;
      packet_length[packet_count] = line - first_line;
      packet_next[packet_count] = -1;
      if (kind == 4'd1) begin
        packet_slice[packet_count] = -1;
        ordered[ordered_count++] = packet_count;
      end else begin
        slice = int'(stream[first_line][75:65]);
        packet_slice[packet_count] = slice;
        if (slice >= DROP_SLICES) begin
          ordered[ordered_count++] = packet_count;
        end else if (slice_head[slice] < 0) begin
          slice_head[slice] = packet_count;
          ordered[ordered_count++] = packet_count;
          if (!stream[first_line][53]) begin
            $display("ERROR %s/stream.hex: slice %0d does not open with a first packet", folder, slice);
            case_errors++;
          end
        end else begin
          packet_next[slice_tail[slice]] = packet_count;
        end
        slice_tail[slice] = packet_count;
      end
      packet_count++;
    end

    if (packet_count == 0) begin
      $display("ERROR %s/stream.hex has no stream packets", folder);
      case_errors++;
    end
    restart_case();
    skip_tables = 0;
  endtask

  task automatic restart_case();
    ordered_next = 0;
    for (int s = 0; s < SLICE_LIMIT; s++) begin
      slice_engine[s] = -1;
      slice_next[s] = slice_head[s];
    end
  endtask

  // the case once more, without its table writes
  task automatic replay();
    restart_case();
    skip_tables = 1;
  endtask

  // the init tables keep their contents through a fabric reset, so the case can go again without its writes
  task automatic reset_sender();
    restart_case();
    skip_tables = tables_kept;
    for (int e = 0; e < 8; e++) begin
      state[e] = AWAIT;
      credit[e] = 0;
      outstanding[e] = 0;
      engine_slice[e] = -1;
      engine_closed[e] = 0;
      stale_next[e] = -1;
      settled[e] = 0;
    end
    idle_seen = 0;
    spread_next = 0;
    words_since_reset = 0;
    sending = 0;
    send_packet = -1;
    present_valid = 0;
    present_data = '0;
    present_last = 0;
    present_mid = 0;
    send_start = 0;
    gap = 0;
    probe = !(ordered_count > 0 && packet_slice[ordered[0]] < 0);
    stall = 0;
    since_config = CONFIG_SHADOW;
    core_age = 0;
  endtask

  task automatic fail(input string message);
    $display("ERROR %0.1f ns sender: %s", $realtime, message);
    run_errors++;
  endtask

  // credit port
  task automatic take_message(input int engine, input bit idle);
    if (engine >= ENGINES) begin
      fail($sformatf("message for engine %0d, which does not exist", engine));
    end else if (idle) begin
      if (state[engine] == FREE)
        fail($sformatf("second idle message for engine %0d with no slice in between", engine));
      if (state[engine] == BUSY && !engine_closed[engine])
        fail($sformatf("idle message for engine %0d before the last packet of slice %0d was sent", engine,
                       engine_slice[engine]));
      if (outstanding[engine] != 0)
        fail($sformatf("idle message for engine %0d with %0d packets not yet credited", engine,
                       outstanding[engine]));
      state[engine] = FREE;
      credit[engine] = 2;
      outstanding[engine] = 0;
      engine_slice[engine] = -1;
      idle_seen++;
    end else begin
      if (outstanding[engine] == 0) begin
        fail($sformatf("credit for engine %0d, which has no packet outstanding", engine));
      end else begin
        outstanding[engine]--;
        credit[engine]++;
        if (credit[engine] > 2)
          fail($sformatf("credit count of engine %0d taken to %0d", engine, credit[engine]));
      end
    end
  endtask

  // core reset seen from the fabric side
  task automatic forget_core_state();
    int stale;
    stale = 0;
    for (int e = 0; e < 8; e++) begin
      stale_next[e] = -1;
      if (state[e] == BUSY && engine_slice[e] >= 0)
        stale_next[e] = slice_next[engine_slice[e]];
      if (stale_next[e] >= 0)
        stale++;
      state[e] = AWAIT;
      credit[e] = 0;
      outstanding[e] = 0;
      engine_slice[e] = -1;
    end
    $display("NOTE %0.1f ns sender: core reset, %0d slices cut, case replayed without table writes", $realtime,
             stale);
    idle_seen = 0;
    words_since_reset = 0;
    send_closes = 0;
    skip_tables = 1;
    restart_case();

    // a header that the block never took is withdrawn, the case is replayed anyway
    if (sending && send_word == 0) begin
      $display("NOTE %0.1f ns sender: packet header withdrawn at core reset", $realtime);
      sending = 0;
      present_valid = 0;
    end
    probe = 1;
  endtask

  function automatic bit can_take(input int engine);
    return state[engine] == FREE && credit[engine] > 0 && stale_next[engine] < 0;
  endfunction

  function automatic int free_engine_for_start();
    int choices [8];
    int count;
    if (first_engine < ENGINES && can_take(int'(first_engine)))
      return int'(first_engine);
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      if (can_take(e) && e != int'(reserved))
        choices[count++] = e;
    return count == 0 ? -1 : choices[pick(count)];
  endfunction

  // with spread set, the slices go to the engines in turn, and a slice waits for its engine
  function automatic int engine_for_slice();
    if (!spread || first_engine < ENGINES)
      return free_engine_for_start();
    return can_take(spread_next) ? spread_next : -1;
  endfunction

  // A late tail holds back the packet that closes a slice until every earlier packet is credited and
  // TAIL_DELAY more cycles have passed, so an engine whose slice ends early must wait for its last packet.
  function automatic bit tail_held(input int engine);
    return late_tail && packet_next[slice_next[engine_slice[engine]]] < 0 && settled[engine] < TAIL_DELAY;
  endfunction

  function automatic int busy_engine();
    int choices [8];
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      if (state[e] == BUSY && credit[e] > 0 && engine_slice[e] >= 0 && slice_next[engine_slice[e]] >= 0)
        choices[count++] = e;
    return count == 0 ? -1 : choices[pick(count)];
  endfunction

  task automatic begin_packet(input int packet, input int engine, input bit credited);
    sending = 1;
    send_packet = packet;
    send_word = 0;
    send_engine = engine;
    junk_length = 0;
    if (credited) begin
      credit[engine]--;
      outstanding[engine]++;
    end
  endtask

  task automatic begin_junk();
    int kind;
    int engine;
    logic [63:0] header;

    kind = pick(4);
    header = {next_random(), next_random()};
    engine = -1;

    case (kind)
      0: begin
        // stray data to a free engine, sometimes longer than four payload words
        engine = free_engine_for_start();
        if (engine < 0)
          return;
        header[63:62] = 2'd0;
        header[61:59] = 3'(engine);
        header[53] = 1'b0;
        junk_length = 1 + pick(7);
      end
      1: begin
        // slice start to an engine that is still receiving its slice
        engine = busy_engine();
        if (engine < 0)
          return;
        header[63:62] = 2'd0;
        header[61:59] = 3'(engine);
        header[53] = 1'b1;
        junk_length = 2 + pick(4);
      end
      2: begin
        if (ENGINES >= 8)
          return;
        header[63:62] = 2'd0;
        header[61:59] = 3'(ENGINES + pick(8 - ENGINES));
        junk_length = 1 + pick(5);
      end
      default: begin
        // packet types 2 and 3, and configuration for no target
        if (pick(2) == 0) begin
          header[63] = 1'b1;
        end else begin
          header[63:62] = 2'd1;
          header[61:60] = 2'd3;
        end
        junk_length = 1 + pick(5);
      end
    endcase

    sending = 1;
    send_packet = -1;
    send_word = 0;
    send_engine = engine;
    junk_words[0] = header;
    for (int i = 1; i < junk_length; i++)
      junk_words[i] = {next_random(), next_random()};
    if (kind <= 1) begin
      credit[engine]--;
      outstanding[engine]++;
    end
  endtask

  task automatic choose_packet();
    int packet;
    int engine;
    int slice;
    int options [16];
    int count;
    bit head_drop;

    send_closes = 0;
    send_start = 0;

    // the first packet after a reset needs no credit, so it can meet the first ready cycle
    if (probe) begin
      probe = 0;
      sending = 1;
      send_packet = -1;
      send_word = 0;
      send_engine = 0;
      junk_length = 2;
      junk_words[0] = {2'd1, 2'd3, 60'(next_random())};
      junk_words[1] = {next_random(), next_random()};
      return;
    end

    if (junk_percent != 0 && pick(100) < int'(junk_percent)) begin
      begin_junk();
      if (sending)
        return;
    end

    // remaining packets of slices that a core reset cut
    for (int e = 0; e < ENGINES; e++) begin
      while (stale_next[e] >= 0 && stream[packet_start[stale_next[e]]][53])
        stale_next[e] = packet_next[stale_next[e]];
      if (stale_next[e] >= 0 && state[e] == FREE && credit[e] > 0) begin
        packet = stale_next[e];
        stale_next[e] = packet_next[packet];
        begin_packet(packet, e, 1);
        return;
      end
    end

    while (skip_tables && ordered_next < ordered_count && is_table_write(ordered[ordered_next]))
      ordered_next++;

    // packets for the block to drop: without first to a free engine, with first to a busy one
    head_drop = ordered_next < ordered_count && packet_slice[ordered[ordered_next]] >= DROP_SLICES;
    if (head_drop) begin
      packet = ordered[ordered_next];
      engine = stream[packet_start[packet]][53] ? busy_engine() : free_engine_for_start();
      if (engine >= 0) begin
        ordered_next++;
        begin_packet(packet, engine, 1);
        return;
      end
    end

    // a free engine takes the next slice first
    if (ordered_next < ordered_count && packet_slice[ordered[ordered_next]] >= 0 && !head_drop && !hold_starts) begin
      engine = engine_for_slice();
      if (engine >= 0) begin
        spread_next = (engine + 1) % ENGINES;
        packet = ordered[ordered_next++];
        slice = packet_slice[packet];
        slice_engine[slice] = engine;
        slice_next[slice] = packet_next[packet];
        state[engine] = BUSY;
        engine_slice[engine] = slice;
        engine_closed[engine] = 0;
        send_closes = packet_next[packet] < 0;
        send_start = 1;
        begin_packet(packet, engine, 1);
        return;
      end
    end

    // otherwise any slice with credit or the next configuration packet
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      if (state[e] == BUSY && credit[e] > 0 && engine_slice[e] >= 0 && slice_next[engine_slice[e]] >= 0 &&
          !tail_held(e))
        options[count++] = e;
    if (ordered_next < ordered_count && packet_slice[ordered[ordered_next]] < 0)
      options[count++] = 8;
    if (count == 0)
      return;

    engine = options[pick(count)];
    if (engine == 8) begin
      begin_packet(ordered[ordered_next++], 0, 0);
    end else begin
      slice = engine_slice[engine];
      packet = slice_next[slice];
      slice_next[slice] = packet_next[packet];
      send_closes = packet_next[packet] < 0;
      begin_packet(packet, engine, 1);
    end
  endtask

  task automatic present_word();
    logic [79:0] line;
    present_valid = 1;
    present_mid = send_word > 0;
    if (send_packet < 0) begin
      present_data = junk_words[send_word];
      present_last = send_word == junk_length - 1;
      present_mid = 0;
    end else begin
      line = stream[packet_start[send_packet] + send_word];
      present_data = line[63:0];
      present_last = send_word == packet_length[send_packet] - 1;
      present_mid = present_mid && packet_slice[send_packet] >= 0;
      if (send_word == 0 && packet_slice[send_packet] >= 0)
        present_data[61:59] = 3'(send_engine);
    end
  endtask

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      reset_sender();
      random_state = {seed[30:0], 1'b1};
    end else begin
      if (!rst_n)
        core_age++;
      else
        core_age = 0;
      if (core_age == 8)
        forget_core_state();
      for (int e = 0; e < 8; e++)
        settled[e] = outstanding[e] == 0 ? settled[e] + 1 : 0;

      if (in_credit_valid === 1'b1 && $isunknown({in_credit_engine, in_credit_idle}))
        fail($sformatf("credit message with unknown bits: engine %b, idle %b", in_credit_engine, in_credit_idle));
      else if (in_credit_valid === 1'b1)
        take_message(int'(in_credit_engine), in_credit_idle);

      // transfer
      if (present_valid && s_axis_tready === 1'b1) begin
        stall = 0;
        words_since_reset++;
        since_config = (send_packet >= 0 && packet_slice[send_packet] < 0) ? 0 : since_config + 1;
        present_valid = 0;
        send_start = 0;
        if (present_last) begin
          sending = 0;
          if (send_closes && state[send_engine] == BUSY)
            engine_closed[send_engine] = 1;
        end else begin
          send_word++;
        end
      end else if (present_valid) begin
        stall++;
        if (stall == STALL_LIMIT && rst_n && since_config >= CONFIG_SHADOW && idle_seen >= ENGINES)
          fail($sformatf("stream stalled %0d cycles with only credited slice packets ahead", stall));
      end

      // next word
      if (!present_valid && !pause) begin
        if (gap > 0) begin
          gap--;
        end else if (gap_percent != 0 && pick(100) < int'(gap_percent)) begin
          gap = pick(4);
        end else begin
          if (!sending && rst_n)
            choose_packet();
          if (sending)
            present_word();
        end
      end
    end

    s_axis_tvalid <= present_valid;
    s_axis_tdata <= present_data;
    s_axis_tlast <= present_last;
    start_mark <= present_valid && send_start && send_word == 0;
    start_slice <= send_packet >= 0 && packet_slice[send_packet] >= 0 ? 11'(packet_slice[send_packet]) : '0;
    mid_packet <= present_valid && present_mid && !present_last;
    next_data <= present_valid && !present_last && send_packet >= 0 ?
                 stream[packet_start[send_packet] + send_word + 1][63:0] : '0;
    report_status();
  end

  task automatic report_status();
    int free;
    bit finished;
    logic [7:0] mask;
    free = 0;
    mask = '0;
    finished = fabric_rst_n && !sending && !probe && ordered_next >= ordered_count;
    for (int e = 0; e < ENGINES; e++) begin
      if (state[e] == FREE) begin
        free++;
        mask[e] = 1'b1;
      end
      if (state[e] != FREE || outstanding[e] != 0 || stale_next[e] >= 0)
        finished = 0;
    end
    free_engines <= free;
    free_mask <= mask;
    done <= finished;
    configured <= fabric_rst_n && !sending &&
                  (ordered_next >= ordered_count || packet_slice[ordered[ordered_next]] >= 0);
  endtask

endmodule

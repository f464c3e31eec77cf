module entry_scoreboard #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         fabric_clk,
  input  logic         rst_n,
  input  logic         fabric_rst_n,
  input  logic         checks_on,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic         start_mark,
  input  logic [10:0]  start_slice,
  input  logic [127:0] roi_q_data,
  input  logic         roi_q_valid,
  input  logic         roi_q_ready,
  input  logic [127:0] bg_q_data,
  input  logic         bg_q_valid,
  input  logic         bg_q_ready,
  input  logic         close_aborted,
  input  logic         report,
  output int           entries,
  output int           open_slices,
  output int           missing_slices,
  output logic [63:0]  busy_total,
  output logic [63:0]  bin_total,
  output int           errors
);

  localparam int ENTRY_LIMIT = 65536;
  localparam int SLICE_LIMIT = 2048;
  localparam int INSTANCE_LIMIT = 4096;
  localparam int DEPTH = 64;

  localparam int EXACT = 0;
  localparam int MAY_ABORT = 1;
  localparam int CUT = 2;

  localparam int ROI = 0;
  localparam int BG = 1;

  // expected entries, one list per slice and queue
  logic [143:0] expected [ENTRY_LIMIT];
  int entry_next [2][ENTRY_LIMIT];
  int list_head [2][SLICE_LIMIT];
  int list_tail [2][SLICE_LIMIT];
  int list_length [2][SLICE_LIMIT];
  int slice_bins [SLICE_LIMIT];
  int slice_macroblocks [SLICE_LIMIT];
  int slice_done [SLICE_LIMIT];
  int expected_slices;
  int case_errors = 0;
  int run_errors;

  // one instance for every slice start seen on the stream
  int instance_count;
  int instance_slice [INSTANCE_LIMIT];
  int instance_engine [INSTANCE_LIMIT];
  int instance_mode [INSTANCE_LIMIT];
  bit instance_broken [INSTANCE_LIMIT];
  bit instance_aborted [INSTANCE_LIMIT];
  longint instance_start [INSTANCE_LIMIT];
  int instance_pointer [2][INSTANCE_LIMIT];
  int instance_seen [2][INSTANCE_LIMIT];
  bit instance_ended [2][INSTANCE_LIMIT];
  longint instance_end [2][INSTANCE_LIMIT];
  logic [127:0] instance_last [2][INSTANCE_LIMIT];
  int instance_macroblocks [INSTANCE_LIMIT];
  bit instance_complete [INSTANCE_LIMIT];

  // slices in flight per queue and engine, oldest first
  int order [2][8][DEPTH];
  int order_head [2][8];
  int order_tail [2][8];

  longint cycle;
  bit reported;
  int settled_count;
  int done_count;

  assign errors = case_errors + run_errors;
  assign open_slices = instance_count - settled_count;
  assign missing_slices = expected_slices - done_count;

  function automatic string queue_name(input int queue);
    return queue == ROI ? "roi_q" : "bg_q";
  endfunction

  // case loading, at time 0 and between the cases of a run, once every slice has closed
  task automatic read_case(input string folder);
    int line;
    int slice;

    for (int i = 0; i < ENTRY_LIMIT; i++)
      expected[i] = '0;
    $readmemh({folder, "/expected.hex"}, expected);

    for (int s = 0; s < SLICE_LIMIT; s++) begin
      for (int q = 0; q < 2; q++) begin
        list_head[q][s] = -1;
        list_tail[q][s] = -1;
        list_length[q][s] = 0;
      end
      slice_bins[s] = 0;
      slice_macroblocks[s] = 0;
      slice_done[s] = 0;
    end

    line = 0;
    while (expected[line][143:140] == 4'h0 && line < ENTRY_LIMIT - 1) begin
      slice = int'(expected[line][139:130]);
      for (int q = 0; q < 2; q++) begin
        if (expected[line][129 - q]) begin
          if (list_head[q][slice] < 0)
            list_head[q][slice] = line;
          else
            entry_next[q][list_tail[q][slice]] = line;
          list_tail[q][slice] = line;
          entry_next[q][line] = -1;
          list_length[q][slice]++;
        end
      end
      if (expected[line][118]) begin
        slice_macroblocks[slice] = int'(expected[line][113:98]);
        slice_bins[slice] = int'(expected[line][96:65]);
      end
      line++;
    end
    if (expected[line][143:140] != 4'hf || line == 0) begin
      $display("ERROR %s/expected.hex: bad line %0d (%h)", folder, line + 1, expected[line]);
      case_errors++;
    end

    // each slice must open and close on both queues
    expected_slices = 0;
    for (int s = 0; s < SLICE_LIMIT; s++) begin
      if (list_head[ROI][s] >= 0 || list_head[BG][s] >= 0) begin
        expected_slices++;
        for (int q = 0; q < 2; q++)
          if (list_head[q][s] < 0 || !expected[list_head[q][s]][119] || !expected[list_tail[q][s]][118]) begin
            $display("ERROR %s/expected.hex: slice %0d is not framed on %s", folder, s, queue_name(q));
            case_errors++;
          end
      end
    end
    done_count = 0;
  endtask

  initial begin
    instance_count = 0;
    settled_count = 0;
    done_count = 0;
    entries = 0;
    busy_total = '0;
    bin_total = '0;
    run_errors = 0;
    cycle = 0;
    reported = 0;
    for (int q = 0; q < 2; q++)
      for (int e = 0; e < 8; e++) begin
        order_head[q][e] = 0;
        order_tail[q][e] = 0;
      end
  end

  task automatic fail(input string message);
    $display("ERROR %0.1f ns scoreboard: %s", $realtime, message);
    run_errors++;
  endtask

  task automatic settle(input int index, input int mode);
    if (instance_complete[index])
      return;
    if (instance_mode[index] != CUT)
      settled_count++;
    instance_mode[index] = mode;
  endtask

  function automatic string describe(input int index);
    return $sformatf("slice %0d on engine %0d", instance_slice[index], instance_engine[index]);
  endfunction

  // slice starts, at the header of the first packet
  always @(posedge fabric_clk) begin
    if (fabric_rst_n && start_mark && s_axis_tvalid && s_axis_tready === 1'b1) begin
      int index;
      int engine;
      index = instance_count;
      engine = int'(s_axis_tdata[61:59]);
      if (index == INSTANCE_LIMIT) begin
        fail("too many slice starts");
      end else if (list_head[ROI][start_slice] < 0) begin
        fail($sformatf("slice %0d is started but has no expected entries", start_slice));
      end else begin
        instance_slice[index] = int'(start_slice);
        instance_engine[index] = engine;
        instance_mode[index] = EXACT;
        instance_broken[index] = 0;
        instance_aborted[index] = 0;
        instance_start[index] = cycle;
        instance_macroblocks[index] = 0;
        instance_complete[index] = 0;
        for (int q = 0; q < 2; q++) begin
          instance_pointer[q][index] = list_head[q][start_slice];
          instance_seen[q][index] = 0;
          instance_ended[q][index] = 0;
          if (order_tail[q][engine] - order_head[q][engine] == DEPTH)
            fail($sformatf("more than %0d slices of engine %0d in flight", DEPTH, engine));
          order[q][engine][order_tail[q][engine] % DEPTH] = index;
          order_tail[q][engine]++;
        end
        instance_count++;
      end
    end
  end

  // a fabric reset aborts every open slice, a core reset ends them without entries
  always @(negedge fabric_rst_n) begin
    for (int i = 0; i < instance_count; i++)
      if (!instance_complete[i] && instance_mode[i] == EXACT)
        instance_mode[i] = MAY_ABORT;
  end

  always @(negedge rst_n) begin
    #10;
    for (int i = 0; i < instance_count; i++)
      settle(i, CUT);
    for (int q = 0; q < 2; q++)
      for (int e = 0; e < 8; e++)
        order_head[q][e] = order_tail[q][e];
  end

  function automatic logic [127:0] expected_entry(input int index, input int line);
    logic [127:0] entry;
    entry = expected[line][127:0];
    entry[122:120] = 3'(instance_engine[index]);
    return entry;
  endfunction

  task automatic finish_instance(input int index);
    int slice;
    int macroblocks;
    slice = instance_slice[index];
    settle(index, instance_mode[index]);
    instance_complete[index] = 1;
    if (instance_last[ROI][index] != instance_last[BG][index])
      fail($sformatf("%s: end entries differ between queues: %h and %h", describe(index),
                     instance_last[ROI][index], instance_last[BG][index]));
    if (instance_aborted[index]) begin
      macroblocks = int'(instance_last[ROI][index][113:98]);
      if (instance_macroblocks[index] != macroblocks && instance_macroblocks[index] != macroblocks + 1)
        fail($sformatf("%s: aborted after %0d macroblocks but %0d macroblock entries left the queues",
                       describe(index), macroblocks, instance_macroblocks[index]));
      instance_mode[index] = CUT;
    end else if (!instance_broken[index]) begin
      if (slice_done[slice] == 0)
        done_count++;
      slice_done[slice]++;
      busy_total += 64'(instance_end[ROI][index] > instance_end[BG][index] ?
                         instance_end[ROI][index] - instance_start[index] :
                         instance_end[BG][index] - instance_start[index]);
      bin_total += 64'(slice_bins[slice]);
    end
  endtask

  task automatic check_abort_end(input int queue, input int index, input logic [127:0] entry);
    logic [127:0] header;
    header = expected[list_head[queue][instance_slice[index]]][127:0];
    if (instance_seen[queue][index] == 0)
      fail($sformatf("%s on %s: end entry before the header entry", describe(index), queue_name(queue)));
    if (entry[127:123] != header[127:123] || entry[119] || entry[117] || entry[116:114] != 3'd7 || !entry[97] ||
        entry[64:0] != '0)
      fail($sformatf("%s on %s: malformed aborted end entry %h", describe(index), queue_name(queue), entry));
    if (int'(entry[113:98]) > slice_macroblocks[instance_slice[index]] ||
        int'(entry[96:65]) > slice_bins[instance_slice[index]])
      fail($sformatf("%s on %s: aborted end entry counts more than the whole slice: %h", describe(index),
                     queue_name(queue), entry));
  endtask

  task automatic take_entry(input int queue, input logic [127:0] entry);
    int engine;
    int index;
    int line;
    logic [127:0] want;

    entries++;
    if ($isunknown(entry)) begin
      fail($sformatf("%s entry with unknown bits: %h", queue_name(queue), entry));
      return;
    end
    engine = int'(entry[122:120]);
    if (order_head[queue][engine] == order_tail[queue][engine]) begin
      fail($sformatf("%s entry from engine %0d, which has no slice: %h", queue_name(queue), engine, entry));
      return;
    end
    index = order[queue][engine][order_head[queue][engine] % DEPTH];
    line = instance_pointer[queue][index];
    want = line >= 0 ? expected_entry(index, line) : '0;

    if (line >= 0 && entry == want) begin
      instance_pointer[queue][index] = entry_next[queue][line];
      if (entry[116:114] == 3'd1)
        instance_macroblocks[index]++;
    end else if (instance_mode[index] == MAY_ABORT && entry[118] && !instance_broken[index]) begin
      check_abort_end(queue, index, entry);
      instance_aborted[index] = 1;
    end else if (!instance_broken[index]) begin
      if (line < 0)
        fail($sformatf("%s entry %0d of %s is one more than expected: %h", queue_name(queue),
                       instance_seen[queue][index], describe(index), entry));
      else
        fail($sformatf("%s entry %0d of %s differs\n  got      %h\n  expected %h", queue_name(queue),
                       instance_seen[queue][index], describe(index), entry, want));
      instance_broken[index] = 1;
    end
    instance_seen[queue][index]++;

    // the end entry closes the slice on this queue
    if (entry[118]) begin
      instance_ended[queue][index] = 1;
      instance_end[queue][index] = cycle;
      instance_last[queue][index] = entry;
      order_head[queue][engine]++;
      if (instance_ended[1 - queue][index])
        finish_instance(index);
    end
  endtask

  // drops the slices that a fabric reset caught before they reached an engine
  task automatic close_fabric_reset();
    for (int i = 0; i < instance_count; i++) begin
      if (!instance_complete[i] && instance_mode[i] == MAY_ABORT) begin
        if (instance_seen[ROI][i] != 0 || instance_seen[BG][i] != 0)
          fail($sformatf("%s: aborted without end entries on both queues (%0d roi_q, %0d bg_q entries)",
                         describe(i), instance_seen[ROI][i], instance_seen[BG][i]));
        settle(i, CUT);
      end
    end
    for (int q = 0; q < 2; q++)
      for (int e = 0; e < 8; e++)
        order_head[q][e] = order_tail[q][e];
  endtask

  task automatic print_report();
    int exact;
    int aborted;
    int dropped;
    int cut;

    exact = 0;
    aborted = 0;
    dropped = 0;
    cut = 0;
    for (int i = 0; i < instance_count; i++) begin
      if (instance_complete[i] && instance_mode[i] != CUT)
        exact++;
      else if (instance_complete[i])
        aborted++;
      else if (instance_mode[i] == CUT && instance_seen[ROI][i] == 0 && instance_seen[BG][i] == 0)
        dropped++;
      else if (instance_mode[i] == CUT)
        cut++;
    end
    $display("SLICES %0d started: %0d decoded, %0d aborted, %0d cut by a core reset, %0d without entries",
             instance_count, exact, aborted, cut, dropped);

    for (int i = 0; i < instance_count; i++)
      if (!instance_complete[i] && instance_mode[i] != CUT)
        $display("OPEN %s: %0d of %0d roi_q entries, %0d of %0d bg_q entries", describe(i),
                 instance_seen[ROI][i], list_length[ROI][instance_slice[i]], instance_seen[BG][i],
                 list_length[BG][instance_slice[i]]);
    for (int s = 0; s < SLICE_LIMIT; s++)
      if (list_head[ROI][s] >= 0 && slice_done[s] == 0)
        $display("MISSING slice %0d: never decoded completely", s);
  endtask

  always @(posedge clk) begin
    cycle++;
    if (checks_on) begin
      if (roi_q_valid === 1'b1 && roi_q_ready === 1'b1)
        take_entry(ROI, roi_q_data);
      if (bg_q_valid === 1'b1 && bg_q_ready === 1'b1)
        take_entry(BG, bg_q_data);
    end
    if (close_aborted)
      close_fabric_reset();
    if (report && !reported)
      print_report();
    reported = report;
  end

endmodule

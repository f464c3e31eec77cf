module context_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        init_wr_en,
  input  logic [7:0]  init_wr_addr,
  input  logic [31:0] init_wr_data,

  input  logic [7:0]  candidate0_index,
  input  logic        candidate0_bank,
  input  logic [7:0]  candidate1_index,
  input  logic        candidate1_bank,
  output logic [6:0]  candidate0_context,
  output logic        candidate0_valid,
  output logic        candidate0_same,
  output logic [6:0]  candidate1_context,
  output logic        candidate1_valid,
  output logic        candidate1_same,

  input  logic [7:0]  current_index,
  input  logic        current_bank,
  input  logic        current_valid,
  input  logic        demand,
  input  logic        update,
  input  logic [6:0]  updated_context,

  input  logic        list_start,
  input  logic [2:0]  list_select,
  input  logic        list_bank
);

  // each list names bank words in the order of first use, and its tail prefetches words of
  // the next phase into slots that the current phase leaves free (word 63 ends a list)
  function automatic logic [5:0] list_word(input logic [2:0] select, input logic [3:0] index);
    logic [5:0] words [16];
    case (select)
      3'd0: words = '{6'd2, 6'd3, 6'd10, 6'd11, 6'd12, 6'd13, 6'd16, 6'd17,
                      6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd63, 6'd63};
      3'd1: words = '{6'd4, 6'd5, 6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11,
                      6'd12, 6'd13, 6'd16, 6'd17, 6'd18, 6'd19, 6'd63, 6'd63};
      3'd2: words = '{6'd16, 6'd17, 6'd20, 6'd21, 6'd18, 6'd22, 6'd19, 6'd23,
                      6'd24, 6'd25, 6'd26, 6'd27, 6'd28, 6'd31, 6'd63, 6'd63};
      3'd3: words = '{6'd16, 6'd17, 6'd20, 6'd21, 6'd18, 6'd22, 6'd19, 6'd23,
                      6'd24, 6'd25, 6'd26, 6'd63, 6'd63, 6'd63, 6'd63, 6'd63};
      3'd4: words = '{6'd27, 6'd28, 6'd31, 6'd32, 6'd35, 6'd36, 6'd37, 6'd38,
                      6'd39, 6'd42, 6'd40, 6'd41, 6'd63, 6'd63, 6'd63, 6'd63};
      3'd5: words = '{6'd27, 6'd28, 6'd31, 6'd32, 6'd35, 6'd36, 6'd37, 6'd63,
                      6'd63, 6'd63, 6'd63, 6'd63, 6'd63, 6'd63, 6'd63, 6'd63};
      3'd6: words = '{6'd38, 6'd39, 6'd42, 6'd43, 6'd40, 6'd44, 6'd41, 6'd45,
                      6'd46, 6'd47, 6'd48, 6'd2, 6'd3, 6'd63, 6'd63, 6'd63};
      default: words = '{6'd38, 6'd39, 6'd42, 6'd43, 6'd40, 6'd44, 6'd41, 6'd45,
                         6'd46, 6'd47, 6'd48, 6'd4, 6'd5, 6'd63, 6'd63, 6'd63};
    endcase
    list_word = words[index];
  endfunction

  // storage
  logic [6:0]  shared [8];
  logic [6:0]  contexts [64];
  logic [2:0]  tag [16];
  logic [15:0] word_valid;
  logic [15:0] word_dirty;

  logic        write_back_valid;
  logic        write_back_bank;
  logic [5:0]  write_back_word;
  logic [27:0] write_back_data;

  logic        land_valid;
  logic        land_bank;
  logic [5:0]  land_word;
  logic        land_from_write_back;

  logic        list_active;
  logic [3:0]  list_index;
  logic [2:0]  list_kind;
  logic        list_bank_q;

  logic [31:0] bank_rdata [2];

  // candidate reads
  logic       shared0;
  logic       shared1;
  logic [3:0] slot0;
  logic [3:0] slot1;
  logic       hit0;
  logic       hit1;

  assign shared0 = candidate0_index[7:3] == 5'd0;
  assign shared1 = candidate1_index[7:3] == 5'd0;
  assign slot0 = candidate0_index[5:2];
  assign slot1 = candidate1_index[5:2];
  assign hit0 = !shared0 && word_valid[slot0] && tag[slot0] == {candidate0_bank, candidate0_index[7:6]};
  assign hit1 = !shared1 && word_valid[slot1] && tag[slot1] == {candidate1_bank, candidate1_index[7:6]};

  assign candidate0_context = shared0 ? shared[candidate0_index[2:0]] : contexts[candidate0_index[5:0]];
  assign candidate1_context = shared1 ? shared[candidate1_index[2:0]] : contexts[candidate1_index[5:0]];
  assign candidate0_valid = shared0 || hit0;
  assign candidate1_valid = shared1 || hit1;
  assign candidate0_same = candidate0_index == current_index && (shared0 || candidate0_bank == current_bank);
  assign candidate1_same = candidate1_index == current_index && (shared1 || candidate1_bank == current_bank);

  // current context
  logic       current_shared;
  logic [3:0] current_slot;
  logic       current_held;

  assign current_shared = current_index[7:3] == 5'd0;
  assign current_slot = current_index[5:2];
  assign current_held = current_valid && !current_shared;

  // landing of a word read in the previous cycle
  logic [3:0]  land_slot;
  logic [2:0]  land_tag;
  logic [27:0] land_data;
  logic [31:0] land_raw;
  logic        land_present;
  logic        land_protected;
  logic        land_accept;
  logic        evict;

  assign land_slot = land_word[3:0];
  assign land_tag = {land_bank, land_word[5:4]};
  assign land_raw = bank_rdata[land_bank];
  assign land_data = land_from_write_back ? write_back_data
                                          : {land_raw[30:24], land_raw[22:16], land_raw[14:8], land_raw[6:0]};
  assign land_present = word_valid[land_slot] && tag[land_slot] == land_tag;

  // a landing never replaces the word of the current context or of a candidate, because that
  // context's update would then have no home, so such a load is dropped. The candidates are
  // matched against the occupant of the landing slot, which is known early, to keep the late
  // candidate index off the tag select.
  logic       occupant_valid;
  logic [2:0] occupant_tag;
  logic       candidate0_occupies;
  logic       candidate1_occupies;

  assign occupant_valid = word_valid[land_slot];
  assign occupant_tag = tag[land_slot];
  assign candidate0_occupies = !shared0 && slot0 == land_slot
                            && occupant_tag == {candidate0_bank, candidate0_index[7:6]};
  assign candidate1_occupies = !shared1 && slot1 == land_slot
                            && occupant_tag == {candidate1_bank, candidate1_index[7:6]};
  assign land_protected = (current_held && current_slot == land_slot)
                       || (occupant_valid && (candidate0_occupies || candidate1_occupies));
  assign land_accept = land_valid && !land_present && !land_protected;
  assign evict = land_accept && word_valid[land_slot] && word_dirty[land_slot];

  // the issue decision counts a landing on a dirty word as an eviction even if the landing is
  // then dropped, to keep the candidate compare out of the bank address path
  logic evict_possible;
  assign evict_possible = land_valid && !land_present && word_valid[land_slot] && word_dirty[land_slot];

  // load target: a missing current context first, then the list. A missing context can only be
  // present in the window if its word landed in the previous cycle, so that landing is compared
  // instead of the tags, to keep the tag select out of the bank address path.
  logic        recent_valid;
  logic [5:0]  recent_word;
  logic        recent_bank;
  logic [5:0]  demand_word;
  logic        demand_recent;
  logic        demand_flight;
  logic        demand_load;
  logic [5:0]  list_target;
  logic [15:0] list_slot;
  logic [5:0]  list_following;
  logic        list_end;
  logic        list_present;
  logic        list_flight;
  logic        list_load;
  logic        list_skip;

  assign demand_word = current_index[7:2];
  assign demand_flight = land_valid && land_word == demand_word && land_bank == current_bank;
  assign demand_recent = recent_valid && recent_word == demand_word && recent_bank == current_bank;
  assign demand_load = demand && !current_shared && !demand_recent && !demand_flight;

  assign list_end = list_target == 6'd63;
  always_comb begin
    list_present = 1'b0;
    for (int k = 0; k < 16; k++)
      list_present = list_present || (list_slot[k] && word_valid[k] && tag[k] == {list_bank_q, list_target[5:4]});
  end
  assign list_flight = land_valid && land_word == list_target && land_bank == list_bank_q;
  assign list_load = list_active && !list_end && !list_present && !list_flight;
  assign list_skip = list_active && !list_end && (list_present || list_flight);

  // a load whose landing may evict a dirty word while the write-back register is full reserves
  // the bank port for the write-back in the landing cycle, so a run of such loads alternates
  // reads and writes. Each decision is formed for a demand load and for a list load, and the
  // demand selects last.
  logic       reserve;
  logic       write_back_consumed;
  logic       write_back_can_write;
  logic       issue_open;
  logic       demand_from_write_back;
  logic       list_from_write_back;
  logic       demand_occupant_live;
  logic       list_occupant_live;
  logic       demand_blocks;
  logic       list_blocks;
  logic [5:0] target_word;
  logic       target_bank;
  logic       target_from_write_back;
  logic       issue;
  logic       write_back_write;
  logic       write_back_busy_next;
  logic       reserved_next;

  assign write_back_consumed = land_accept && land_from_write_back;
  assign write_back_can_write = write_back_valid && !init_wr_en && !(land_valid && land_from_write_back);
  assign issue_open = !init_wr_en && !(reserve && write_back_can_write);

  assign demand_from_write_back = write_back_valid && write_back_word == demand_word
                               && write_back_bank == current_bank;
  assign list_from_write_back = write_back_valid && write_back_word == list_target
                             && write_back_bank == list_bank_q;
  assign demand_occupant_live = (word_valid[demand_word[3:0]] && (word_dirty[demand_word[3:0]] || current_held))
                             || (land_valid && land_slot == demand_word[3:0] && land_from_write_back);
  always_comb begin
    list_occupant_live = land_valid && land_slot == list_target[3:0] && land_from_write_back;
    for (int k = 0; k < 16; k++)
      list_occupant_live = list_occupant_live
                        || (list_slot[k] && word_valid[k]
                            && (word_dirty[k] || (current_held && current_slot == 4'(k))));
  end
  assign demand_blocks = demand_from_write_back || current_bank == write_back_bank;
  assign list_blocks = list_load && (list_from_write_back || list_bank_q == write_back_bank);

  assign target_word = demand_load ? demand_word : list_target;
  assign target_bank = demand_load ? current_bank : list_bank_q;
  assign target_from_write_back = demand_load ? demand_from_write_back : list_from_write_back;
  assign issue = (demand_load || list_load) && issue_open;

  assign write_back_write = write_back_can_write && !(issue_open && (demand_load ? demand_blocks : list_blocks));
  assign write_back_busy_next = (write_back_valid && !write_back_write) || evict_possible;
  assign reserved_next = issue_open && write_back_busy_next
                      && (demand_load ? !demand_from_write_back && demand_occupant_live
                                      : list_load && !list_from_write_back && list_occupant_live);

  // bank ports
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [31:0] bank_wdata [2];
  logic [31:0] write_back_word_data;

  assign write_back_word_data = {1'b0, write_back_data[27:21], 1'b0, write_back_data[20:14],
                                 1'b0, write_back_data[13:7], 1'b0, write_back_data[6:0]};

  // the address follows a load target whenever the load may issue on the bank, because a bank
  // that neither reads nor writes ignores it, and that keeps the write-back compare out of it
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_comb begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_wdata[b] = write_back_word_data;
      if (init_wr_en) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_wdata[b] = init_wr_data;
      end
      else if (issue_open && (demand_load ? !demand_from_write_back && current_bank == 1'(b)
                                          : list_load && !list_from_write_back && list_bank_q == 1'(b)))
        bank_ce[b] = 1'b1;
      else if (write_back_write && write_back_bank == 1'(b)) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
      end
    end

    always_comb begin
      if (init_wr_en)
        bank_addr[b] = init_wr_addr;
      else if (issue_open && demand_load && current_bank == 1'(b))
        bank_addr[b] = {2'd0, demand_word};
      else if (issue_open && !demand_load && list_load && list_bank_q == 1'(b))
        bank_addr[b] = {2'd0, list_target};
      else
        bank_addr[b] = {2'd0, write_back_word};
    end

    sram_256x32 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  // sequencer registers
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      land_valid <= 1'b0;
      recent_valid <= 1'b0;
      reserve <= 1'b0;
      list_active <= 1'b0;
      list_index <= 4'd0;
    end
    else begin
      land_valid <= issue;
      recent_valid <= land_accept;
      reserve <= reserved_next;
      if (list_start) begin
        list_active <= 1'b1;
        list_index <= 4'd0;
      end
      else if (list_active && list_end)
        list_active <= 1'b0;
      else if (list_skip || (issue && !demand_load))
        list_index <= list_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      land_word <= target_word;
      land_bank <= target_bank;
      land_from_write_back <= target_from_write_back;
    end
    recent_word <= land_word;
    recent_bank <= land_bank;
    if (list_start) begin
      list_kind <= list_select;
      list_bank_q <= list_bank;
    end
  end

  // the list target and the word after it are registered ahead of the index, and the target's
  // slot also one-hot, to keep the list table and the slot select out of the bank port path
  logic [5:0] list_first;

  assign list_first = list_word(list_select, 4'd0);

  always_ff @(posedge clk) begin
    if (list_start) begin
      list_target <= list_first;
      list_slot <= 16'd1 << list_first[3:0];
      list_following <= list_word(list_select, 4'd1);
    end
    else if (!(list_active && list_end) && (list_skip || (issue && !demand_load))) begin
      list_target <= list_following;
      list_slot <= 16'd1 << list_following[3:0];
      list_following <= list_word(list_kind, list_index + 4'd2);
    end
  end

  // write-back register
  always_ff @(posedge clk) begin
    if (rst || clear)
      write_back_valid <= 1'b0;
    else if (evict)
      write_back_valid <= 1'b1;
    else if (write_back_write || write_back_consumed)
      write_back_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (evict) begin
      write_back_bank <= tag[land_slot][2];
      write_back_word <= {tag[land_slot][1:0], land_slot};
      write_back_data <= {contexts[{land_slot, 2'd3}], contexts[{land_slot, 2'd2}],
                          contexts[{land_slot, 2'd1}], contexts[{land_slot, 2'd0}]};
    end
  end

  // window words
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      word_valid <= 16'd0;
      word_dirty <= 16'd0;
    end
    else begin
      if (land_accept) begin
        word_valid[land_slot] <= 1'b1;
        word_dirty[land_slot] <= land_from_write_back;
      end
      if (update && !current_shared)
        word_dirty[current_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (land_accept) begin
      tag[land_slot] <= land_tag;
      for (int k = 0; k < 4; k++)
        contexts[{land_slot, 2'(k)}] <= land_data[7 * k +: 7];
    end
    if (update && !current_shared)
      contexts[current_index[5:0]] <= updated_context;
  end

  // shared contexts of the skip and layer flags
  always_ff @(posedge clk) begin
    if (init_wr_en && init_wr_addr[7:1] == 7'd0) begin
      for (int k = 0; k < 4; k++)
        shared[{init_wr_addr[0], 2'(k)}] <= init_wr_data[8 * k +: 7];
    end
    else if (update && current_shared)
      shared[current_index[2:0]] <= updated_context;
  end

  list_target_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !list_active || (list_target == list_word(list_kind, list_index) && list_slot == 16'd1 << list_target[3:0]));

  recent_is_present: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !demand || current_shared || demand_recent
    == (word_valid[demand_word[3:0]] && tag[demand_word[3:0]] == {current_bank, demand_word[5:4]}));

  write_back_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !evict || !write_back_valid || write_back_write || write_back_consumed);

  // context load bound
  logic [2:0] demand_wait;
  logic       demand_delayed;

  always_ff @(posedge clk) begin
    if (rst || !demand || current_shared) begin
      demand_wait <= 3'd0;
      demand_delayed <= 1'b0;
    end
    else begin
      if (demand_wait != 3'd7)
        demand_wait <= demand_wait + 3'd1;
      if (demand_load && !issue)
        demand_delayed <= 1'b1;
    end
  end

  context_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !demand || current_shared || demand_delayed || demand_wait <= 3'd2);

endmodule

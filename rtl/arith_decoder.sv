module arith_decoder
  import cabac_tables::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic       fire,
  input  logic       op_regular,
  input  logic       op_bypass,
  input  logic       op_bypass_pair,
  input  logic       op_terminate,
  input  logic [8:0] bits,

  input  logic [6:0] candidate0_context,
  input  logic       candidate0_valid,
  input  logic       candidate0_same,
  input  logic [6:0] candidate1_context,
  input  logic       candidate1_valid,
  input  logic       candidate1_same,

  output logic       bin_select,
  output logic       bin_inverted,
  output logic       bypass_first,
  output logic       bypass_second,
  output logic [3:0] consumed,
  output logic [6:0] updated_context,
  output logic       context_valid
);

  // the offset is held as range - offset - 1, so a regular bin compares it with rlps alone and
  // a least probable symbol only shifts it, with the new stream bits shifted in inverted. The
  // bypass bins read their own copies of range and gap, which halves the load on the registers
  // of the regular bin.
  logic [8:0]  range_q;
  logic [8:0]  gap;
  logic [8:0]  bypass_range;
  logic [8:0]  bypass_gap;
  logic [6:0]  current_context;
  logic [31:0] current_row;
  logic [11:0] current_shifts;
  logic [5:0]  state;
  logic        mps;

  assign state = current_context[5:0];

  // the mps reads as 0 while the context is missing, because the state is then taken from a
  // window word that may not have been loaded, and the parser's selects use it in every cycle
  assign mps = current_context[6] && context_valid;

  // a < b from a tree of less and equal pairs, so the compares in the loop take four levels
  // instead of a borrow chain
  function automatic logic less(input logic [10:0] a, input logic [10:0] b);
    logic [15:0] below;
    logic [15:0] equal;
    below = {5'd0, ~a & b};
    equal = {5'h1f, ~(a ^ b)};
    for (int level = 0; level < 4; level++) begin
      for (int k = 0; k < (8 >> level); k++) begin
        below[k] = below[2 * k + 1] || (equal[2 * k + 1] && below[2 * k]);
        equal[k] = equal[2 * k + 1] && equal[2 * k];
      end
    end
    less = below[0];
  endfunction

  // a - b with the borrows from a prefix tree
  function automatic logic [8:0] difference(input logic [8:0] a, input logic [8:0] b);
    logic [9:0] carry_generate;
    logic [9:0] carry_propagate;
    carry_generate = {a & ~b, 1'b1};
    carry_propagate = {~(a ^ b), 1'b0};
    for (int span = 1; span < 10; span = span * 2) begin
      for (int i = 9; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] || (carry_propagate[i] && carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] && carry_propagate[i - span];
      end
    end
    difference = ~(a ^ b) ^ carry_generate[8:0];
  endfunction

  // regular bin, with the quarter of the range kept one-hot beside it
  logic [3:0] quarter;
  logic [7:0] selected_lps;
  logic [2:0] lps_shift;
  logic [8:0] mps_gap;
  logic [8:0] mps_range;
  logic       is_lps;
  logic       mps_shift;
  logic [8:0] inverted_bits;

  // the compares and the differences are made for every quarter straight from the registers,
  // and the quarter selects their results
  always_comb begin
    selected_lps = 8'd0;
    lps_shift = 3'd0;
    is_lps = 1'b0;
    mps_shift = 1'b0;
    mps_gap = 9'd0;
    mps_range = 9'd0;
    for (int q = 0; q < 4; q++) begin
      selected_lps = selected_lps | ({8{quarter[q]}} & current_row[8 * q +: 8]);
      lps_shift = lps_shift | ({3{quarter[q]}} & current_shifts[3 * q +: 3]);
      is_lps = is_lps || (quarter[q] && less(11'(gap), 11'(current_row[8 * q +: 8])));
      mps_shift = mps_shift || (quarter[q] && less(11'(range_q[7:0]), 11'(current_row[8 * q +: 8])));
      mps_gap = mps_gap | ({9{quarter[q]}} & difference(gap, {1'b0, current_row[8 * q +: 8]}));
      mps_range = mps_range | ({9{quarter[q]}} & difference(range_q, {1'b0, current_row[8 * q +: 8]}));
    end
  end

  assign inverted_bits = ~bits;

  logic [8:0] lps_range;
  logic [8:0] lps_gap;
  logic [8:0] renormalized_range;
  logic [8:0] renormalized_gap;
  logic [3:0] regular_consumed;

  assign lps_range = {1'b0, selected_lps} << lps_shift;
  assign lps_gap = (gap << lps_shift) | (inverted_bits >> (4'd9 - {1'b0, lps_shift}));
  assign renormalized_range = mps_shift ? {mps_range[7:0], 1'b0} : mps_range;
  assign renormalized_gap = mps_shift ? {mps_gap[7:0], inverted_bits[8]} : mps_gap;
  assign regular_consumed = is_lps ? {1'b0, lps_shift} : {3'd0, mps_shift};

  // state transition for either outcome
  logic [6:0] after_mps;
  logic [6:0] after_lps;

  assign after_mps = {mps, next_mps(state)};
  assign after_lps = {mps ^ (state == 6'd0), next_lps(state)};
  assign updated_context = is_lps ? after_lps : after_mps;

  // bypass bins, the second computed for both outcomes of the first. The bins compare the gap
  // with the range before the stream bits arrive, and the bits enter only the last levels.
  logic [8:0] keep_gap [2];
  logic       upper_less;
  logic       upper_equal;
  logic       pair_less;
  logic       pair_equal;
  logic       keep_less [2];
  logic       keep_equal [2];
  logic       take_second;
  logic       keep_second;

  for (genvar b = 0; b < 2; b++) begin : g_keep
    assign keep_gap[b] = difference({bypass_gap[7:0], 1'(b)}, bypass_range);
    assign keep_less[b] = less(11'(keep_gap[b]), 11'(bypass_range[8:1]));
    assign keep_equal[b] = keep_gap[b] == {1'b0, bypass_range[8:1]};
  end

  assign upper_less = less(11'(bypass_gap), 11'(bypass_range[8:1]));
  assign upper_equal = bypass_gap == {1'b0, bypass_range[8:1]};
  assign pair_less = less(11'(bypass_gap), 11'(bypass_range[8:2]));
  assign pair_equal = bypass_gap == {2'd0, bypass_range[8:2]};

  logic       bypass_first_bin;
  logic [8:0] bypass_first_gap;
  logic [8:0] bypass_less;
  logic [8:0] bypass_keep;
  logic [8:0] bypass_take;
  logic [8:0] bypass_keep_less;
  logic [8:0] bypass_take_less;
  logic       bypass_second_bin;
  logic [8:0] bypass_second_gap;

  assign bypass_first_bin = upper_less || (upper_equal && bits[8] && bypass_range[0]);
  assign bypass_less = keep_gap[inverted_bits[8]];
  assign bypass_first_gap = bypass_first_bin ? {bypass_gap[7:0], inverted_bits[8]} : bypass_less;

  assign take_second = pair_less
                    || (pair_equal && ((bits[8] && bypass_range[1])
                                    || (inverted_bits[8] == bypass_range[1] && bits[7] && bypass_range[0])));
  assign keep_second = keep_less[inverted_bits[8]]
                    || (keep_equal[inverted_bits[8]] && bits[7] && bypass_range[0]);

  assign bypass_keep = {bypass_less[7:0], inverted_bits[7]};
  assign bypass_take = {bypass_gap[6:0], inverted_bits[8], inverted_bits[7]};
  assign bypass_keep_less = difference(bypass_keep, bypass_range);
  assign bypass_take_less = difference(bypass_take, bypass_range);

  always_comb begin
    if (bypass_first_bin) begin
      bypass_second_bin = take_second;
      bypass_second_gap = bypass_second_bin ? bypass_take : bypass_take_less;
    end
    else begin
      bypass_second_bin = keep_second;
      bypass_second_gap = bypass_second_bin ? bypass_keep : bypass_keep_less;
    end
  end

  // terminating bin
  logic [8:0] terminate_range;
  logic [8:0] terminate_gap;
  logic       terminate_bin;
  logic       terminate_shift;

  assign terminate_range = range_q - 9'd2;
  assign terminate_gap = gap - 9'd2;
  assign terminate_bin = gap[8:1] == 8'd0;
  assign terminate_shift = !terminate_range[8];

  // the bin leaves as the outcome of the compare and the polarity that turns it into the bin,
  // to keep the xor with the mps out of the parser's selects, and a bypass operation returns
  // its first bin there
  assign bin_select = op_regular ? is_lps : (op_terminate ? terminate_bin : bypass_first_bin);
  assign bin_inverted = op_regular && mps;
  assign bypass_first = bypass_first_bin;
  assign bypass_second = bypass_second_bin;

  always_comb begin
    consumed = 4'd0;
    if (start)
      consumed = 4'd9;
    else if (op_regular)
      consumed = regular_consumed;
    else if (op_bypass)
      consumed = 4'd1;
    else if (op_bypass_pair)
      consumed = 4'd2;
    else if (op_terminate)
      consumed = {3'd0, !terminate_bin && terminate_shift};
    if (!fire && !start)
      consumed = 4'd0;
  end

  // range and gap of every operation but the regular bin, which selects last
  logic [8:0] other_range;
  logic [8:0] other_gap;
  logic       regular_fire;

  assign regular_fire = fire && op_regular;

  always_comb begin
    other_range = range_q;
    other_gap = gap;
    if (start) begin
      other_range = 9'd510;
      other_gap = 9'd509 - bits;
    end
    else if (fire && op_bypass)
      other_gap = bypass_first_gap;
    else if (fire && op_bypass_pair)
      other_gap = bypass_second_gap;
    else if (fire && op_terminate && !terminate_bin) begin
      if (terminate_shift) begin
        other_range = {terminate_range[7:0], 1'b0};
        other_gap = {terminate_gap[7:0], inverted_bits[8]};
      end
      else begin
        other_range = terminate_range;
        other_gap = terminate_gap;
      end
    end
  end

  logic [8:0] mps_next_range;
  logic [8:0] lps_next_range;
  logic [8:0] mps_next_gap;
  logic [8:0] lps_next_gap;

  always_comb begin
    mps_next_range = other_range;
    lps_next_range = other_range;
    mps_next_gap = other_gap;
    lps_next_gap = other_gap;
    if (rst) begin
      mps_next_range = 9'd510;
      lps_next_range = 9'd510;
      mps_next_gap = 9'd509;
      lps_next_gap = 9'd509;
    end
    else if (regular_fire) begin
      mps_next_range = renormalized_range;
      lps_next_range = lps_range;
      mps_next_gap = renormalized_gap;
      lps_next_gap = lps_gap;
    end
  end

  always_ff @(posedge clk) begin
    range_q <= is_lps ? lps_next_range : mps_next_range;
    gap <= is_lps ? lps_next_gap : mps_next_gap;
    bypass_range <= is_lps ? lps_next_range : mps_next_range;
    bypass_gap <= is_lps ? lps_next_gap : mps_next_gap;
    quarter <= is_lps ? 4'd1 << lps_next_range[7:6] : 4'd1 << mps_next_range[7:6];
  end

  // the next context is prepared for each outcome of the bin, which selects last, and a
  // candidate that is the current context takes its updated state
  logic       load;
  logic       one_on_mps;
  logic       one_on_lps;
  logic [6:0] mps_candidate;
  logic [6:0] lps_candidate;
  logic       mps_candidate_valid;
  logic       lps_candidate_valid;
  logic       mps_forward;
  logic       lps_forward;

  assign load = start || fire || !context_valid;
  assign one_on_mps = op_regular && mps;
  assign one_on_lps = op_regular && !mps;
  assign mps_candidate = one_on_mps ? candidate1_context : candidate0_context;
  assign lps_candidate = one_on_lps ? candidate1_context : candidate0_context;
  assign mps_candidate_valid = one_on_mps ? candidate1_valid : candidate0_valid;
  assign lps_candidate_valid = one_on_lps ? candidate1_valid : candidate0_valid;
  assign mps_forward = regular_fire && (one_on_mps ? candidate1_same : candidate0_same);
  assign lps_forward = regular_fire && (one_on_lps ? candidate1_same : candidate0_same);

  logic [6:0] mps_next_context;
  logic [6:0] lps_next_context;
  logic       mps_next_valid;
  logic       lps_next_valid;

  always_comb begin
    mps_next_context = current_context;
    lps_next_context = current_context;
    mps_next_valid = context_valid;
    lps_next_valid = context_valid;
    if (rst) begin
      mps_next_context = 7'd0;
      lps_next_context = 7'd0;
      mps_next_valid = 1'b0;
      lps_next_valid = 1'b0;
    end
    else if (load) begin
      mps_next_context = mps_forward ? after_mps : mps_candidate;
      lps_next_context = lps_forward ? after_lps : lps_candidate;
      mps_next_valid = mps_candidate_valid || mps_forward;
      lps_next_valid = lps_candidate_valid || lps_forward;
    end
  end

  always_ff @(posedge clk) begin
    current_context <= is_lps ? lps_next_context : mps_next_context;
    context_valid <= is_lps ? lps_next_valid : mps_next_valid;
  end

  // each quarter of the table is read from its own copy of the state, to keep the fan-out of
  // the state registers out of the loop
  logic [5:0] table_state [4];
  logic [5:0] next_state;

  assign next_state = is_lps ? lps_next_context[5:0] : mps_next_context[5:0];

  for (genvar q = 0; q < 4; q++) begin : g_table
    always_ff @(posedge clk) begin
      table_state[q] <= next_state;
    end

    assign current_row[8 * q +: 8] = 8'(rlps_row(table_state[q]) >> (9 * q));
    assign current_shifts[3 * q +: 3] = 3'(lps_shift_row(table_state[q]) >> (3 * q));
  end

endmodule

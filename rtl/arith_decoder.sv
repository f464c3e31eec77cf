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

  output logic       bin,
  output logic       bypass_first,
  output logic       bypass_second,
  output logic [3:0] consumed,
  output logic [6:0] updated_context,
  output logic       context_valid
);

  logic [8:0] range_q;
  logic [8:0] offset;
  logic [6:0] current_context;
  logic [35:0] current_row;
  logic [11:0] current_shifts;
  logic [5:0] state;
  logic       mps;

  assign state = current_context[5:0];
  assign mps = current_context[6];

  // regular bin: all four quarters in parallel
  logic [35:0] lps_row;
  logic [11:0] shift_row;
  logic [8:0]  lps_range [4];
  logic [8:0]  mps_range [4];
  logic [9:0]  lps_offset [4];
  logic [1:0]  quarter;

  assign lps_row = current_row;
  assign shift_row = current_shifts;
  assign quarter = range_q[7:6];

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign lps_range[q] = lps_row[9 * q +: 9];
    assign mps_range[q] = range_q - lps_range[q];
    assign lps_offset[q] = {1'b0, offset} + {1'b0, lps_range[q]} - {1'b0, range_q};
  end

  logic [8:0] selected_lps;
  logic [8:0] selected_mps;
  logic [9:0] selected_difference;
  logic [2:0] lps_shift;
  logic       is_lps;
  logic       mps_shift;
  logic [8:0] regular_range;
  logic [8:0] regular_offset;
  logic [3:0] regular_consumed;
  logic [8:0] lps_offset_shifted;
  logic [8:0] lps_range_shifted;
  logic [8:0] fill_bits;

  assign selected_lps = lps_range[quarter];
  assign selected_mps = mps_range[quarter];
  assign selected_difference = lps_offset[quarter];
  assign lps_shift = shift_row[3 * quarter +: 3];
  assign is_lps = !selected_difference[9];
  assign mps_shift = !selected_mps[8];

  assign fill_bits = bits >> (4'd9 - {1'b0, lps_shift});
  assign lps_offset_shifted = (selected_difference[8:0] << lps_shift) | fill_bits;
  assign lps_range_shifted = selected_lps << lps_shift;

  always_comb begin
    if (is_lps) begin
      regular_range = lps_range_shifted;
      regular_offset = lps_offset_shifted;
      regular_consumed = {1'b0, lps_shift};
    end
    else if (mps_shift) begin
      regular_range = {selected_mps[7:0], 1'b0};
      regular_offset = {offset[7:0], bits[8]};
      regular_consumed = 4'd1;
    end
    else begin
      regular_range = selected_mps;
      regular_offset = offset;
      regular_consumed = 4'd0;
    end
  end

  // state transition for either outcome
  logic [6:0] after_mps;
  logic [6:0] after_lps;
  logic [6:0] after_zero;
  logic [6:0] after_one;

  assign after_mps = {mps, next_mps(state)};
  assign after_lps = {mps ^ (state == 6'd0), next_lps(state)};
  assign after_zero = mps ? after_lps : after_mps;
  assign after_one = mps ? after_mps : after_lps;
  assign updated_context = is_lps ? after_lps : after_mps;

  // bypass bins, the second computed for both outcomes of the first
  logic [9:0] bypass_shifted;
  logic [9:0] bypass_shifted_less;
  logic       bypass_first_bin;
  logic [8:0] bypass_first_offset;
  logic [9:0] bypass_keep;
  logic [9:0] bypass_keep_less;
  logic [9:0] bypass_take;
  logic [9:0] bypass_take_less;
  logic       bypass_second_bin;
  logic [8:0] bypass_second_offset;

  assign bypass_shifted = {offset, bits[8]};
  assign bypass_shifted_less = bypass_shifted - {1'b0, range_q};
  assign bypass_first_bin = !bypass_shifted_less[9];
  assign bypass_first_offset = bypass_first_bin ? bypass_shifted_less[8:0] : bypass_shifted[8:0];

  assign bypass_keep = {bypass_shifted[8:0], bits[7]};
  assign bypass_keep_less = bypass_keep - {1'b0, range_q};
  assign bypass_take = {bypass_shifted_less[8:0], bits[7]};
  assign bypass_take_less = bypass_take - {1'b0, range_q};

  always_comb begin
    if (bypass_first_bin) begin
      bypass_second_bin = !bypass_take_less[9];
      bypass_second_offset = bypass_second_bin ? bypass_take_less[8:0] : bypass_take[8:0];
    end
    else begin
      bypass_second_bin = !bypass_keep_less[9];
      bypass_second_offset = bypass_second_bin ? bypass_keep_less[8:0] : bypass_keep[8:0];
    end
  end

  // terminating bin
  logic [8:0] terminate_range;
  logic       terminate_bin;
  logic       terminate_shift;

  assign terminate_range = range_q - 9'd2;
  assign terminate_bin = offset >= terminate_range;
  assign terminate_shift = !terminate_range[8];

  // results
  assign bin = op_terminate ? terminate_bin : is_lps ^ mps;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      range_q <= 9'd510;
      offset <= 9'd0;
    end
    else if (start) begin
      range_q <= 9'd510;
      offset <= bits;
    end
    else if (fire) begin
      if (op_regular) begin
        range_q <= regular_range;
        offset <= regular_offset;
      end
      else if (op_bypass)
        offset <= bypass_first_offset;
      else if (op_bypass_pair)
        offset <= bypass_second_offset;
      else if (op_terminate && !terminate_bin) begin
        if (terminate_shift) begin
          range_q <= {terminate_range[7:0], 1'b0};
          offset <= {offset[7:0], bits[8]};
        end
        else
          range_q <= terminate_range;
      end
    end
  end

  // the next context and its table row are prepared for both outcomes, so the bin is the
  // last select and the table stays out of the loop, and a candidate that is the current
  // context takes its updated state
  logic [6:0]  candidate0;
  logic [6:0]  candidate1;
  logic [35:0] candidate0_row;
  logic [35:0] candidate1_row;
  logic [11:0] candidate0_shifts;
  logic [11:0] candidate1_shifts;
  logic [35:0] row_after_mps;
  logic [35:0] row_after_lps;
  logic [11:0] shifts_after_mps;
  logic [11:0] shifts_after_lps;
  logic [35:0] row0;
  logic [35:0] row1;
  logic [11:0] shifts0;
  logic [11:0] shifts1;

  assign candidate0 = candidate0_same ? after_zero : candidate0_context;
  assign candidate1 = candidate1_same ? after_one : candidate1_context;

  assign candidate0_row = rlps_row(candidate0_context[5:0]);
  assign candidate1_row = rlps_row(candidate1_context[5:0]);
  assign candidate0_shifts = lps_shift_row(candidate0_context[5:0]);
  assign candidate1_shifts = lps_shift_row(candidate1_context[5:0]);
  assign row_after_mps = rlps_row(after_mps[5:0]);
  assign row_after_lps = rlps_row(after_lps[5:0]);
  assign shifts_after_mps = lps_shift_row(after_mps[5:0]);
  assign shifts_after_lps = lps_shift_row(after_lps[5:0]);

  assign row0 = candidate0_same ? (mps ? row_after_lps : row_after_mps) : candidate0_row;
  assign row1 = candidate1_same ? (mps ? row_after_mps : row_after_lps) : candidate1_row;
  assign shifts0 = candidate0_same ? (mps ? shifts_after_lps : shifts_after_mps) : candidate0_shifts;
  assign shifts1 = candidate1_same ? (mps ? shifts_after_mps : shifts_after_lps) : candidate1_shifts;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_context <= 7'd0;
      context_valid <= 1'b0;
    end
    else if (fire && op_regular) begin
      current_context <= bin ? candidate1 : candidate0;
      context_valid <= bin ? (candidate1_valid || candidate1_same) : (candidate0_valid || candidate0_same);
    end
    else if (start || fire || !context_valid) begin
      current_context <= candidate0_context;
      context_valid <= candidate0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fire && op_regular) begin
      current_row <= bin ? row1 : row0;
      current_shifts <= bin ? shifts1 : shifts0;
    end
    else if (start || fire || !context_valid) begin
      current_row <= candidate0_row;
      current_shifts <= candidate0_shifts;
    end
  end

endmodule

module bitstream_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_slice_last,
  input  logic        marker_slice_last,
  output logic        take,

  input  logic [3:0]  consumed,

  output logic [8:0]  bits,
  output logic [6:0]  available,
  output logic        ready,
  output logic        end_seen
);

  logic [63:0] word_a;
  logic [63:0] word_b;
  logic        valid_a;
  logic        valid_b;
  logic [5:0]  position;
  logic [3:0]  lag;
  logic [9:0]  lag_select;

  logic [17:0] head;
  logic [6:0]  start;
  logic [8:0]  loaded;
  logic [8:0]  remaining;
  logic        shift_word;
  logic        next_valid_a;
  logic        next_valid_b;

  // the previous bin's consumption is applied one cycle late, so the bits of this bin start
  // lag bits into the head, which holds the 18 bits from the position on. The lag is also kept
  // one-hot for that select.
  always_comb begin
    bits = 9'd0;
    for (int k = 0; k < 10; k++)
      bits = bits | ({9{lag_select[k]}} & head[17 - k -: 9]);
  end

  assign start = {1'b0, position} + {3'd0, lag};
  assign loaded = {1'b0, valid_a && valid_b, valid_a && !valid_b, 6'd0};
  assign remaining = loaded - {2'd0, start};
  assign available = (!valid_a || remaining[8]) ? 7'd0 : (remaining[7] ? 7'd127 : remaining[6:0]);

  // refill
  assign shift_word = valid_a && start[6];
  assign next_valid_a = shift_word ? valid_b : valid_a;
  assign next_valid_b = shift_word ? 1'b0 : valid_b;
  assign take = head_valid && (!next_valid_a || !next_valid_b);

  // a bin takes at most 6 bits and the lag is at most 9, so 15 loaded bits past the position
  // always suffice and the decode enable needs no subtraction
  logic [5:0] next_position;
  logic [8:0] next_loaded;
  logic       next_end_seen;

  assign next_position = start[5:0];
  assign next_end_seen = end_seen || (take && head_slice_last) || marker_slice_last;

  always_comb begin
    if (!next_valid_a)
      next_loaded = take ? 9'd64 : 9'd0;
    else
      next_loaded = (next_valid_b || take) ? 9'd128 : 9'd64;
  end

  always_ff @(posedge clk) begin
    if (rst || clear)
      ready <= 1'b0;
    else
      ready <= next_end_seen || (next_loaded >= {3'd0, next_position} + 9'd15);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      position <= 6'd0;
      lag <= 4'd0;
      lag_select <= 10'd1;
      end_seen <= 1'b0;
    end
    else begin
      lag <= consumed;
      lag_select <= 10'd1 << consumed;
      position <= start[5:0];
      if (!next_valid_a) begin
        valid_a <= take;
        valid_b <= 1'b0;
      end
      else begin
        valid_a <= 1'b1;
        valid_b <= next_valid_b || take;
      end
      if ((take && head_slice_last) || marker_slice_last)
        end_seen <= 1'b1;
    end
  end

  // the head is shifted out of the next words, so the bits reach the recurrence straight from
  // registers
  logic [63:0]  next_word_a;
  logic [63:0]  next_word_b;
  logic [127:0] next_pair;
  logic [5:0]   head_position;

  assign next_word_a = (take && !next_valid_a) ? head_data : (shift_word ? word_b : word_a);
  assign next_word_b = (take && next_valid_a) ? head_data : word_b;
  assign next_pair = {next_word_a, next_word_b};
  assign head_position = (rst || clear) ? 6'd0 : next_position;

  always_ff @(posedge clk) begin
    word_a <= next_word_a;
    word_b <= next_word_b;
    head <= next_pair[127 - head_position -: 18];
  end

endmodule

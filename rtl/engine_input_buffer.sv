module engine_input_buffer (
  input  logic        clk,
  input  logic        rst,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_end,
  input  logic        push_slice_last,
  input  logic        push_empty,

  input  logic        flush,
  input  logic        take,
  input  logic        drain,

  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_slice_last,
  output logic        marker_slice_last,
  output logic        last_gone,
  output logic        empty,
  output logic        credit
);

  logic [63:0] data [8];
  logic [7:0]  word_end;
  logic [7:0]  word_slice_last;
  logic [7:0]  word_empty;
  logic [2:0]  read_pointer;
  logic [2:0]  write_pointer;
  logic [3:0]  count;

  logic head_present;
  logic head_marker;
  logic pop;
  logic pop_end;

  assign head_present = count != 4'd0;
  assign head_marker = head_present && word_empty[read_pointer];
  assign head_valid = head_present && !word_empty[read_pointer];
  assign head_data = data[read_pointer];
  assign head_slice_last = word_end[read_pointer] && word_slice_last[read_pointer];
  assign empty = !head_present;

  // an empty packet leaves as soon as it reaches the head
  assign pop = head_present && (head_marker || take || drain);
  assign pop_end = pop && word_end[read_pointer];
  assign marker_slice_last = pop && head_marker && head_slice_last;
  assign last_gone = pop_end && word_slice_last[read_pointer];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      data[write_pointer] <= push_data;
      word_end[write_pointer] <= push_end;
      word_slice_last[write_pointer] <= push_slice_last;
      word_empty[write_pointer] <= push_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      credit <= 1'b0;
    else
      credit <= pop_end;
  end

  // two credits of four words each, so eight entries always suffice
  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !push || count != 4'd8 || pop);

endmodule

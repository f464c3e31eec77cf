module axis_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  input  logic        idle_sent,
  input  logic        fifo_full,
  input  logic        fifo_stall,

  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic        wr_last,
  output logic        pending
);

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;

  logic        in_packet;
  logic [2:0]  payload_count;
  logic        discard;
  logic        header;
  logic        keep;
  logic        open_after;

  // port registers
  always_ff @(posedge clk) begin
    if (rst || core_rst)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= idle_sent && !fifo_full && !fifo_stall;
  end

  // a word taken during a core reset still counts for the framing
  always_ff @(posedge clk) begin
    if (rst)
      word_valid <= 1'b0;
    else
      word_valid <= s_axis_tvalid && s_axis_tready;
  end

  always_ff @(posedge clk) begin
    word_data <= s_axis_tdata;
    word_last <= s_axis_tlast;
  end

  // framing
  assign header = !in_packet;
  assign keep = !core_rst && !discard && (header || payload_count < 3'd4);
  assign open_after = word_valid ? !word_last : in_packet;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      payload_count <= '0;
    end
    else if (word_valid) begin
      in_packet <= !word_last;
      if (header)
        payload_count <= '0;
      else if (payload_count < 3'd4)
        payload_count <= payload_count + 3'd1;
    end
  end

  // a core reset empties the fifo, so the rest of a packet that it cut is dropped up to its tlast
  always_ff @(posedge clk) begin
    if (rst)
      discard <= 1'b0;
    else if (core_rst)
      discard <= open_after;
    else if (word_valid && word_last)
      discard <= 1'b0;
  end

  // fifo write
  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else
      wr_valid <= word_valid && keep;
  end

  // the fourth payload word closes the stored packet when the sender sends more
  always_ff @(posedge clk) begin
    wr_data <= word_data;
    wr_last <= word_last || (!header && payload_count == 3'd3);
  end

  assign pending = word_valid || wr_valid;

endmodule

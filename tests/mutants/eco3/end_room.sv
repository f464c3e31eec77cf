module end_room (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   engine_id,
  input  logic         pkt_valid,
  input  logic [63:0]  pkt_data,
  input  logic         pkt_head,
  input  logic [4:0]   pkt_channel,
  input  logic         pkt_end,
  input  logic         pkt_slice_last,
  input  logic         pkt_empty,
  input  logic         abort,
  input  logic         init_wr_en,
  input  logic [7:0]   init_wr_addr,
  input  logic [31:0]  init_wr_data,
  input  logic         init_done,
  input  logic         entry_ready
);

  logic [2:0] state;
  logic       aborted;
  logic [1:0] entry_count;
  logic       started = 1'b0;

  engine u_engine (
    .clk(clk),
    .rst(rst),
    .engine_id(engine_id),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_head(pkt_head),
    .pkt_channel(pkt_channel),
    .pkt_end(pkt_end),
    .pkt_slice_last(pkt_slice_last),
    .pkt_empty(pkt_empty),
    .abort(abort),
    .credit(),
    .done(),
    .active(),
    .init_wr_en(init_wr_en),
    .init_wr_addr(init_wr_addr),
    .init_wr_data(init_wr_data),
    .init_done(init_done),
    .entry_valid(),
    .entry_ready(entry_ready),
    .entry_data(),
    .entry_roi(),
    .entry_bg(),
    .state(state),
    .aborted(aborted),
    .entry_count(entry_count)
  );

  // the engine starts in reset, and every input is free after it
  always @(posedge clk)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (rst);
  end

  // an engine waiting in S_FINISH for entry room has aborted its slice
  always @(posedge clk) begin
    if (started && !rst)
      assert (!(state == 3'd4 && entry_count == 2'd2) || aborted);
  end

endmodule

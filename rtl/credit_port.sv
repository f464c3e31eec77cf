module credit_port #(
  parameter int ENGINES = 4
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       msg_valid,
  output logic       msg_ready,
  input  logic [2:0] msg_engine,
  input  logic       msg_idle,

  input  logic       fabric_clk,
  input  logic       fabric_rst,
  output logic       in_credit_valid,
  output logic [2:0] in_credit_engine,
  output logic       in_credit_idle,
  output logic       idle_sent
);

  logic               cross_ready;
  logic               cross_valid;
  logic [2:0]         cross_engine;
  logic               cross_idle;
  logic [ENGINES-1:0] announced;

  assign msg_ready = cross_ready && !rst;

  cdc_fifo #(
    .WIDTH(4)
  ) u_cross (
    .wr_clk(clk),
    .wr_rst(rst),
    .wr_valid(msg_valid),
    .wr_ready(cross_ready),
    .wr_data({msg_engine, msg_idle}),
    .rd_clk(fabric_clk),
    .rd_rst(fabric_rst),
    .rd_valid(cross_valid),
    .rd_ready(1'b1),
    .rd_data({cross_engine, cross_idle})
  );

  // port registers
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      in_credit_valid <= 1'b0;
      in_credit_engine <= '0;
      in_credit_idle <= 1'b0;
    end
    else begin
      in_credit_valid <= cross_valid;
      in_credit_engine <= cross_valid ? cross_engine : 3'd0;
      in_credit_idle <= cross_valid && cross_idle;
    end
  end

  // engines announced since the last reset
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst)
      announced <= '0;
    else
      for (int e = 0; e < ENGINES; e++)
        if (cross_valid && cross_idle && cross_engine == 3'(e))
          announced[e] <= 1'b1;
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst)
      idle_sent <= 1'b0;
    else
      idle_sent <= &announced;
  end

endmodule

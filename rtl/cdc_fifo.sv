module cdc_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  logic [WIDTH-1:0] entries [4];

  logic [2:0] wr_count;
  logic [2:0] wr_count_next;
  logic [2:0] wr_gray;
  logic [2:0] rd_gray_at_wr;

  logic [2:0] rd_count;
  logic [2:0] rd_count_next;
  logic [2:0] rd_gray;
  logic [2:0] wr_gray_at_rd;

  // write side
  assign wr_ready = wr_gray != {~rd_gray_at_wr[2:1], rd_gray_at_wr[0]};
  assign wr_count_next = wr_count + 3'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_valid && wr_ready)
      entries[wr_count[1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_count <= '0;
      wr_gray <= '0;
    end
    else if (wr_valid && wr_ready) begin
      wr_count <= wr_count_next;
      wr_gray <= wr_count_next ^ (wr_count_next >> 1);
    end
  end

  // read side
  assign rd_valid = rd_gray != wr_gray_at_rd;
  assign rd_data = entries[rd_count[1:0]];
  assign rd_count_next = rd_count + 3'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_count <= '0;
      rd_gray <= '0;
    end
    else if (rd_valid && rd_ready) begin
      rd_count <= rd_count_next;
      rd_gray <= rd_count_next ^ (rd_count_next >> 1);
    end
  end

  // pointer crossings
  for (genvar i = 0; i < 3; i++) begin : g_sync
    sync_bit u_sync_wr (
      .clk(rd_clk),
      .rst(rd_rst),
      .d(wr_gray[i]),
      .q(wr_gray_at_rd[i])
    );

    sync_bit u_sync_rd (
      .clk(wr_clk),
      .rst(wr_rst),
      .d(rd_gray[i]),
      .q(rd_gray_at_wr[i])
    );
  end

endmodule

module ingress_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        almost_full,
  output logic        stall,
  output logic        active,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready
);

  // four more words can still arrive from the port after tready falls
  localparam int FULL_LEVEL = 124;

  logic [6:0]   wr_addr;
  logic [6:0]   rd_addr;
  logic [7:0]   count;
  logic [127:0] last_bits;
  logic [63:0]  ram_rdata;
  logic         read_pending;
  logic         read_last;
  logic [3:0]   wait_count;
  logic         cross_ready;
  logic         read_wanted;
  logic         read;

  // the write goes first, and a read starts only when the crossing has room and no read is in flight, so
  // its data always fits there one cycle later
  assign read_wanted = count != 8'd0 && !read_pending && cross_ready;
  assign read = read_wanted && !in_valid;

  sram_128x64 u_ram (
    .clk(wr_clk),
    .ce(in_valid || read),
    .we(in_valid),
    .addr(in_valid ? wr_addr : rd_addr),
    .wdata(in_data),
    .rdata(ram_rdata)
  );

  always_ff @(posedge wr_clk) begin
    if (in_valid)
      last_bits[wr_addr] <= in_last;
  end

  always_ff @(posedge wr_clk) begin
    if (read)
      read_last <= last_bits[rd_addr];
  end

  // pointers and level
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_addr <= '0;
      rd_addr <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end
    else begin
      if (in_valid)
        wr_addr <= wr_addr + 7'd1;
      if (read)
        rd_addr <= rd_addr + 7'd1;
      if (in_valid)
        count <= count + 8'd1;
      else if (read)
        count <= count - 8'd1;
      read_pending <= read;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst)
      almost_full <= 1'b0;
    else
      almost_full <= count >= 8'(FULL_LEVEL);
  end

  // read starvation
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wait_count <= '0;
      stall <= 1'b0;
    end
    else begin
      if (read_wanted && in_valid)
        wait_count <= wait_count + {3'd0, wait_count != 4'd8};
      else
        wait_count <= '0;
      stall <= read_wanted && in_valid && wait_count == 4'd7;
    end
  end

  assign active = count != 8'd0 || read_pending;

  cdc_fifo #(
    .WIDTH(65)
  ) u_cross (
    .wr_clk(wr_clk),
    .wr_rst(wr_rst),
    .wr_valid(read_pending),
    .wr_ready(cross_ready),
    .wr_data({read_last, ram_rdata}),
    .rd_clk(rd_clk),
    .rd_rst(rd_rst),
    .rd_valid(out_valid),
    .rd_ready(out_ready),
    .rd_data({out_last, out_data})
  );

endmodule

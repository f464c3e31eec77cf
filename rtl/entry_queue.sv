module entry_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [127:0] wr_data,
  output logic         q_valid,
  input  logic         q_ready,
  output logic [127:0] q_data,
  output logic         active
);

  // ring pointers with a wrap bit, entry i in bank i[0] at word i[8:1]
  logic [9:0] write_ptr;
  logic [9:0] commit_ptr;
  logic [9:0] read_ptr;
  logic [9:0] capture_ptr;

  logic         hold_valid;
  logic [127:0] hold_data;
  logic         fetch_valid;
  logic         fetch_bank;
  logic         out_valid;
  logic [127:0] out_data;
  logic         spare_valid;
  logic         spare_select;
  logic [127:0] spare_data;
  logic         ready_reg;

  logic         push;
  logic         read_issue;
  logic         write_direct;
  logic         write_held;
  logic         capture;
  logic         capture_fail;
  logic [9:0]   ring_used;
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [1:0]   bank_write_hold;
  logic [1:0]   bank_read;
  logic [1:0]   bank_write_direct;
  logic [7:0]   bank_addr [2];
  logic [127:0] bank_wdata [2];
  logic [127:0] bank_rdata [2];
  logic [127:0] fetch_data;

  assign push = wr_valid & ready_reg;
  assign wr_ready = ready_reg;
  assign q_valid = out_valid;
  assign q_data = out_data;

  // read side
  // a read is issued while the spare register is empty, even if both buffer places may be taken when its
  // data arrives. If neither entry has left by then, the data is dropped and the entry read again. This
  // passes one entry a cycle through a two-entry buffer.
  assign read_issue = (read_ptr != commit_ptr) & ~spare_valid;
  assign capture = fetch_valid & (~spare_valid | q_ready);
  assign capture_fail = fetch_valid & spare_valid & ~q_ready;

  // write side
  // the held write always drains in the next cycle, because the read of that cycle is on the other bank
  assign write_held = push & read_issue & (read_ptr[0] == write_ptr[0]);
  assign write_direct = push & ~write_held;

  // bank ports
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = read_issue & (read_ptr[0] == 1'(b));
      bank_write_hold[b] = hold_valid & (commit_ptr[0] == 1'(b));
      bank_write_direct[b] = write_direct & (write_ptr[0] == 1'(b));
      bank_we[b] = bank_write_hold[b] | bank_write_direct[b];
      bank_ce[b] = bank_we[b] | bank_read[b];
      if (bank_read[b]) begin
        bank_addr[b] = read_ptr[8:1];
      end else if (bank_write_hold[b]) begin
        bank_addr[b] = commit_ptr[8:1];
      end else begin
        bank_addr[b] = write_ptr[8:1];
      end
      if (bank_write_hold[b]) begin
        bank_wdata[b] = hold_data;
      end else begin
        bank_wdata[b] = wr_data;
      end
    end
  end

  sram_256x128 u_bank_even (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  sram_256x128 u_bank_odd (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  assign fetch_data = fetch_bank ? bank_rdata[1] : bank_rdata[0];

  // pointers and flags
  assign ring_used = write_ptr - capture_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      commit_ptr <= '0;
      read_ptr <= '0;
      capture_ptr <= '0;
      hold_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_bank <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      // late selects pick between precomputed values rather than feed the carry chains
      if (push) begin
        write_ptr <= write_ptr + 10'd1;
      end
      if (write_held) begin
        commit_ptr <= write_ptr;
      end else if (push) begin
        commit_ptr <= write_ptr + 10'd1;
      end else begin
        commit_ptr <= write_ptr;
      end
      if (capture_fail) begin
        read_ptr <= capture_ptr;
      end else if (read_issue) begin
        read_ptr <= read_ptr + 10'd1;
      end
      if (capture) begin
        capture_ptr <= capture_ptr + 10'd1;
      end
      hold_valid <= write_held;
      fetch_valid <= read_issue;
      fetch_bank <= read_ptr[0];
      // ready lags a freed place by one cycle to keep q_ready off this path
      ready_reg <= ~ring_used[9] & ~(push & (ring_used == 10'd511));
    end
  end

  // loaded on every write, as it is only read in the cycle after a held one
  always_ff @(posedge clk) begin
    if (push) begin
      hold_data <= wr_data;
    end
  end

  // output buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      spare_select <= 1'b0;
    end else begin
      if (~out_valid | q_ready) begin
        out_valid <= spare_valid | capture;
      end
      if (spare_valid) begin
        spare_valid <= ~q_ready | capture;
        spare_select <= ~q_ready | capture;
      end else begin
        spare_valid <= capture & out_valid & ~q_ready;
        spare_select <= capture & out_valid & ~q_ready;
      end
    end
  end

  // spare_select copies spare_valid for the 128 data selects, which keeps the control fanout small
  always_ff @(posedge clk) begin
    if ((~out_valid | q_ready) & (spare_select | fetch_valid)) begin
      if (spare_select) begin
        out_data <= spare_data;
      end else begin
        out_data <= fetch_data;
      end
    end
    if (capture & out_valid) begin
      spare_data <= fetch_data;
    end
  end

  // the demux wake request covers the cycles with wr_valid
  assign active = out_valid | (write_ptr != capture_ptr);

  held_write_drains: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(hold_valid && read_issue && (read_ptr[0] == commit_ptr[0])));

  ring_not_overrun: assert property (@(posedge clk) disable iff (rst !== 1'b0) !ring_used[9] || ring_used == 10'd512);

endmodule

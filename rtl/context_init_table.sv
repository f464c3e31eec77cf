module context_init_table #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        abort,
  input  logic        request_valid,
  input  logic [2:0]  request_engine,
  input  logic [5:0]  request_qp,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_word,
  input  logic        write_last,
  output logic        write_step,
  output logic        out_valid,
  output logic [2:0]  out_engine,
  output logic [7:0]  out_addr,
  output logic [31:0] out_states,
  output logic        out_last,
  output logic        busy
);

  localparam int QUEUE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int DEPTH = 1 << QUEUE_BITS;

  // request queue
  logic [2:0]            queue_engine [DEPTH];
  logic [5:0]            queue_qp [DEPTH];
  logic [QUEUE_BITS-1:0] queue_head;
  logic [QUEUE_BITS-1:0] queue_tail;
  logic [QUEUE_BITS:0]   queue_count;
  logic                  push;
  logic                  pop;
  logic [QUEUE_BITS:0]   queue_count_next;

  // table port
  logic                  reading;
  logic                  writing;
  logic                  write_waiting;
  logic [QUEUE_BITS:0]   write_ahead;
  logic [7:0]            table_addr;
  logic [2:0]            read_engine;
  logic [5:0]            read_qp;
  logic                  read_final;
  logic                  port_free;
  logic                  start_write;
  logic                  start_init;
  logic [63:0]           rdata;

  // state pipeline
  logic                  fetch_valid;
  logic [2:0]            fetch_engine;
  logic [5:0]            fetch_qp;
  logic [7:0]            fetch_addr;
  logic                  fetch_last;
  logic                  pair_valid;
  logic [2:0]            pair_engine;
  logic [5:0]            pair_qp;
  logic [7:0]            pair_addr;
  logic                  pair_last;
  logic [63:0]           pair_word;
  logic                  scale_valid;
  logic [2:0]            scale_engine;
  logic [7:0]            scale_addr;
  logic                  scale_last;
  logic signed [14:0]    scale_low [4];
  logic signed [14:0]    scale_high [4];
  logic signed [14:0]    total [4];
  logic signed [10:0]    sum [4];
  logic [6:0]            pre [4];
  logic [31:0]           states;

  assign push = request_valid & ~abort;

  // scheduling
  // write_ahead counts the queued inits that were requested before the pending table write. The write
  // starts when they have all been read and the port is free, and later inits wait until it is done.
  assign read_final = reading & (table_addr == 8'hff);
  assign port_free = (~reading & ~writing) | read_final | (writing & write_last);
  assign start_write = port_free & write_waiting & (write_ahead == '0);
  assign start_init = port_free & (queue_count != '0) & ~start_write;
  assign pop = start_init;
  assign queue_count_next = queue_count + (QUEUE_BITS+1)'(push) - (QUEUE_BITS+1)'(pop);
  assign write_step = writing;

  always_ff @(posedge clk) begin
    if (rst | abort) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_head <= queue_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_engine[queue_tail] <= request_engine;
      queue_qp[queue_tail] <= request_qp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      writing <= 1'b0;
      write_waiting <= 1'b0;
      write_ahead <= '0;
      table_addr <= '0;
      read_engine <= '0;
      read_qp <= '0;
    end else begin
      if (start_init & ~abort) begin
        reading <= 1'b1;
        read_engine <= queue_engine[queue_head];
        read_qp <= queue_qp[queue_head];
      end else if (read_final | abort) begin
        reading <= 1'b0;
      end

      if (start_write) begin
        writing <= 1'b1;
        write_waiting <= 1'b0;
      end else if (writing & write_last) begin
        writing <= 1'b0;
      end
      if (write_request) begin
        write_waiting <= 1'b1;
      end

      if (abort) begin
        write_ahead <= '0;
      end else if (write_request) begin
        write_ahead <= queue_count_next;
      end else if (start_init & write_waiting) begin
        write_ahead <= write_ahead - 1'b1;
      end

      if (start_write) begin
        table_addr <= write_address;
      end else if (start_init) begin
        table_addr <= '0;
      end else if (reading | writing) begin
        table_addr <= table_addr + 1'b1;
      end
    end
  end

  sram_256x64 u_ram (
    .clk   (clk),
    .ce    (reading | writing),
    .we    (writing),
    .addr  (table_addr),
    .wdata (write_word),
    .rdata (rdata)
  );

  // pipeline valid bits
  always_ff @(posedge clk) begin
    if (rst | abort) begin
      fetch_valid <= 1'b0;
      pair_valid <= 1'b0;
      scale_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      fetch_valid <= reading;
      pair_valid <= fetch_valid;
      scale_valid <= pair_valid;
      out_valid <= scale_valid;
    end
  end

  // read data arrives in the cycle after the read
  always_ff @(posedge clk) begin
    fetch_engine <= read_engine;
    fetch_qp <= read_qp;
    fetch_addr <= table_addr;
    fetch_last <= read_final;
    if (fetch_valid) begin
      pair_word <= rdata;
    end
    pair_engine <= fetch_engine;
    pair_qp <= fetch_qp;
    pair_addr <= fetch_addr;
    pair_last <= fetch_last;
  end

  // m * qp + 16 n, split by the qp bits over two stages
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      scale_low[k] <= 15'($signed(pair_word[16*k+8 +: 8])) * 15'($signed({1'b0, pair_qp[2:0]}))
                    + (15'($signed(pair_word[16*k +: 8])) <<< 4);
      scale_high[k] <= 15'($signed(pair_word[16*k+8 +: 8])) * 15'($signed({1'b0, pair_qp[5:3]}));
    end
    scale_engine <= pair_engine;
    scale_addr <= pair_addr;
    scale_last <= pair_last;
  end

  // clip to 1..126 and split into mps and state
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      total[k] = scale_low[k] + (scale_high[k] <<< 3);
      sum[k] = total[k][14:4];
      if (sum[k] < 11'sd1) begin
        pre[k] = 7'd1;
      end else if (sum[k] > 11'sd126) begin
        pre[k] = 7'd126;
      end else begin
        pre[k] = sum[k][6:0];
      end
      states[8*k +: 8] = {1'b0, pre[k][6], pre[k][6] ? pre[k][5:0] : ~pre[k][5:0]};
    end
  end

  always_ff @(posedge clk) begin
    out_engine <= scale_engine;
    out_addr <= scale_addr;
    out_last <= scale_last;
    out_states <= states;
  end

  assign busy = reading | writing | write_waiting | (queue_count != '0) | fetch_valid | pair_valid | scale_valid
              | out_valid;

  queue_in_bounds: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push && !pop && queue_count == (QUEUE_BITS+1)'(ENGINES)));

endmodule

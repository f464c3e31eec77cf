module context_init #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     init_req_valid,
  input  logic [2:0]               init_req_engine,
  input  logic                     init_req_slice_type,
  input  logic [5:0]               init_req_qp,
  input  logic                     cfg_valid,
  output logic                     cfg_ready,
  input  logic [63:0]              cfg_data,
  input  logic                     cfg_head,
  input  logic                     cfg_end,
  output logic [ENGINES-1:0]       init_wr_en,
  output logic [ENGINES-1:0][7:0]  init_wr_addr,
  output logic [ENGINES-1:0][31:0] init_wr_data,
  output logic [ENGINES-1:0]       init_done,
  input  logic                     abort,
  output logic                     active
);

  localparam logic [1:0] TARGET_MAP = 2'd2;

  logic [1:0]  slice_map;
  logic        request_table;
  logic [5:0]  request_qp;

  // configuration buffer
  logic        packet_open;
  logic [1:0]  packet_target;
  logic [7:0]  packet_address;
  logic [1:0]  packet_map;
  logic [2:0]  packet_words;
  logic [63:0] packet_data [4];
  logic        write_busy;
  logic        ready_reg;
  logic        accept;
  logic        complete;
  logic [1:0]  complete_target;
  logic [1:0]  complete_map;
  logic [2:0]  complete_words;
  logic [1:0]  write_request;
  logic        write_step;
  logic        write_last;
  logic        write_busy_next;

  // table outputs
  logic [1:0]       table_write_step;
  logic [1:0]       table_valid;
  logic [2:0]       table_engine [2];
  logic [7:0]       table_addr [2];
  logic [31:0]      table_states [2];
  logic [1:0]       table_last;
  logic [1:0]       table_busy;
  logic [ENGINES-1:0] from_table0;
  logic [ENGINES-1:0] from_table1;
  logic [ENGINES-1:0] write_final;

  // requests
  assign request_table = slice_map[init_req_slice_type];
  assign request_qp = (init_req_qp > 6'd51) ? 6'd51 : init_req_qp;

  // packet capture
  assign accept = cfg_valid & ready_reg & ~abort;
  assign cfg_ready = ready_reg;
  assign complete = accept & cfg_end & (cfg_head | packet_open);
  assign complete_target = cfg_head ? cfg_data[61:60] : packet_target;
  assign complete_map = cfg_head ? cfg_data[1:0] : packet_map;

  always_comb begin
    if (cfg_head) begin
      complete_words = 3'd0;
    end else if (packet_words == 3'd4) begin
      complete_words = 3'd4;
    end else begin
      complete_words = packet_words + 3'd1;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : gen_write_request
    assign write_request[t] = complete & (complete_target == 2'(t)) & (complete_words != 3'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_map <= 2'b10;
      packet_open <= 1'b0;
      packet_words <= '0;
      write_busy <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      if (complete & (complete_target == TARGET_MAP)) begin
        slice_map <= complete_map;
      end

      if (abort) begin
        packet_open <= 1'b0;
      end else if (accept) begin
        packet_open <= ~cfg_end & (cfg_head | packet_open);
      end

      if (write_request != '0) begin
        packet_words <= complete_words;
      end else if (write_step) begin
        packet_words <= packet_words - 3'd1;
      end else if (accept & cfg_head) begin
        packet_words <= '0;
      end else if (accept & packet_open & (packet_words != 3'd4)) begin
        packet_words <= packet_words + 3'd1;
      end

      // ready_reg is a separate register because it must be low in reset
      write_busy <= write_busy_next;
      ready_reg <= ~write_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & cfg_head) begin
      packet_target <= cfg_data[61:60];
      packet_address <= cfg_data[55:48];
      packet_map <= cfg_data[1:0];
    end
    if (write_step) begin
      for (int w = 0; w < 3; w++) begin
        packet_data[w] <= packet_data[w + 1];
      end
    end else if (accept & ~cfg_head & packet_open & (packet_words != 3'd4)) begin
      packet_data[packet_words[1:0]] <= cfg_data;
    end
  end

  assign write_step = table_write_step != '0;
  assign write_last = (packet_words == 3'd1);
  assign write_busy_next = (write_request != '0) | (write_busy & ~(write_step & write_last));

  // tables
  context_init_table #(
    .ENGINES (ENGINES)
  ) u_table0 (
    .clk            (clk),
    .rst            (rst),
    .abort          (abort),
    .request_valid  (init_req_valid & ~request_table),
    .request_engine (init_req_engine),
    .request_qp     (request_qp),
    .write_request  (write_request[0]),
    .write_address  (packet_address),
    .write_word     (packet_data[0]),
    .write_last     (write_last),
    .write_step     (table_write_step[0]),
    .out_valid      (table_valid[0]),
    .out_engine     (table_engine[0]),
    .out_addr       (table_addr[0]),
    .out_states     (table_states[0]),
    .out_last       (table_last[0]),
    .busy           (table_busy[0])
  );

  context_init_table #(
    .ENGINES (ENGINES)
  ) u_table1 (
    .clk            (clk),
    .rst            (rst),
    .abort          (abort),
    .request_valid  (init_req_valid & request_table),
    .request_engine (init_req_engine),
    .request_qp     (request_qp),
    .write_request  (write_request[1]),
    .write_address  (packet_address),
    .write_word     (packet_data[0]),
    .write_last     (write_last),
    .write_step     (table_write_step[1]),
    .out_valid      (table_valid[1]),
    .out_engine     (table_engine[1]),
    .out_addr       (table_addr[1]),
    .out_states     (table_states[1]),
    .out_last       (table_last[1]),
    .busy           (table_busy[1])
  );

  // engine write ports
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      from_table0[e] = table_valid[0] & (table_engine[0] == 3'(e));
      from_table1[e] = table_valid[1] & (table_engine[1] == 3'(e));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (rst | abort) begin
        init_wr_en[e] <= 1'b0;
        write_final[e] <= 1'b0;
        init_done[e] <= 1'b0;
      end else begin
        init_wr_en[e] <= from_table0[e] | from_table1[e];
        write_final[e] <= (from_table0[e] & table_last[0]) | (from_table1[e] & table_last[1]);
        init_done[e] <= write_final[e];
      end
      if (from_table1[e]) begin
        init_wr_addr[e] <= table_addr[1];
        init_wr_data[e] <= table_states[1];
      end else if (from_table0[e]) begin
        init_wr_addr[e] <= table_addr[0];
        init_wr_data[e] <= table_states[0];
      end
    end
  end

  assign active = init_req_valid | cfg_valid | packet_open | write_busy | (table_busy != '0)
                | (init_wr_en != '0) | (write_final != '0) | (init_done != '0);

endmodule

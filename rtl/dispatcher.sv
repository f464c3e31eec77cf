module dispatcher #(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               fabric_rst,

  input  logic               in_valid,
  input  logic [63:0]        in_data,
  input  logic               in_last,
  output logic               in_ready,

  output logic [ENGINES-1:0] pkt_valid,
  output logic [63:0]        pkt_data,
  output logic               pkt_head,
  output logic [4:0]         pkt_channel,
  output logic               pkt_end,
  output logic               pkt_slice_last,
  output logic               pkt_empty,
  output logic               abort,
  input  logic [ENGINES-1:0] engine_credit,
  input  logic [ENGINES-1:0] engine_done,
  output logic [ENGINES-1:0] engine_wake,
  input  logic [ENGINES-1:0] engine_clock_on,

  output logic               init_req_valid,
  output logic [2:0]         init_req_engine,
  output logic               init_req_slice_type,
  output logic [5:0]         init_req_qp,
  output logic               cfg_valid,
  input  logic               cfg_ready,
  output logic [63:0]        cfg_data,
  output logic               cfg_head,
  output logic               cfg_end,
  output logic               init_wake,
  input  logic               init_clock_on,

  output logic               msg_valid,
  input  logic               msg_ready,
  output logic [2:0]         msg_engine,
  output logic               msg_idle
);

  typedef enum logic [1:0] {
    HEADER,
    FORWARD,
    CONFIG,
    DROP
  } mode_t;

  logic               flush;

  logic               head_valid;
  logic [63:0]        head_data;
  logic               head_last;
  logic               take;

  mode_t              mode;
  logic [2:0]         target;
  logic [ENGINES-1:0] target_select;
  logic [4:0]         target_channel;
  logic               target_slice_last;
  logic               header_pending;

  logic [1:0]         kind;
  logic [2:0]         engine;
  logic [ENGINES-1:0] select;
  logic               known;
  logic               first;
  logic               last;
  logic               is_data;
  logic               is_config;
  logic               start;
  logic               resume;
  logic               refuse;
  logic               at_header;
  logic               init_open;
  logic               cfg_free;
  logic               start_go;
  logic               config_go;
  logic               forward;
  logic               cfg_load;

  logic [ENGINES-1:0] busy;
  logic [ENGINES-1:0] announced;
  logic [2:0]         owed [ENGINES];
  logic [ENGINES-1:0] refund;
  logic [ENGINES-1:0] request;
  logic [2:0]         turn;
  logic [3:0]         candidate;
  logic               send;
  logic               fabric_rst_seen;
  logic               fabric_rst_old;
  logic               want_init;

  // a fabric reset empties the fifo and abandons the packet in progress, but engine states stay until
  // the engines report the abort with done
  assign flush = rst || fabric_rst;

  // head word
  assign in_ready = !head_valid || take;

  always_ff @(posedge clk) begin
    if (flush)
      head_valid <= 1'b0;
    else if (in_ready)
      head_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) begin
      head_data <= in_data;
      head_last <= in_last;
    end
  end

  // header decoding
  assign kind = head_data[63:62];
  assign engine = head_data[61:59];
  assign first = head_data[53];
  assign last = head_data[52];

  for (genvar e = 0; e < ENGINES; e++) begin : g_select
    assign select[e] = engine == 3'(e);
  end

  assign known = |select;
  assign is_data = kind == 2'd0;
  assign is_config = kind == 2'd1 && head_data[61:60] != 2'd3;
  assign start = is_data && known && first && !(|(select & busy)) && !head_last;
  assign resume = is_data && known && !first && |(select & busy);
  assign refuse = is_data && known && !start && !resume;

  // a first packet waits at the head until the engine and context_init have their clocks
  assign at_header = head_valid && mode == HEADER;
  assign init_open = init_wake && init_clock_on;
  assign cfg_free = !cfg_valid || cfg_ready;
  assign start_go = at_header && start && |(select & engine_wake & engine_clock_on) && init_open && !cfg_valid;
  assign config_go = at_header && is_config && init_open && cfg_free;

  always_comb begin
    case (mode)
      HEADER: begin
        if (start)
          take = start_go;
        else if (is_config)
          take = config_go;
        else
          take = head_valid;
      end
      CONFIG: take = head_valid && init_open && cfg_free;
      default: take = head_valid;
    endcase
  end

  assign forward = take && (mode == FORWARD || (mode == HEADER && resume && head_last));
  assign cfg_load = take && (mode == CONFIG || (mode == HEADER && is_config));

  // packet state
  always_ff @(posedge clk) begin
    if (flush) begin
      mode <= HEADER;
      header_pending <= 1'b0;
    end
    else if (take) begin
      if (head_last)
        mode <= HEADER;
      else if (mode == HEADER && (start || resume))
        mode <= FORWARD;
      else if (mode == HEADER && is_config)
        mode <= CONFIG;
      else if (mode == HEADER)
        mode <= DROP;
      header_pending <= mode == HEADER && start;
    end
  end

  always_ff @(posedge clk) begin
    if (take && mode == HEADER) begin
      target <= engine;
      target_select <= select;
      target_channel <= head_data[58:54];
      target_slice_last <= last;
    end
  end

  // engine packets
  always_ff @(posedge clk) begin
    if (flush)
      pkt_valid <= '0;
    else if (forward)
      pkt_valid <= mode == HEADER ? select : target_select;
    else
      pkt_valid <= '0;
  end

  always_ff @(posedge clk) begin
    if (forward) begin
      pkt_data <= head_data;
      pkt_head <= header_pending;
      pkt_channel <= target_channel;
      pkt_end <= head_last;
      pkt_slice_last <= head_last && (mode == HEADER ? last : target_slice_last);
      pkt_empty <= mode == HEADER;
    end
  end

  // the slice header word orders the initialization
  always_ff @(posedge clk) begin
    if (flush)
      init_req_valid <= 1'b0;
    else
      init_req_valid <= take && mode == FORWARD && header_pending;
  end

  always_ff @(posedge clk) begin
    if (take && mode == FORWARD && header_pending) begin
      init_req_engine <= target;
      init_req_slice_type <= head_data[63];
      init_req_qp <= head_data[61:56];
    end
  end

  // configuration words
  always_ff @(posedge clk) begin
    if (flush)
      cfg_valid <= 1'b0;
    else if (cfg_load)
      cfg_valid <= 1'b1;
    else if (cfg_ready)
      cfg_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      cfg_data <= head_data;
      cfg_head <= mode == HEADER;
      cfg_end <= head_last;
    end
  end

  // engine states
  always_ff @(posedge clk) begin
    if (rst)
      busy <= '0;
    else
      for (int e = 0; e < ENGINES; e++)
        if (start_go && select[e])
          busy[e] <= 1'b1;
        else if (engine_done[e])
          busy[e] <= 1'b0;
  end

  // credits owed to the sender, returned one message a cycle
  assign refund = take && mode == HEADER && refuse ? select : '0;

  for (genvar e = 0; e < ENGINES; e++) begin : g_owed
    always_ff @(posedge clk) begin
      if (flush)
        owed[e] <= '0;
      else
        owed[e] <= owed[e] + 3'(engine_credit[e]) + 3'(refund[e]) - 3'(send && msg_engine == 3'(e) && !msg_idle);
    end

    assign request[e] = !fabric_rst && (owed[e] != 3'd0 || (!busy[e] && !announced[e]));
  end

  // an engine's idle message goes out only after its credits, because the sender resets its count
  always_comb begin
    msg_valid = 1'b0;
    msg_engine = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      candidate = {1'b0, turn} + 4'(k);
      if (candidate >= 4'(ENGINES))
        candidate = candidate - 4'(ENGINES);
      for (int e = 0; e < ENGINES; e++) begin
        if (candidate == 4'(e) && request[e]) begin
          msg_valid = 1'b1;
          msg_engine = 3'(e);
        end
      end
    end
  end

  always_comb begin
    msg_idle = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      if (msg_engine == 3'(e))
        msg_idle = owed[e] == 3'd0;
  end
  assign send = msg_valid && msg_ready;

  always_ff @(posedge clk) begin
    if (rst)
      turn <= '0;
    else if (send)
      turn <= msg_engine == 3'(ENGINES - 1) ? 3'd0 : msg_engine + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (flush)
      announced <= '0;
    else
      for (int e = 0; e < ENGINES; e++)
        if (start_go && select[e])
          announced[e] <= 1'b0;
        else if (send && msg_idle && msg_engine == 3'(e))
          announced[e] <= 1'b1;
  end

  // abort one cycle after the wake requests rise, so every gated unit has its clock when it arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_rst_seen <= 1'b1;
      fabric_rst_old <= 1'b1;
      abort <= 1'b0;
    end
    else begin
      fabric_rst_seen <= fabric_rst;
      fabric_rst_old <= fabric_rst_seen;
      abort <= fabric_rst_seen && !fabric_rst_old;
    end
  end

  // wake requests
  always_ff @(posedge clk) begin
    if (rst)
      engine_wake <= '0;
    else
      for (int e = 0; e < ENGINES; e++)
        engine_wake[e] <= busy[e] || (at_header && start && select[e]) || fabric_rst;
  end

  assign want_init = (at_header && (start || is_config)) || mode == CONFIG || header_pending || cfg_valid || init_req_valid || fabric_rst;

  always_ff @(posedge clk) begin
    if (rst)
      init_wake <= 1'b0;
    else
      init_wake <= want_init;
  end

endmodule

module dingle_ed #(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         in_credit_valid,
  output logic [2:0]   in_credit_engine,
  output logic         in_credit_idle,

  output logic [127:0] roi_q_data,
  output logic         roi_q_valid,
  input  logic         roi_q_ready,

  output logic [127:0] bg_q_data,
  output logic         bg_q_valid,
  input  logic         bg_q_ready,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_rst;
  logic core_fabric_rst;
  logic core_either_rst;
  logic core_gate_force;
  logic fabric_rst;
  logic fabric_core_rst;
  logic fabric_either_rst;
  logic fabric_gate_force;

  logic        rx_wr_valid;
  logic [63:0] rx_wr_data;
  logic        rx_wr_last;
  logic        rx_pending;
  logic        fifo_almost_full;
  logic        fifo_stall;
  logic        fifo_active;
  logic        fifo_gate_on;
  logic        fifo_clk;
  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_last;
  logic        fifo_ready;

  logic        msg_valid;
  logic        msg_ready;
  logic [2:0]  msg_engine;
  logic        msg_idle;
  logic        idle_sent;

  logic [ENGINES-1:0] pkt_valid;
  logic [63:0]        pkt_data;
  logic               pkt_head;
  logic [4:0]         pkt_channel;
  logic               pkt_end;
  logic               pkt_slice_last;
  logic               pkt_empty;
  logic               abort;
  logic [ENGINES-1:0] engine_wake;
  logic [ENGINES-1:0] engine_gate_on;
  logic [ENGINES-1:0] engine_clk;
  logic [ENGINES-1:0] engine_credit;
  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_active;
  logic [ENGINES-1:0] credit_stage;
  logic [ENGINES-1:0] done_stage;

  logic [ENGINES-1:0] stage_pkt_valid;
  logic [63:0]        stage_pkt_data [ENGINES];
  logic [ENGINES-1:0] stage_pkt_head;
  logic [4:0]         stage_pkt_channel [ENGINES];
  logic [ENGINES-1:0] stage_pkt_end;
  logic [ENGINES-1:0] stage_pkt_slice_last;
  logic [ENGINES-1:0] stage_pkt_empty;
  logic [ENGINES-1:0] stage_abort;

  logic                      init_req_valid;
  logic [2:0]                init_req_engine;
  logic                      init_req_slice_type;
  logic [5:0]                init_req_qp;
  logic                      cfg_valid;
  logic                      cfg_ready;
  logic [63:0]               cfg_data;
  logic                      cfg_head;
  logic                      cfg_end;
  logic                      init_wake;
  logic                      init_gate_on;
  logic                      init_clk;
  logic                      init_active;
  logic [ENGINES-1:0]        init_wr_en;
  logic [ENGINES-1:0][7:0]   init_wr_addr;
  logic [ENGINES-1:0][31:0]  init_wr_data;
  logic [ENGINES-1:0]        init_done;

  logic [ENGINES-1:0]        entry_valid;
  logic [ENGINES-1:0]        entry_ready;
  logic [127:0]              entry_data [ENGINES];
  logic [ENGINES-1:0]        entry_roi;
  logic [ENGINES-1:0]        entry_bg;
  logic [ENGINES-1:0]        stage_entry_valid;
  logic [ENGINES-1:0][127:0] stage_entry_data;
  logic [ENGINES-1:0]        stage_entry_roi;
  logic [ENGINES-1:0]        stage_entry_bg;
  logic [ENGINES-1:0]        demux_ready;

  logic         roi_wr_valid;
  logic         roi_wr_ready;
  logic [127:0] roi_wr_data;
  logic         roi_wake;
  logic         roi_active;
  logic         roi_gate_on;
  logic         roi_clk;
  logic         bg_wr_valid;
  logic         bg_wr_ready;
  logic [127:0] bg_wr_data;
  logic         bg_wake;
  logic         bg_active;
  logic         bg_gate_on;
  logic         bg_clk;

  assign scan_out = '0;

  // resets
  reset_ctrl u_reset_ctrl (
    .clk(clk),
    .fabric_clk(fabric_clk),
    .rst_n(rst_n),
    .fabric_rst_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .core_rst(core_rst),
    .core_fabric_rst(core_fabric_rst),
    .core_either_rst(core_either_rst),
    .core_gate_force(core_gate_force),
    .fabric_rst(fabric_rst),
    .fabric_core_rst(fabric_core_rst),
    .fabric_either_rst(fabric_either_rst),
    .fabric_gate_force(fabric_gate_force)
  );

  // stream input
  axis_rx u_axis_rx (
    .clk(fabric_clk),
    .rst(fabric_rst),
    .core_rst(fabric_core_rst),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .idle_sent(idle_sent),
    .fifo_full(fifo_almost_full),
    .fifo_stall(fifo_stall),
    .wr_valid(rx_wr_valid),
    .wr_data(rx_wr_data),
    .wr_last(rx_wr_last),
    .pending(rx_pending)
  );

  // ingress fifo and its write side gate
  always_ff @(posedge fabric_clk) begin
    fifo_gate_on <= fabric_gate_force || rx_pending || fifo_active;
  end

  clock_gate u_fifo_gate (
    .clk(fabric_clk),
    .enable(fifo_gate_on),
    .test_enable(scan_en),
    .gated_clk(fifo_clk)
  );

  ingress_fifo u_fifo (
    .wr_clk(fifo_clk),
    .wr_rst(fabric_either_rst),
    .in_valid(rx_wr_valid),
    .in_data(rx_wr_data),
    .in_last(rx_wr_last),
    .almost_full(fifo_almost_full),
    .stall(fifo_stall),
    .active(fifo_active),
    .rd_clk(clk),
    .rd_rst(core_either_rst),
    .out_valid(fifo_valid),
    .out_data(fifo_data),
    .out_last(fifo_last),
    .out_ready(fifo_ready)
  );

  // credit return
  credit_port #(
    .ENGINES(ENGINES)
  ) u_credit_port (
    .clk(clk),
    .rst(core_either_rst),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg_engine(msg_engine),
    .msg_idle(msg_idle),
    .fabric_clk(fabric_clk),
    .fabric_rst(fabric_either_rst),
    .in_credit_valid(in_credit_valid),
    .in_credit_engine(in_credit_engine),
    .in_credit_idle(in_credit_idle),
    .idle_sent(idle_sent)
  );

  // dispatch
  dispatcher #(
    .ENGINES(ENGINES)
  ) u_dispatcher (
    .clk(clk),
    .rst(core_rst),
    .fabric_rst(core_fabric_rst),
    .in_valid(fifo_valid),
    .in_data(fifo_data),
    .in_last(fifo_last),
    .in_ready(fifo_ready),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .pkt_head(pkt_head),
    .pkt_channel(pkt_channel),
    .pkt_end(pkt_end),
    .pkt_slice_last(pkt_slice_last),
    .pkt_empty(pkt_empty),
    .abort(abort),
    .engine_credit(credit_stage),
    .engine_done(done_stage),
    .engine_wake(engine_wake),
    .engine_clock_on(engine_gate_on),
    .init_req_valid(init_req_valid),
    .init_req_engine(init_req_engine),
    .init_req_slice_type(init_req_slice_type),
    .init_req_qp(init_req_qp),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_data(cfg_data),
    .cfg_head(cfg_head),
    .cfg_end(cfg_end),
    .init_wake(init_wake),
    .init_clock_on(init_gate_on),
    .msg_valid(msg_valid),
    .msg_ready(msg_ready),
    .msg_engine(msg_engine),
    .msg_idle(msg_idle)
  );

  // context initialization
  always_ff @(posedge clk) begin
    init_gate_on <= core_gate_force || init_active || init_wake;
  end

  clock_gate u_init_gate (
    .clk(clk),
    .enable(init_gate_on),
    .test_enable(scan_en),
    .gated_clk(init_clk)
  );

  context_init #(
    .ENGINES(ENGINES)
  ) u_context_init (
    .clk(init_clk),
    .rst(core_rst),
    .init_req_valid(init_req_valid),
    .init_req_engine(init_req_engine),
    .init_req_slice_type(init_req_slice_type),
    .init_req_qp(init_req_qp),
    .cfg_valid(cfg_valid),
    .cfg_ready(cfg_ready),
    .cfg_data(cfg_data),
    .cfg_head(cfg_head),
    .cfg_end(cfg_end),
    .init_wr_en(init_wr_en),
    .init_wr_addr(init_wr_addr),
    .init_wr_data(init_wr_data),
    .init_done(init_done),
    .abort(abort),
    .active(init_active)
  );

  // engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    // middle band stage towards the engine
    always_ff @(posedge clk) begin
      if (core_rst) begin
        stage_pkt_valid[e] <= 1'b0;
        stage_abort[e] <= 1'b0;
      end
      else begin
        stage_pkt_valid[e] <= pkt_valid[e];
        stage_abort[e] <= abort;
      end
    end

    always_ff @(posedge clk) begin
      if (pkt_valid[e]) begin
        stage_pkt_data[e] <= pkt_data;
        stage_pkt_head[e] <= pkt_head;
        stage_pkt_channel[e] <= pkt_channel;
        stage_pkt_end[e] <= pkt_end;
        stage_pkt_slice_last[e] <= pkt_slice_last;
        stage_pkt_empty[e] <= pkt_empty;
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        credit_stage[e] <= 1'b0;
        done_stage[e] <= 1'b0;
      end
      else begin
        credit_stage[e] <= engine_credit[e];
        done_stage[e] <= engine_done[e];
      end
    end

    always_ff @(posedge clk) begin
      engine_gate_on[e] <= core_gate_force || engine_active[e] || engine_wake[e];
    end

    clock_gate u_gate (
      .clk(clk),
      .enable(engine_gate_on[e]),
      .test_enable(scan_en),
      .gated_clk(engine_clk[e])
    );

    engine u_engine (
      .clk(engine_clk[e]),
      .rst(core_rst),
      .engine_id(3'(e)),
      .pkt_valid(stage_pkt_valid[e]),
      .pkt_data(stage_pkt_data[e]),
      .pkt_head(stage_pkt_head[e]),
      .pkt_channel(stage_pkt_channel[e]),
      .pkt_end(stage_pkt_end[e]),
      .pkt_slice_last(stage_pkt_slice_last[e]),
      .pkt_empty(stage_pkt_empty[e]),
      .abort(stage_abort[e]),
      .credit(engine_credit[e]),
      .done(engine_done[e]),
      .active(engine_active[e]),
      .init_wr_en(init_wr_en[e]),
      .init_wr_addr(init_wr_addr[e]),
      .init_wr_data(init_wr_data[e]),
      .init_done(init_done[e]),
      .entry_valid(entry_valid[e]),
      .entry_ready(entry_ready[e]),
      .entry_data(entry_data[e]),
      .entry_roi(entry_roi[e]),
      .entry_bg(entry_bg[e])
    );

    // middle band stage towards the demux: one entry at half rate, so that both directions are registered
    assign entry_ready[e] = !stage_entry_valid[e];

    always_ff @(posedge clk) begin
      if (core_rst)
        stage_entry_valid[e] <= 1'b0;
      else if (stage_entry_valid[e])
        stage_entry_valid[e] <= !demux_ready[e];
      else
        stage_entry_valid[e] <= entry_valid[e];
    end

    always_ff @(posedge clk) begin
      if (entry_valid[e] && entry_ready[e]) begin
        stage_entry_data[e] <= entry_data[e];
        stage_entry_roi[e] <= entry_roi[e];
        stage_entry_bg[e] <= entry_bg[e];
      end
    end
  end

  // queues
  layer_demux #(
    .ENGINES(ENGINES)
  ) u_layer_demux (
    .clk(clk),
    .rst(core_rst),
    .entry_valid(stage_entry_valid),
    .entry_ready(demux_ready),
    .entry_data(stage_entry_data),
    .entry_roi(stage_entry_roi),
    .entry_bg(stage_entry_bg),
    .roi_wr_valid(roi_wr_valid),
    .roi_wr_ready(roi_wr_ready),
    .roi_wr_data(roi_wr_data),
    .bg_wr_valid(bg_wr_valid),
    .bg_wr_ready(bg_wr_ready),
    .bg_wr_data(bg_wr_data),
    .roi_wake(roi_wake),
    .bg_wake(bg_wake)
  );

  always_ff @(posedge clk) begin
    roi_gate_on <= core_gate_force || roi_active || roi_wake;
  end

  clock_gate u_roi_gate (
    .clk(clk),
    .enable(roi_gate_on),
    .test_enable(scan_en),
    .gated_clk(roi_clk)
  );

  entry_queue u_roi_queue (
    .clk(roi_clk),
    .rst(core_rst),
    .wr_valid(roi_wr_valid),
    .wr_ready(roi_wr_ready),
    .wr_data(roi_wr_data),
    .q_valid(roi_q_valid),
    .q_ready(roi_q_ready),
    .q_data(roi_q_data),
    .active(roi_active)
  );

  always_ff @(posedge clk) begin
    bg_gate_on <= core_gate_force || bg_active || bg_wake;
  end

  clock_gate u_bg_gate (
    .clk(clk),
    .enable(bg_gate_on),
    .test_enable(scan_en),
    .gated_clk(bg_clk)
  );

  entry_queue u_bg_queue (
    .clk(bg_clk),
    .rst(core_rst),
    .wr_valid(bg_wr_valid),
    .wr_ready(bg_wr_ready),
    .wr_data(bg_wr_data),
    .q_valid(bg_q_valid),
    .q_ready(bg_q_ready),
    .q_data(bg_q_data),
    .active(bg_active)
  );

endmodule

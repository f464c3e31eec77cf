module layer_demux #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [ENGINES-1:0]        entry_valid,
  output logic [ENGINES-1:0]        entry_ready,
  input  logic [ENGINES-1:0][127:0] entry_data,
  input  logic [ENGINES-1:0]        entry_roi,
  input  logic [ENGINES-1:0]        entry_bg,
  output logic                      roi_wr_valid,
  input  logic                      roi_wr_ready,
  output logic [127:0]              roi_wr_data,
  output logic                      bg_wr_valid,
  input  logic                      bg_wr_ready,
  output logic [127:0]              bg_wr_data,
  output logic                      roi_wake,
  output logic                      bg_wake
);

  // lowest request above the last grant, else the lowest request
  function automatic logic [ENGINES-1:0] round_robin(input logic [ENGINES-1:0] request,
                                                      input logic [ENGINES-1:0] last);
    logic [ENGINES-1:0] above;
    logic [ENGINES-1:0] masked;
    above = ~((last - ENGINES'(1)) | last);
    masked = request & above;
    if (masked != '0) begin
      round_robin = masked & (~masked + ENGINES'(1));
    end else begin
      round_robin = request & (~request + ENGINES'(1));
    end
  endfunction

  logic [ENGINES-1:0]        slot_valid;
  logic [ENGINES-1:0][127:0] slot_data;
  logic [ENGINES-1:0]        slot_roi;
  logic [ENGINES-1:0]        slot_bg;
  logic [ENGINES-1:0]        last_both;
  logic [ENGINES-1:0]        last_roi;
  logic [ENGINES-1:0]        last_bg;

  logic               roi_open;
  logic               bg_open;
  logic [ENGINES-1:0] both_request;
  logic [ENGINES-1:0] roi_request;
  logic [ENGINES-1:0] bg_request;
  logic               both_go;
  logic [ENGINES-1:0] both_grant;
  logic [ENGINES-1:0] roi_grant;
  logic [ENGINES-1:0] bg_grant;
  logic [127:0]       roi_select;
  logic [127:0]       bg_select;

  // one held entry per engine
  assign entry_ready = ~slot_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~(roi_grant | bg_grant)) | (entry_valid & ~slot_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (entry_valid[e] & ~slot_valid[e]) begin
        slot_data[e] <= entry_data[e];
        slot_roi[e] <= entry_roi[e];
        slot_bg[e] <= entry_bg[e];
      end
    end
  end

  // arbitration
  // header and end entries take both queues in one cycle and are served ahead of single-queue entries,
  // to avoid waiting for two round robins to line up
  assign roi_open = ~roi_wr_valid | roi_wr_ready;
  assign bg_open = ~bg_wr_valid | bg_wr_ready;
  assign both_request = slot_valid & slot_roi & slot_bg;
  assign roi_request = slot_valid & slot_roi & ~slot_bg;
  assign bg_request = slot_valid & slot_bg & ~slot_roi;
  assign both_go = roi_open & bg_open & (both_request != '0);
  assign both_grant = both_go ? round_robin(both_request, last_both) : '0;

  always_comb begin
    if (both_go) begin
      roi_grant = both_grant;
      bg_grant = both_grant;
    end else begin
      roi_grant = roi_open ? round_robin(roi_request, last_roi) : '0;
      bg_grant = bg_open ? round_robin(bg_request, last_bg) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_both <= '0;
      last_roi <= '0;
      last_bg <= '0;
    end else begin
      if (both_go) begin
        last_both <= both_grant;
      end else begin
        if (roi_grant != '0) begin
          last_roi <= roi_grant;
        end
        if (bg_grant != '0) begin
          last_bg <= bg_grant;
        end
      end
    end
  end

  // queue write registers
  always_comb begin
    roi_select = '0;
    bg_select = '0;
    for (int e = 0; e < ENGINES; e++) begin
      roi_select = roi_select | ({128{roi_grant[e]}} & slot_data[e]);
      bg_select = bg_select | ({128{bg_grant[e]}} & slot_data[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      roi_wr_valid <= 1'b0;
      bg_wr_valid <= 1'b0;
    end else begin
      roi_wr_valid <= (roi_grant != '0) | (roi_wr_valid & ~roi_wr_ready);
      bg_wr_valid <= (bg_grant != '0) | (bg_wr_valid & ~bg_wr_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (roi_grant != '0) begin
      roi_wr_data <= roi_select;
    end
    if (bg_grant != '0) begin
      bg_wr_data <= bg_select;
    end
  end

  // queue clocks
  assign roi_wake = roi_wr_valid | ((slot_valid & slot_roi) != '0);
  assign bg_wake = bg_wr_valid | ((slot_valid & slot_bg) != '0);

endmodule

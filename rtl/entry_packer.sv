module entry_packer (
  input  logic         clk,
  input  logic         rst,

  input  logic [2:0]   engine_id,
  input  logic [4:0]   channel,

  input  logic         push_header,
  input  logic [30:0]  header_fields,
  input  logic         push_macroblock,
  input  logic [15:0]  address,
  input  logic [45:0]  macroblock_fields,
  input  logic         layer,
  input  logic         push_coefficients,
  input  logic [87:0]  coefficient_fields,
  input  logic         push_end,
  input  logic [15:0]  macroblock_count,
  input  logic         aborted,
  input  logic [31:0]  bin_count,

  output logic [1:0]   count,

  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [127:0] entry_data,
  output logic         entry_roi,
  output logic         entry_bg
);

  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_MACROBLOCK = 3'd1;
  localparam logic [2:0] KIND_COEFFICIENTS = 3'd2;
  localparam logic [2:0] KIND_END = 3'd7;

  // entry formats
  logic         push;
  logic [129:0] pushed;
  logic [127:0] entry;
  logic         to_roi;
  logic         to_bg;

  assign push = push_header || push_macroblock || push_coefficients || push_end;

  always_comb begin
    entry = '0;
    entry[127:123] = channel;
    entry[122:120] = engine_id;
    to_roi = 1'b1;
    to_bg = 1'b1;
    if (push_header) begin
      entry[119] = 1'b1;
      entry[116:114] = KIND_HEADER;
      entry[113:83] = header_fields;
    end
    else if (push_macroblock) begin
      entry[116:114] = KIND_MACROBLOCK;
      entry[113:98] = address;
      entry[97:52] = macroblock_fields;
      to_roi = layer;
      to_bg = !layer;
    end
    else if (push_coefficients) begin
      entry[116:114] = KIND_COEFFICIENTS;
      entry[113:98] = address;
      entry[97:90] = coefficient_fields[87:80];
      entry[79:0] = coefficient_fields[79:0];
      to_roi = layer;
      to_bg = !layer;
    end
    else begin
      entry[118] = 1'b1;
      entry[116:114] = KIND_END;
      entry[113:98] = macroblock_count;
      entry[97] = aborted;
      entry[96:65] = bin_count;
    end
  end

  assign pushed = {to_roi, to_bg, entry};

  // two-entry queue whose head is the output register
  logic [129:0] spare;
  logic         spare_valid;
  logic         pop;

  assign pop = entry_valid && entry_ready;
  assign count = 2'(entry_valid) + 2'(spare_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      spare_valid <= 1'b0;
    end
    else begin
      if (!entry_valid || pop) begin
        entry_valid <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end
      else if (push)
        spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!entry_valid || pop) begin
      if (spare_valid)
        {entry_roi, entry_bg, entry_data} <= spare;
      else if (push)
        {entry_roi, entry_bg, entry_data} <= pushed;
    end
    if (push && (spare_valid || (entry_valid && !pop)))
      spare <= pushed;
  end

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !push || count != 2'd2 || pop);

endmodule

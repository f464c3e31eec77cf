module neighbor_store (
  input  logic        clk,
  input  logic        rst,

  input  logic        setup,
  input  logic [7:0]  width,
  input  logic [15:0] first_mb,
  output logic        ready,

  input  logic        start,
  input  logic        advance,
  input  logic [30:0] record_right,
  input  logic [30:0] record_bottom,

  output logic        left_available,
  output logic        top_available,
  output logic [30:0] left_record,
  output logic [30:0] top_record,
  output logic [15:0] increments,
  output logic [1:0]  next_skip_increment,
  output logic [1:0]  next_layer_increment,
  output logic [15:0] address
);

  logic [8:0]  columns;
  logic [15:0] first_address;
  logic [7:0]  column;
  logic [8:0]  count;
  logic [30:0] next_top;
  logic        read_go;
  logic        read_capture;
  logic        read_bypass;
  logic [7:0]  read_column;
  logic        write_wait;
  logic        write_go;
  logic [7:0]  write_column;
  logic [30:0] snapshot;
  logic [63:0] line_rdata;

  always_ff @(posedge clk) begin
    if (setup) begin
      columns <= {width == 8'd0, width};
      first_address <= first_mb;
    end
  end

  // column of the first macroblock, by restoring division during the initialization
  logic [15:0] dividend;
  logic [8:0]  remainder;
  logic [4:0]  steps;
  logic [9:0]  trial;

  assign trial = {remainder, dividend[15]};
  assign ready = steps == 5'd0;

  always_ff @(posedge clk) begin
    if (rst)
      steps <= 5'd0;
    else if (setup) begin
      dividend <= first_mb;
      remainder <= 9'd0;
      steps <= 5'd16;
    end
    else if (!ready) begin
      dividend <= {dividend[14:0], 1'b0};
      remainder <= trial >= {1'b0, columns} ? 9'(trial - {1'b0, columns}) : trial[8:0];
      steps <= steps - 5'd1;
    end
  end

  // next macroblock, whose column and top availability are registered a macroblock ahead
  logic [7:0]  next_column;
  logic [7:0]  column_after;
  logic        next_left;
  logic        next_top_ok;
  logic [30:0] next_top_record;

  assign column_after = next_column_of(next_column);
  assign next_left = next_column != 8'd0;
  assign next_top_record = columns == 9'd1 ? record_bottom : next_top;

  // the first bin of the next macroblock needs these in the cycle of the end flag, and a
  // skipped macroblock ends three bins after it starts, so they are registered from the line
  // buffer word as it arrives
  logic [30:0] arriving_top;
  logic [30:0] early_top;
  logic [1:0]  layer_increment_now;

  assign arriving_top = read_capture ? (read_bypass ? snapshot : line_rdata[30:0]) : next_top;
  assign early_top = columns == 9'd1 ? record_bottom : arriving_top;
  assign layer_increment_now = 2'(next_left && record_right[1]) + 2'(next_top_ok && next_top_record[1]);

  always_ff @(posedge clk) begin
    next_skip_increment <= 2'(next_left && !record_right[0]) + 2'(next_top_ok && !early_top[0]);
    next_layer_increment <= 2'(next_left && record_right[1]) + 2'(next_top_ok && early_top[1]);
  end

  // increments that hold for a whole macroblock are computed as its records are loaded, to
  // keep them out of the context select
  function automatic logic [1:0] mvd_increment(input logic [6:0] total);
    mvd_increment = total < 7'd3 ? 2'd0 : (total <= 7'd32 ? 2'd1 : 2'd2);
  endfunction

  logic [6:0]  next_mvd_x;
  logic [6:0]  next_mvd_y;
  logic [15:0] next_increments;

  assign next_mvd_x = (next_left ? {1'b0, record_right[14:9]} : 7'd0)
                    + (next_top_ok ? {1'b0, next_top_record[14:9]} : 7'd0);
  assign next_mvd_y = (next_left ? {1'b0, record_right[20:15]} : 7'd0)
                    + (next_top_ok ? {1'b0, next_top_record[20:15]} : 7'd0);
  assign next_increments = {
    layer_increment_now,
    2'(next_left && record_right[2]) + 2'(next_top_ok && next_top_record[2]),
    mvd_increment(next_mvd_x),
    mvd_increment(next_mvd_y),
    next_left && !record_right[4],
    next_left && !record_right[6],
    next_top_ok && !next_top_record[5],
    next_top_ok && !next_top_record[6],
    next_top_ok && next_top_record[8:7] != 2'd0,
    next_left && record_right[8:7] != 2'd0,
    next_top_ok && next_top_record[8:7] == 2'd2,
    next_left && record_right[8:7] == 2'd2
  };

  // the word of the column after the next is read a cycle after each advance and the finished
  // macroblock is written a cycle later, and with one or two columns the word read is the one
  // about to be written, so it comes from the snapshot

  always_ff @(posedge clk) begin
    if (rst || setup) begin
      read_go <= 1'b0;
      read_capture <= 1'b0;
      write_wait <= 1'b0;
      write_go <= 1'b0;
    end
    else begin
      read_go <= start || advance;
      read_capture <= read_go;
      write_wait <= advance;
      write_go <= write_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      column <= remainder[7:0];
      next_column <= next_column_of(remainder[7:0]);
      next_top_ok <= columns == 9'd1;
      count <= 9'd0;
      address <= first_address;
      left_available <= 1'b0;
      top_available <= 1'b0;
      increments <= 16'd0;
      read_column <= next_column_of(remainder[7:0]);
      read_bypass <= 1'b0;
    end
    else if (advance) begin
      column <= next_column;
      next_column <= column_after;
      next_top_ok <= {1'b0, count} + 10'd2 >= {1'b0, columns};
      if (count != 9'd256)
        count <= count + 9'd1;
      address <= address + 16'd1;
      left_available <= next_left;
      top_available <= next_top_ok;
      left_record <= record_right;
      top_record <= next_top_record;
      increments <= next_increments;
      snapshot <= record_bottom;
      write_column <= column;
      read_column <= column_after;
      read_bypass <= columns <= 9'd2;
    end
    if (read_capture)
      next_top <= read_bypass ? snapshot : line_rdata[30:0];
  end

  function automatic logic [7:0] next_column_of(input logic [7:0] value);
    logic [8:0] stepped;
    stepped = {1'b0, value} + 9'd1;
    next_column_of = stepped == columns ? 8'd0 : stepped[7:0];
  endfunction

  sram_256x64 u_line (
    .clk(clk),
    .ce(read_go || write_go),
    .we(write_go),
    .addr(write_go ? write_column : read_column),
    .wdata({33'd0, snapshot}),
    .rdata(line_rdata)
  );

endmodule

module engine (
  input  logic         clk,
  input  logic         rst,
  input  logic [2:0]   engine_id,

  input  logic         pkt_valid,
  input  logic [63:0]  pkt_data,
  input  logic         pkt_head,
  input  logic [4:0]   pkt_channel,
  input  logic         pkt_end,
  input  logic         pkt_slice_last,
  input  logic         pkt_empty,
  input  logic         abort,
  output logic         credit,
  output logic         done,
  output logic         active,

  input  logic         init_wr_en,
  input  logic [7:0]   init_wr_addr,
  input  logic [31:0]  init_wr_data,
  input  logic         init_done,

  output logic         entry_valid,
  input  logic         entry_ready,
  output logic [127:0] entry_data,
  output logic         entry_roi,
  output logic         entry_bg
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_INIT,
    S_START,
    S_DECODE,
    S_FINISH,
    S_DRAIN,
    S_DONE
  } slice_state_t;

  slice_state_t state;
  logic         header_pending;
  logic         discard;
  logic         aborted;
  logic         last_seen;

  logic         slice_type;
  logic [5:0]   slice_qp;
  logic [7:0]   width;
  logic [15:0]  first_mb;
  logic [4:0]   channel;

  logic [31:0]  bin_count;
  logic [15:0]  macroblock_count;

  logic         slice_begin;

  assign slice_begin = state == S_IDLE && pkt_valid && pkt_head;

  // input buffer
  logic        buffer_push;
  logic        buffer_take;
  logic        buffer_drain;
  logic        buffer_flush;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_slice_last;
  logic        marker_slice_last;
  logic        last_gone;
  logic        buffer_empty;
  logic        feeding;

  // the slice header word is not stored, but a packet that ends with it leaves a marker so
  // that its credit and end flag take the usual path
  assign buffer_push = pkt_valid && (state == S_IDLE ? pkt_head : !discard) && (!pkt_head || pkt_end);
  assign buffer_flush = abort && state != S_IDLE;
  assign buffer_drain = state == S_DRAIN || state == S_DONE;
  assign feeding = state == S_INIT || state == S_START || state == S_DECODE;

  engine_input_buffer u_input_buffer (
    .clk(clk),
    .rst(rst),
    .push(buffer_push),
    .push_data(pkt_data),
    .push_end(pkt_end),
    .push_slice_last(pkt_slice_last),
    .push_empty(pkt_empty || pkt_head),
    .flush(buffer_flush),
    .take(buffer_take),
    .drain(buffer_drain),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_slice_last(head_slice_last),
    .marker_slice_last(marker_slice_last),
    .last_gone(last_gone),
    .empty(buffer_empty),
    .credit(credit)
  );

  // bitstream window
  logic [3:0] consumed;
  logic [8:0] bits;
  logic [6:0] available;
  logic       bits_ready;
  logic       end_seen;

  bitstream_window u_bitstream_window (
    .clk(clk),
    .rst(rst),
    .clear(slice_begin),
    .head_valid(head_valid && feeding),
    .head_data(head_data),
    .head_slice_last(head_slice_last),
    .marker_slice_last(marker_slice_last),
    .take(buffer_take),
    .consumed(consumed),
    .bits(bits),
    .available(available),
    .ready(bits_ready),
    .end_seen(end_seen)
  );

  // arithmetic decoder, parser and context window
  logic       start;
  logic       fire;
  logic       bin_select;
  logic       bin_inverted;
  logic       bypass_first;
  logic       bypass_second;
  logic [6:0] updated_context;
  logic       context_valid;

  logic       op_regular;
  logic       op_bypass;
  logic       op_bypass_pair;
  logic       op_terminate;
  logic [7:0] candidate0_index;
  logic       candidate0_bank;
  logic [7:0] candidate1_index;
  logic       candidate1_bank;
  logic [7:0] current_index;
  logic       current_bank;
  logic [6:0] candidate0_context;
  logic       candidate0_valid;
  logic       candidate0_same;
  logic [6:0] candidate1_context;
  logic       candidate1_valid;
  logic       candidate1_same;
  logic       list_start;
  logic [2:0] list_select;
  logic       list_bank;

  arith_decoder u_arith_decoder (
    .clk(clk),
    .rst(rst),
    .start(start),
    .fire(fire),
    .op_regular(op_regular),
    .op_bypass(op_bypass),
    .op_bypass_pair(op_bypass_pair),
    .op_terminate(op_terminate),
    .bits(bits),
    .candidate0_context(candidate0_context),
    .candidate0_valid(candidate0_valid),
    .candidate0_same(candidate0_same),
    .candidate1_context(candidate1_context),
    .candidate1_valid(candidate1_valid),
    .candidate1_same(candidate1_same),
    .bin_select(bin_select),
    .bin_inverted(bin_inverted),
    .bypass_first(bypass_first),
    .bypass_second(bypass_second),
    .consumed(consumed),
    .updated_context(updated_context),
    .context_valid(context_valid)
  );

  context_window u_context_window (
    .clk(clk),
    .rst(rst),
    .clear(slice_begin),
    .init_wr_en(init_wr_en),
    .init_wr_addr(init_wr_addr),
    .init_wr_data(init_wr_data),
    .candidate0_index(candidate0_index),
    .candidate0_bank(candidate0_bank),
    .candidate1_index(candidate1_index),
    .candidate1_bank(candidate1_bank),
    .candidate0_context(candidate0_context),
    .candidate0_valid(candidate0_valid),
    .candidate0_same(candidate0_same),
    .candidate1_context(candidate1_context),
    .candidate1_valid(candidate1_valid),
    .candidate1_same(candidate1_same),
    .current_index(current_index),
    .current_bank(current_bank),
    .current_valid(context_valid),
    .demand(state == S_DECODE && !context_valid),
    .update(fire && op_regular),
    .updated_context(updated_context),
    .list_start(list_start),
    .list_select(list_select),
    .list_bank(list_bank)
  );

  logic        left_available;
  logic        top_available;
  logic [30:0] left_record;
  logic [30:0] top_record;
  logic [15:0] increments;
  logic [1:0]  next_skip_increment;
  logic [1:0]  next_layer_increment;
  logic        macroblock_advance;
  logic [30:0] record_right;
  logic [30:0] record_bottom;
  logic        event_macroblock;
  logic        event_coefficients;
  logic        event_end_flag;
  logic        event_slice_end;
  logic [45:0] macroblock_fields;
  logic [87:0] coefficient_fields;
  logic [15:0] address;
  logic        neighbors_ready;

  syntax_parser u_syntax_parser (
    .clk(clk),
    .rst(rst),
    .clear(slice_begin),
    .slice_p(slice_type),
    .start(start),
    .fire(fire),
    .bin_select(bin_select),
    .bin_inverted(bin_inverted),
    .bypass_first(bypass_first),
    .bypass_second(bypass_second),
    .context_valid(context_valid),
    .left_available(left_available),
    .top_available(top_available),
    .left_record(left_record),
    .top_record(top_record),
    .increments(increments),
    .next_skip_increment(next_skip_increment),
    .next_layer_increment(next_layer_increment),
    .op_regular(op_regular),
    .op_bypass(op_bypass),
    .op_bypass_pair(op_bypass_pair),
    .op_terminate(op_terminate),
    .candidate0_index(candidate0_index),
    .candidate0_bank(candidate0_bank),
    .candidate1_index(candidate1_index),
    .candidate1_bank(candidate1_bank),
    .current_index(current_index),
    .current_bank(current_bank),
    .list_start(list_start),
    .list_select(list_select),
    .list_bank(list_bank),
    .macroblock_advance(macroblock_advance),
    .record_right(record_right),
    .record_bottom(record_bottom),
    .event_macroblock(event_macroblock),
    .event_coefficients(event_coefficients),
    .event_end_flag(event_end_flag),
    .event_slice_end(event_slice_end),
    .macroblock_fields(macroblock_fields),
    .coefficient_fields(coefficient_fields)
  );

  neighbor_store u_neighbor_store (
    .clk(clk),
    .rst(rst),
    .setup(slice_begin),
    .width(pkt_data[55:48]),
    .first_mb(pkt_data[47:32]),
    .ready(neighbors_ready),
    .start(start),
    .advance(macroblock_advance),
    .record_right(record_right),
    .record_bottom(record_bottom),
    .left_available(left_available),
    .top_available(top_available),
    .left_record(left_record),
    .top_record(top_record),
    .increments(increments),
    .next_skip_increment(next_skip_increment),
    .next_layer_increment(next_layer_increment),
    .address(address)
  );

  // a bin is committed one cycle after it is decoded, once it is known that it needed no bit
  // past the end of the slice
  logic       commit_fire;
  logic       commit_pair;
  logic [3:0] commit_consumed;
  logic [6:0] commit_available;
  logic       commit_end_seen;
  logic       truncated;
  logic       commit;

  always_ff @(posedge clk) begin
    if (rst || slice_begin)
      commit_fire <= 1'b0;
    else
      commit_fire <= fire;
    commit_pair <= op_bypass_pair;
    commit_consumed <= consumed;
    commit_available <= available;
    commit_end_seen <= end_seen;
  end

  assign truncated = commit_fire && commit_end_seen && {3'd0, commit_consumed} > commit_available;
  assign commit = commit_fire && !truncated;

  // decode enable
  logic [1:0] entry_count;
  logic       entry_room;
  logic       operation;

  assign entry_room = entry_count == 2'd0 || (entry_count == 2'd1 && !event_macroblock && !event_coefficients);
  assign operation = op_regular ? context_valid : (op_bypass || op_bypass_pair || op_terminate);
  assign fire = state == S_DECODE && operation && bits_ready && entry_room && !abort && !truncated;

  assign start = state == S_START && neighbors_ready && available >= 7'd9 && !abort;

  // entries
  logic push_header;
  logic push_macroblock;
  logic push_coefficients;
  logic push_end;

  assign push_header = header_pending;
  assign push_macroblock = state == S_DECODE && commit && event_macroblock;
  assign push_coefficients = state == S_DECODE && commit && event_coefficients;
  assign push_end = state == S_FINISH && entry_count != 2'd2;

  entry_packer u_entry_packer (
    .clk(clk),
    .rst(rst),
    .engine_id(engine_id),
    .channel(channel),
    .push_header(push_header),
    .header_fields({slice_type, slice_qp, width, first_mb}),
    .push_macroblock(push_macroblock),
    .address(address),
    .macroblock_fields(macroblock_fields),
    .layer(macroblock_fields[44]),
    .push_coefficients(push_coefficients),
    .coefficient_fields(coefficient_fields),
    .push_end(push_end),
    .macroblock_count(macroblock_count),
    .aborted(aborted),
    .bin_count(bin_count),
    .count(entry_count),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_data(entry_data),
    .entry_roi(entry_roi),
    .entry_bg(entry_bg)
  );

  // counters
  always_ff @(posedge clk) begin
    if (slice_begin) begin
      bin_count <= 32'd0;
      macroblock_count <= 16'd0;
    end
    else if (state == S_DECODE && commit_fire) begin
      if (!truncated) begin
        bin_count <= bin_count + (commit_pair ? 32'd2 : 32'd1);
        if (event_end_flag)
          macroblock_count <= macroblock_count + 16'd1;
      end
      else if (commit_pair && commit_available != 7'd0)
        bin_count <= bin_count + 32'd1;
    end
  end

  // slice control
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      header_pending <= 1'b0;
      discard <= 1'b0;
      aborted <= 1'b0;
      last_seen <= 1'b0;
      done <= 1'b0;
    end
    else begin
      header_pending <= 1'b0;
      done <= 1'b0;
      if (last_gone)
        last_seen <= 1'b1;

      case (state)
        S_IDLE: begin
          if (slice_begin) begin
            state <= S_INIT;
            header_pending <= 1'b1;
            discard <= 1'b0;
            aborted <= 1'b0;
            last_seen <= pkt_end && pkt_slice_last;
          end
        end
        S_INIT: begin
          if (init_done)
            state <= S_START;
        end
        S_START: begin
          if (start)
            state <= S_DECODE;
          else if (end_seen && available < 7'd9) begin
            state <= S_FINISH;
            aborted <= 1'b1;
          end
        end
        S_DECODE: begin
          if (truncated) begin
            state <= S_FINISH;
            aborted <= 1'b1;
          end
          else if (commit_fire && event_slice_end)
            state <= S_FINISH;
        end
        S_FINISH: begin
          if (push_end)
            state <= S_DRAIN;
        end
        S_DRAIN: begin
          if ((last_seen || last_gone || discard) && buffer_empty && entry_count == 2'd0)
            state <= S_DONE;
        end
        S_DONE: begin
          done <= 1'b1;
          state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase

      if (abort && state != S_IDLE) begin
        discard <= 1'b1;
        if (state == S_INIT || state == S_START || state == S_DECODE || state == S_FINISH) begin
          state <= S_FINISH;
          aborted <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_begin) begin
      slice_type <= pkt_data[63];
      slice_qp <= pkt_data[61:56];
      width <= pkt_data[55:48];
      first_mb <= pkt_data[47:32];
      channel <= pkt_channel;
    end
  end

  // the clock stops a cycle after active falls, so active stays high until the pulse outputs
  // are back at zero
  always_ff @(posedge clk) begin
    if (rst)
      active <= 1'b0;
    else
      active <= state != S_IDLE || !buffer_empty || entry_count != 2'd0 || credit || done || slice_begin;
  end

endmodule

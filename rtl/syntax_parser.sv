module syntax_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,

  input  logic         slice_p,
  input  logic         start,
  input  logic         fire,
  input  logic         bin_select,
  input  logic         bin_inverted,
  input  logic         bypass_first,
  input  logic         bypass_second,
  input  logic         context_valid,

  input  logic         left_available,
  input  logic         top_available,
  input  logic [30:0]  left_record,
  input  logic [30:0]  top_record,
  input  logic [15:0]  increments,
  input  logic [1:0]   next_skip_increment,
  input  logic [1:0]   next_layer_increment,

  output logic         op_regular,
  output logic         op_bypass,
  output logic         op_bypass_pair,
  output logic         op_terminate,

  output logic [7:0]   candidate0_index,
  output logic         candidate0_bank,
  output logic [7:0]   candidate1_index,
  output logic         candidate1_bank,
  output logic [7:0]   current_index,
  output logic         current_bank,

  output logic         list_start,
  output logic [2:0]   list_select,
  output logic         list_bank,

  output logic         macroblock_advance,
  output logic [30:0]  record_right,
  output logic [30:0]  record_bottom,

  output logic         event_macroblock,
  output logic         event_coefficients,
  output logic         event_end_flag,
  output logic         event_slice_end,
  output logic [45:0]  macroblock_fields,
  output logic [87:0]  coefficient_fields
);

  typedef enum logic [3:0] {
    E_IDLE,
    E_SKIP,
    E_LAYER,
    E_MBTYPE,
    E_MVD,
    E_CBPL,
    E_CBPC,
    E_QPD,
    E_CBF,
    E_SIG,
    E_LAST,
    E_LEVEL,
    E_SIGN,
    E_GOLOMB,
    E_END,
    E_HALT
  } element_t;

  element_t    element;
  logic [5:0]  count;
  logic        component;
  logic        sign_of_level;

  logic        golomb_prefix;
  logic [4:0]  golomb_order;
  logic [4:0]  golomb_left;
  logic [15:0] magnitude;
  logic [15:0] golomb_weight;
  logic        golomb_top;
  logic        golomb_deep;

  logic        skip;
  logic        layer;
  logic [2:0]  mb_type;
  logic [13:0] mvd_x;
  logic [13:0] mvd_y;
  logic [13:0] mvd_x_magnitude;
  logic [13:0] mvd_y_magnitude;
  logic        mvd_x_sign;
  logic        mvd_y_sign;
  logic [3:0]  cbp_luma;
  logic [1:0]  cbp_chroma;
  logic [6:0]  qp_delta;
  logic        previous_nonzero;
  logic [25:0] coded;

  logic [4:0]  block;
  logic [4:0]  next_block;
  logic        next_block_ok;
  logic [15:0] significant;
  logic [3:0]  position;
  logic [15:0] below;
  logic [2:0]  greater;
  logic [2:0]  equal;

  logic [20:0] slot [4];
  logic [1:0]  slot_count;
  logic [1:0]  entry_count;
  logic        entry_last;
  logic [4:0]  entry_block;

  // neighbor record fields after the macroblock flags
  localparam int R_EDGE = 21;
  localparam int R_DC = 25;
  localparam int R_AC = 27;

  function automatic logic [7:0] category_base(input logic [4:0] number);
    if (number < 5'd16)
      category_base = 8'd64;
    else if (number < 5'd18)
      category_base = 8'd108;
    else
      category_base = 8'd152;
  endfunction

  function automatic logic [3:0] last_scan(input logic [4:0] number);
    if (number < 5'd16)
      last_scan = 4'd14;
    else if (number < 5'd18)
      last_scan = 4'd2;
    else
      last_scan = 4'd13;
  endfunction

  function automatic logic [3:0] last_position(input logic [4:0] number);
    last_position = last_scan(number) + 4'd1;
  endfunction

  function automatic logic [5:0] next_after(input logic [4:0] number, input logic [3:0] luma,
                                            input logic [1:0] chroma);
    logic [5:0] result;
    result = 6'd0;
    if (number < 5'd16) begin
      if (number[1:0] != 2'd3)
        result = {1'b1, number + 5'd1};
      else if (number[3:2] < 2'd1 && luma[1])
        result = {1'b1, 5'd4};
      else if (number[3:2] < 2'd2 && luma[2])
        result = {1'b1, 5'd8};
      else if (number[3:2] < 2'd3 && luma[3])
        result = {1'b1, 5'd12};
      else if (chroma != 2'd0)
        result = {1'b1, 5'd16};
    end
    else if (number == 5'd16)
      result = {1'b1, 5'd17};
    else if (number == 5'd17)
      result = {chroma == 2'd2, 5'd18};
    else if (number != 5'd25)
      result = {1'b1, number + 5'd1};
    next_after = result;
  endfunction

  function automatic logic [4:0] luma_block(input logic [1:0] column, input logic [1:0] row);
    luma_block = {1'b0, row[1], column[1], row[0], column[0]};
  endfunction

  function automatic logic [1:0] flag_increment(input logic [4:0] number, input logic [25:0] flags,
                                                input logic left_ok, input logic [30:0] left,
                                                input logic top_ok, input logic [30:0] top);
    logic [1:0] column;
    logic [1:0] row;
    logic       condition_left;
    logic       condition_top;
    logic [4:0] first;
    logic       chroma_component;
    column = {number[2], number[0]};
    row = {number[3], number[1]};
    condition_left = 1'b0;
    condition_top = 1'b0;
    if (number < 5'd16) begin
      if (column != 2'd0)
        condition_left = flags[luma_block(column - 2'd1, row)];
      else
        condition_left = left_ok && left[R_EDGE + int'(row)];
      if (row != 2'd0)
        condition_top = flags[luma_block(column, row - 2'd1)];
      else
        condition_top = top_ok && top[R_EDGE + int'(column)];
    end
    else if (number < 5'd18) begin
      condition_left = left_ok && left[R_DC + number[0]];
      condition_top = top_ok && top[R_DC + number[0]];
    end
    else begin
      chroma_component = number >= 5'd22;
      first = chroma_component ? 5'd22 : 5'd18;
      column = {1'b0, number[0]};
      row = {1'b0, (number - first) >= 5'd2};
      if (column[0])
        condition_left = flags[first + {3'd0, row[0], 1'b0}];
      else
        condition_left = left_ok && left[R_AC + 2 * chroma_component + row[0]];
      if (row[0])
        condition_top = flags[first + {4'd0, column[0]}];
      else
        condition_top = top_ok && top[R_AC + 2 * chroma_component + column[0]];
    end
    flag_increment = {condition_top, condition_left};
  endfunction

  // increments from the neighbors
  logic [1:0] layer_increment;
  logic [1:0] type_increment;
  logic [1:0] mvd_increment [2];
  logic       luma_left0;
  logic       luma_left2;
  logic       luma_top0;
  logic       luma_top1;
  logic [1:0] chroma_increment0;
  logic [1:0] chroma_increment1;

  assign {layer_increment, type_increment, mvd_increment[0], mvd_increment[1], luma_left0, luma_left2,
          luma_top0, luma_top1, chroma_increment0, chroma_increment1} = increments;

  // first contexts of the elements
  logic [7:0] type_base;
  logic [7:0] first_type;
  logic [7:0] first_mvd_y;
  logic [7:0] first_luma;
  logic [7:0] first_chroma;
  logic [7:0] first_qp;
  logic [7:0] base;
  logic [7:0] first_level;
  logic [7:0] next_flag;
  logic [7:0] first_block_flag;
  logic [2:0] equal_increment;

  assign type_base = slice_p ? 8'd16 : 8'd8;
  assign first_type = type_base + {6'd0, type_increment};
  assign first_mvd_y = 8'd32 + {6'd0, mvd_increment[1]};
  assign first_luma = 8'd40 + {6'd0, luma_left0} + {5'd0, luma_top0, 1'b0};
  assign first_chroma = 8'd44 + {6'd0, chroma_increment0};
  assign first_qp = 8'd52 + {7'd0, previous_nonzero};
  assign base = category_base(block);
  assign equal_increment = equal >= 3'd3 ? 3'd4 : equal + 3'd1;
  assign first_level = base + 8'd34 + ((greater != 3'd0) ? 8'd0 : {5'd0, equal_increment});

  // context of the next regular bin once a bypass run or a terminating bin ends
  logic [7:0] after_run;

  always_comb begin
    after_run = 8'd0;
    if (!sign_of_level)
      after_run = component ? first_luma : first_mvd_y;
    else if (below != 16'd0)
      after_run = first_level;
    else if (next_block_ok)
      after_run = next_flag;
  end

  // next element, count and context for both values of the current bin
  element_t   next_element [2];
  logic [5:0] next_count [2];
  logic [7:0] next_index [2];
  logic       next_bank [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      next_element[v] = element;
      next_count[v] = count;
      next_index[v] = 8'd0;
      next_bank[v] = layer;
      case (element)
        E_IDLE: begin
          next_index[v] = slice_p ? 8'd0 : 8'd3;
        end
        E_SKIP: begin
          next_element[v] = E_LAYER;
          next_index[v] = 8'd3 + {6'd0, layer_increment};
        end
        E_LAYER: begin
          if (skip)
            next_element[v] = E_END;
          else begin
            next_element[v] = E_MBTYPE;
            next_count[v] = 6'd0;
            next_index[v] = first_type;
            next_bank[v] = 1'(v);
          end
        end
        E_MBTYPE: begin
          if (v == 1 && count != 6'd4) begin
            next_count[v] = count + 6'd1;
            next_index[v] = type_base + (count == 6'd0 ? 8'd3 : (count == 6'd1 ? 8'd4 : 8'd5));
          end
          else if (slice_p && v == 0 && count <= 6'd2) begin
            next_element[v] = E_MVD;
            next_count[v] = 6'd0;
            next_index[v] = 8'd24 + {6'd0, mvd_increment[0]};
          end
          else begin
            next_element[v] = E_CBPL;
            next_count[v] = 6'd0;
            next_index[v] = first_luma;
          end
        end
        E_MVD: begin
          if (v == 1 && count != 6'd8) begin
            next_count[v] = count + 6'd1;
            next_index[v] = (component ? 8'd32 : 8'd24) + (count <= 6'd2 ? {2'd0, count} + 8'd3 : 8'd6);
          end
          else if (v == 1)
            next_element[v] = E_GOLOMB;
          else if (count != 6'd0)
            next_element[v] = E_SIGN;
          else if (!component) begin
            next_count[v] = 6'd0;
            next_index[v] = first_mvd_y;
          end
          else begin
            next_element[v] = E_CBPL;
            next_count[v] = 6'd0;
            next_index[v] = first_luma;
          end
        end
        E_CBPL: begin
          if (count != 6'd3) begin
            next_count[v] = count + 6'd1;
            case (count[1:0])
              2'd0: next_index[v] = 8'd40 + {7'd0, v == 0} + {6'd0, luma_top1, 1'b0};
              2'd1: next_index[v] = 8'd40 + {7'd0, luma_left2} + {6'd0, !cbp_luma[0], 1'b0};
              default: next_index[v] = 8'd40 + {7'd0, v == 0} + {6'd0, !cbp_luma[1], 1'b0};
            endcase
          end
          else begin
            next_element[v] = E_CBPC;
            next_count[v] = 6'd0;
            next_index[v] = first_chroma;
          end
        end
        E_CBPC: begin
          if (count == 6'd0 && v == 1) begin
            next_count[v] = 6'd1;
            next_index[v] = 8'd48 + {6'd0, chroma_increment1};
          end
          else if (cbp_luma == 4'd0 && count == 6'd0)
            next_element[v] = E_END;
          else begin
            next_element[v] = E_QPD;
            next_count[v] = 6'd0;
            next_index[v] = first_qp;
          end
        end
        E_QPD: begin
          if (v == 1 && count != 6'd51) begin
            next_count[v] = count + 6'd1;
            next_index[v] = count == 6'd0 ? 8'd54 : 8'd55;
          end
          else begin
            next_element[v] = E_CBF;
            next_index[v] = first_block_flag;
          end
        end
        E_CBF: begin
          if (v == 1) begin
            next_element[v] = E_SIG;
            next_count[v] = 6'd0;
            next_index[v] = base + 8'd4;
          end
          else if (next_block_ok)
            next_index[v] = next_flag;
          else
            next_element[v] = E_END;
        end
        E_SIG: begin
          if (v == 1) begin
            next_element[v] = E_LAST;
            next_index[v] = base + 8'd19 + {2'd0, count};
          end
          else if (count[3:0] == last_scan(block)) begin
            next_element[v] = E_LEVEL;
            next_count[v] = 6'd0;
            next_index[v] = base + 8'd35;
          end
          else begin
            next_count[v] = count + 6'd1;
            next_index[v] = base + 8'd5 + {2'd0, count};
          end
        end
        E_LAST: begin
          if (v == 1 || count[3:0] == last_scan(block)) begin
            next_element[v] = E_LEVEL;
            next_count[v] = 6'd0;
            next_index[v] = base + 8'd35;
          end
          else begin
            next_element[v] = E_SIG;
            next_count[v] = count + 6'd1;
            next_index[v] = base + 8'd5 + {2'd0, count};
          end
        end
        E_LEVEL: begin
          if (v == 1 && count != 6'd13) begin
            next_count[v] = count + 6'd1;
            next_index[v] = base + 8'd39 + (greater >= 3'd4 ? 8'd4 : {5'd0, greater});
          end
          else if (v == 1)
            next_element[v] = E_GOLOMB;
          else
            next_element[v] = E_SIGN;
        end
        E_SIGN, E_GOLOMB: begin
          next_index[v] = after_run;
        end
        E_END: begin
          next_element[v] = v == 1 ? E_HALT : (slice_p ? E_SKIP : E_LAYER);
          next_index[v] = slice_p ? {6'd0, next_skip_increment} : 8'd3 + {6'd0, next_layer_increment};
        end
        default: begin
        end
      endcase
    end
  end

  // the decoder selects with the outcome of its compare, which is the bin inverted when the mps
  // of a regular bin is 1
  logic bin;

  assign bin = bin_select ^ bin_inverted;

  // operation of the current bin
  assign op_regular = element inside {E_SKIP, E_LAYER, E_MBTYPE, E_MVD, E_CBPL, E_CBPC, E_QPD, E_CBF,
                                      E_SIG, E_LAST, E_LEVEL};
  assign op_bypass = element == E_SIGN;
  assign op_bypass_pair = element == E_GOLOMB;
  assign op_terminate = element == E_END;

  // reload of a missing context
  always_comb begin
    if (!context_valid && element != E_IDLE) begin
      candidate0_index = current_index;
      candidate0_bank = current_bank;
      candidate1_index = current_index;
      candidate1_bank = current_bank;
    end
    else begin
      candidate0_index = next_index[0];
      candidate0_bank = next_bank[0];
      candidate1_index = next_index[1];
      candidate1_bank = next_bank[1];
    end
  end

  logic [7:0] zero_index;
  logic       zero_bank;
  logic [7:0] one_index;
  logic       one_bank;

  always_comb begin
    zero_index = current_index;
    zero_bank = current_bank;
    if (start || fire || !context_valid) begin
      zero_index = candidate0_index;
      zero_bank = candidate0_bank;
    end
    one_index = zero_index;
    one_bank = zero_bank;
    if (fire && op_regular) begin
      one_index = candidate1_index;
      one_bank = candidate1_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_index <= 8'd0;
      current_bank <= 1'b0;
    end
    else begin
      current_index <= bin_select != bin_inverted ? one_index : zero_index;
      current_bank <= bin_select != bin_inverted ? one_bank : zero_bank;
    end
  end

  // exp-golomb bins, two a cycle, where every outcome of the pair is stepped from the registers
  // and the late bins only select. The weight of the next bin (1 << order in the prefix,
  // 1 << (left - 1) in the suffix) is kept in a register of its own, so a one adds it without a
  // decoder, and two ones of a pair add two bits at once.
  function automatic logic [15:0] sum(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int i = 15; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] || (carry_propagate[i] && carry_generate[i - span]);
        carry_propagate[i] = carry_propagate[i] && carry_propagate[i - span];
      end
    end
    sum = a ^ b ^ {carry_generate[14:0], 1'b0};
  endfunction

  // prefix, order, left, weight and the flag that the sign follows, after one bin
  function automatic logic [27:0] golomb_step(input logic [26:0] current, input logic bit_value);
    logic        prefix;
    logic [4:0]  order;
    logic [4:0]  left;
    logic [15:0] weight;
    logic        sign_next;
    {prefix, order, left, weight} = current;
    sign_next = 1'b0;
    if (prefix) begin
      if (bit_value) begin
        weight = {weight[14:0], order == 5'd31};
        order = order + 5'd1;
      end
      else begin
        prefix = 1'b0;
        left = order;
        weight = weight >> 1;
        sign_next = order == 5'd0;
      end
    end
    else begin
      weight = {left == 5'd17, weight[15:1]};
      left = left - 5'd1;
      sign_next = left == 5'd0;
    end
    golomb_step = {prefix, order, left, weight, sign_next};
  endfunction

  logic [26:0] golomb_state;
  logic [27:0] control0;
  logic [27:0] control1;
  logic [27:0] control00;
  logic [27:0] control01;
  logic [27:0] control10;
  logic [27:0] control11;
  logic [15:0] value1;
  logic [15:0] value01;
  logic [15:0] value11;
  logic [27:0] step00;
  logic [27:0] step01;
  logic [27:0] step10;
  logic [27:0] step11;

  assign golomb_state = {golomb_prefix, golomb_order, golomb_left, golomb_weight};
  assign control0 = golomb_step(golomb_state, 1'b0);
  assign control1 = golomb_step(golomb_state, 1'b1);
  assign control00 = golomb_step(control0[27:1], 1'b0);
  assign control01 = golomb_step(control0[27:1], 1'b1);
  assign control10 = golomb_step(control1[27:1], 1'b0);
  assign control11 = golomb_step(control1[27:1], 1'b1);

  // the weight after a one never overlaps the weight before it, so two ones add as one sum. The
  // sums take the wrap of the order and the top of the suffix from registers, which keeps the
  // compares out of their low bits.
  logic [15:0] weight_after_zero;
  logic [15:0] weight_after_one;

  assign weight_after_zero = golomb_prefix ? golomb_weight >> 1 : {golomb_deep, golomb_weight[15:1]};
  assign weight_after_one = golomb_prefix ? {golomb_weight[14:0], golomb_top} : {golomb_deep, golomb_weight[15:1]};
  assign value1 = sum(magnitude, golomb_weight);
  assign value01 = sum(magnitude, weight_after_zero);
  assign value11 = sum(magnitude, golomb_weight | weight_after_one);

  assign step00 = {control00[27:17], magnitude, control00[0]};
  assign step01 = {control01[27:17], value01, control01[0]};
  assign step10 = {control10[27:17], value1, control10[0]};
  assign step11 = {control11[27:17], value11, control11[0]};

  logic [15:0] weight_after [2];

  assign weight_after[0] = bypass_second ? control01[16:1] : control00[16:1];
  assign weight_after[1] = bypass_second ? control11[16:1] : control10[16:1];

  golomb_weight_kept: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    element != E_GOLOMB
    || (golomb_weight == (golomb_prefix ? 16'd1 << golomb_order : 16'd1 << (golomb_left - 5'd1))
        && golomb_top == (golomb_order == 5'd31) && (golomb_prefix || golomb_deep == (golomb_left == 5'd17))));

  // in a bypass operation the bin carries the first bypass bin, so the registers that the bin
  // selects take the values below for both of its values
  logic [27:0] after_second [2];
  logic        golomb_sign_after_first [2];
  logic        golomb_sign_after_second [2];
  logic        completes_after [2];
  logic [13:0] difference_magnitude [2];
  logic        difference_sign [2];
  logic        completes;
  logic        block_done;
  logic [3:0]  below_top;

  assign after_second[0] = bypass_second ? step01 : step00;
  assign after_second[1] = bypass_second ? step11 : step10;
  assign golomb_sign_after_first[0] = control0[0];
  assign golomb_sign_after_first[1] = control1[0];

  // motion vector differences are also kept as sign and magnitude, so the second bypass bin
  // reaches the sign register alone
  assign difference_magnitude[0] = magnitude[13:0];
  assign difference_magnitude[1] = op_bypass ? magnitude[13:0] : value1[13:0];
  assign difference_sign[0] = op_bypass ? 1'b0 : bypass_second;
  assign difference_sign[1] = op_bypass ? 1'b1 : bypass_second;

  // a level or motion vector difference completes with its sign
  for (genvar v = 0; v < 2; v++) begin : g_first
    assign golomb_sign_after_second[v] = after_second[v][0];
    assign completes_after[v] = fire && (op_bypass || (op_bypass_pair && golomb_sign_after_first[v]));
  end

  assign completes = bypass_first ? completes_after[1] : completes_after[0];

  // a level is stored with its sign and negated when its entry is read
  logic        level_sign;
  logic [15:0] level_magnitude;

  assign level_sign = op_bypass ? bypass_first : bypass_second;
  assign level_magnitude = op_bypass ? magnitude : (bypass_first ? value1 : magnitude);

  assign block_done = below == 16'd0;

  always_comb begin
    below_top = 4'd0;
    for (int k = 0; k < 16; k++)
      if (below[k])
        below_top = 4'(k);
  end

  logic [5:0] after_next;
  logic [4:0] first_block;
  logic [4:0] flag_block;

  // the flag contexts of the next and of the first block are registered, from the block that
  // is next in the following cycle
  function automatic logic [7:0] flag_index(input logic [4:0] number, input logic [25:0] flags,
                                            input logic left_ok, input logic [30:0] left,
                                            input logic top_ok, input logic [30:0] top);
    flag_index = category_base(number) + {6'd0, flag_increment(number, flags, left_ok, left, top_ok, top)};
  endfunction

  // the advance to the next block for both values of the bin
  logic block_advance_after [2];

  for (genvar v = 0; v < 2; v++) begin : g_advance
    assign block_advance_after[v] = fire && ((element == E_CBF && v == 0)
                                          || (completes_after[v] && sign_of_level && block_done));
  end

  // both flag contexts are formed before the advance, which comes late from the bin, selects one
  logic [7:0] advance_flag;
  logic [7:0] stay_flag;

  always_comb begin
    if (element == E_CBPC || element == E_QPD)
      flag_block = next_after(first_block, cbp_luma, cbp_chroma)[4:0];
    else
      flag_block = next_block;
  end

  assign advance_flag = flag_index(after_next[4:0], coded, left_available, left_record, top_available, top_record);
  assign stay_flag = flag_index(flag_block, coded, left_available, left_record, top_available, top_record);

  always_ff @(posedge clk) begin
    next_flag <= (bin_select ? block_advance_after[!bin_inverted] : block_advance_after[bin_inverted])
                 ? advance_flag : stay_flag;
    first_block_flag <= flag_index(first_block, 26'd0, left_available, left_record, top_available, top_record);
  end

  assign first_block = cbp_luma[0] ? 5'd0 : cbp_luma[1] ? 5'd4 : cbp_luma[2] ? 5'd8 : cbp_luma[3] ? 5'd12 : 5'd16;

  // the registers below take their next values for both values of the bin, which selects last
  element_t   element_after [2];
  logic [5:0] count_after [2];
  logic       list_start_after [2];
  logic [2:0] list_select_after [2];
  logic       list_bank_after [2];
  logic       event_macroblock_after [2];
  logic       event_coefficients_after [2];
  logic       event_end_flag_after [2];
  logic       event_slice_end_after [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      element_after[v] = element;
      count_after[v] = count;
      list_start_after[v] = 1'b0;
      list_select_after[v] = list_select;
      list_bank_after[v] = list_bank;
      event_macroblock_after[v] = 1'b0;
      event_coefficients_after[v] = 1'b0;
      event_end_flag_after[v] = 1'b0;
      event_slice_end_after[v] = 1'b0;

      if (rst || clear)
        element_after[v] = E_IDLE;
      else if (start) begin
        element_after[v] = slice_p ? E_SKIP : E_LAYER;
        list_start_after[v] = 1'b1;
        list_select_after[v] = slice_p ? 3'd1 : 3'd0;
        list_bank_after[v] = 1'b0;
      end
      else if (fire) begin
        if (op_regular) begin
          element_after[v] = next_element[v];
          count_after[v] = next_count[v];
        end
        else if (op_terminate) begin
          element_after[v] = next_element[v];
          event_end_flag_after[v] = 1'b1;
          event_slice_end_after[v] = v == 1;
          if (v == 0) begin
            list_start_after[v] = 1'b1;
            list_select_after[v] = slice_p ? 3'd1 : 3'd0;
            list_bank_after[v] = layer;
          end
        end
        else if (op_bypass_pair && !golomb_sign_after_first[v] && golomb_sign_after_second[v])
          element_after[v] = E_SIGN;

        if (completes_after[v]) begin
          count_after[v] = 6'd0;
          if (!sign_of_level)
            element_after[v] = component ? E_CBPL : E_MVD;
          else if (!block_done)
            element_after[v] = E_LEVEL;
          else if (next_block_ok)
            element_after[v] = E_CBF;
          else
            element_after[v] = E_END;
        end

        case (element)
          E_LAYER: begin
            if (skip)
              event_macroblock_after[v] = 1'b1;
            else begin
              list_start_after[v] = 1'b1;
              list_select_after[v] = slice_p ? 3'd1 : 3'd0;
              list_bank_after[v] = 1'(v);
            end
          end
          E_CBPC: begin
            if (count == 6'd1 || v == 0) begin
              if (cbp_luma == 4'd0 && count == 6'd0)
                event_macroblock_after[v] = 1'b1;
              else begin
                list_start_after[v] = 1'b1;
                list_bank_after[v] = layer;
                if (cbp_luma != 4'd0)
                  list_select_after[v] = (count == 6'd1 || v == 1) ? 3'd2 : 3'd3;
                else
                  list_select_after[v] = (count == 6'd1 && v == 1) ? 3'd4 : 3'd5;
              end
            end
          end
          E_QPD: begin
            if (v == 0 || count == 6'd51)
              event_macroblock_after[v] = 1'b1;
          end
          default: begin
          end
        endcase

        if (completes_after[v] && sign_of_level && (slot_count == 2'd3 || block_done))
          event_coefficients_after[v] = 1'b1;

        // list of the next category when its first block begins
        if ((element == E_CBF && v == 0) || (completes_after[v] && sign_of_level && block_done)) begin
          if (next_block_ok && next_block == 5'd16) begin
            list_start_after[v] = 1'b1;
            list_select_after[v] = cbp_chroma == 2'd2 ? 3'd4 : 3'd5;
            list_bank_after[v] = layer;
          end
          if (next_block_ok && next_block == 5'd18) begin
            list_start_after[v] = 1'b1;
            list_select_after[v] = slice_p ? 3'd7 : 3'd6;
            list_bank_after[v] = layer;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    element <= bin_select ? element_after[!bin_inverted] : element_after[bin_inverted];
    count <= bin_select ? count_after[!bin_inverted] : count_after[bin_inverted];
    list_start <= bin_select ? list_start_after[!bin_inverted] : list_start_after[bin_inverted];
    list_select <= bin_select ? list_select_after[!bin_inverted] : list_select_after[bin_inverted];
    list_bank <= bin_select ? list_bank_after[!bin_inverted] : list_bank_after[bin_inverted];
    event_macroblock <= bin_select ? event_macroblock_after[!bin_inverted] : event_macroblock_after[bin_inverted];
    event_coefficients <= bin_select ? event_coefficients_after[!bin_inverted]
                                     : event_coefficients_after[bin_inverted];
    event_end_flag <= bin_select ? event_end_flag_after[!bin_inverted] : event_end_flag_after[bin_inverted];
    event_slice_end <= bin_select ? event_slice_end_after[!bin_inverted] : event_slice_end_after[bin_inverted];
  end

  // macroblock fields
  logic        skip_after [2];
  logic [2:0]  mb_type_after [2];
  logic [13:0] mvd_x_after [2];
  logic [13:0] mvd_y_after [2];
  logic        mvd_x_sign_after [2];
  logic        mvd_y_sign_after [2];
  logic [3:0]  cbp_luma_after [2];
  logic [1:0]  cbp_chroma_after [2];
  logic [6:0]  qp_delta_after [2];
  logic [25:0] coded_after [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      skip_after[v] = skip;
      mb_type_after[v] = mb_type;
      mvd_x_after[v] = mvd_x_magnitude;
      mvd_y_after[v] = mvd_y_magnitude;
      mvd_x_sign_after[v] = mvd_x_sign;
      mvd_y_sign_after[v] = mvd_y_sign;
      cbp_luma_after[v] = cbp_luma;
      cbp_chroma_after[v] = cbp_chroma;
      qp_delta_after[v] = qp_delta;
      coded_after[v] = coded;
      if (rst || start || (fire && op_terminate && v == 0)) begin
        skip_after[v] = 1'b0;
        mb_type_after[v] = 3'd0;
        mvd_x_after[v] = 14'd0;
        mvd_y_after[v] = 14'd0;
        mvd_x_sign_after[v] = 1'b0;
        mvd_y_sign_after[v] = 1'b0;
        cbp_luma_after[v] = 4'd0;
        cbp_chroma_after[v] = 2'd0;
        qp_delta_after[v] = 7'd0;
        coded_after[v] = 26'd0;
      end
      else if (fire) begin
        case (element)
          E_SKIP: skip_after[v] = 1'(v);
          E_MBTYPE: begin
            if (v == 0)
              mb_type_after[v] = count[2:0];
            else if (count == 6'd4)
              mb_type_after[v] = 3'd5;
          end
          E_CBPL: cbp_luma_after[v][count[1:0]] = 1'(v);
          E_CBPC: begin
            if (count == 6'd1)
              cbp_chroma_after[v] = {1'(v), v == 0};
            else if (v == 0)
              cbp_chroma_after[v] = 2'd0;
          end
          E_QPD: begin
            if (v == 0)
              qp_delta_after[v] = count[0] ? 7'({1'b0, count} + 7'd1) >> 1 : 7'd0 - 7'(count >> 1);
            else if (count == 6'd51)
              qp_delta_after[v] = 7'd0 - 7'd26;
          end
          E_CBF: coded_after[v][block] = 1'(v);
          default: begin
          end
        endcase
        if (completes_after[v] && !sign_of_level) begin
          if (component) begin
            mvd_y_after[v] = difference_magnitude[v];
            mvd_y_sign_after[v] = difference_sign[v];
          end
          else begin
            mvd_x_after[v] = difference_magnitude[v];
            mvd_x_sign_after[v] = difference_sign[v];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    skip <= bin_select ? skip_after[!bin_inverted] : skip_after[bin_inverted];
    mb_type <= bin_select ? mb_type_after[!bin_inverted] : mb_type_after[bin_inverted];
    mvd_x_magnitude <= bin_select ? mvd_x_after[!bin_inverted] : mvd_x_after[bin_inverted];
    mvd_y_magnitude <= bin_select ? mvd_y_after[!bin_inverted] : mvd_y_after[bin_inverted];
    mvd_x_sign <= bin_select ? mvd_x_sign_after[!bin_inverted] : mvd_x_sign_after[bin_inverted];
    mvd_y_sign <= bin_select ? mvd_y_sign_after[!bin_inverted] : mvd_y_sign_after[bin_inverted];
    cbp_luma <= bin_select ? cbp_luma_after[!bin_inverted] : cbp_luma_after[bin_inverted];
    cbp_chroma <= bin_select ? cbp_chroma_after[!bin_inverted] : cbp_chroma_after[bin_inverted];
    qp_delta <= bin_select ? qp_delta_after[!bin_inverted] : qp_delta_after[bin_inverted];
    coded <= bin_select ? coded_after[!bin_inverted] : coded_after[bin_inverted];
  end

  always_ff @(posedge clk) begin
    if (rst || start)
      layer <= 1'b0;
    else if (fire && element == E_LAYER)
      layer <= bin;
  end

  logic previous_nonzero_after;

  assign previous_nonzero_after = (fire && op_terminate) ? qp_delta != 7'd0 : previous_nonzero;

  always_ff @(posedge clk) begin
    if (rst || start)
      previous_nonzero <= 1'b0;
    else
      previous_nonzero <= bin ? previous_nonzero : previous_nonzero_after;
  end

  // element data
  always_ff @(posedge clk) begin
    if (fire) begin
      case (element)
        E_MVD: begin
          sign_of_level <= 1'b0;
          magnitude <= {10'd0, count};
          golomb_prefix <= 1'b1;
          golomb_order <= 5'd3;
          golomb_top <= 1'b0;
          golomb_weight <= 16'd8;
          if (count == 6'd8 && bin)
            magnitude <= 16'd9;
          if (!bin && count == 6'd0)
            component <= 1'b1;
        end
        E_CBPL: component <= 1'b0;
        E_LEVEL: begin
          sign_of_level <= 1'b1;
          magnitude <= {10'd0, count} + 16'd1;
          golomb_prefix <= 1'b1;
          golomb_order <= 5'd0;
          golomb_top <= 1'b0;
          golomb_weight <= 16'd1;
          if (count == 6'd13 && bin)
            magnitude <= 16'd15;
        end
        E_GOLOMB: begin
          {golomb_prefix, golomb_order, golomb_left, magnitude} <= bypass_first ? after_second[1][27:1]
                                                                                : after_second[0][27:1];
          golomb_weight <= bypass_first ? weight_after[1] : weight_after[0];
          golomb_top <= (bypass_first ? after_second[1][26:22] : after_second[0][26:22]) == 5'd31;
          golomb_deep <= (bypass_first ? after_second[1][21:17] : after_second[0][21:17]) == 5'd17;
        end
        default: begin
        end
      endcase
      if (completes && !sign_of_level && !component)
        component <= 1'b1;
    end
    if (element == E_MBTYPE)
      component <= 1'b0;
  end

  // residual blocks, with the block after the next one registered as well
  logic [4:0] stay_block;
  logic [5:0] stay_next;
  logic [5:0] stay_after_next;

  always_comb begin
    stay_block = block;
    stay_next = {next_block_ok, next_block};
    stay_after_next = after_next;
    if (element == E_CBPC || element == E_QPD) begin
      stay_block = first_block;
      stay_next = next_after(first_block, cbp_luma, cbp_chroma);
      stay_after_next = next_after(stay_next[4:0], cbp_luma, cbp_chroma);
    end
  end

  logic [4:0] block_after [2];
  logic [5:0] next_after_block [2];
  logic [5:0] after_next_after [2];

  for (genvar v = 0; v < 2; v++) begin : g_block
    assign block_after[v] = block_advance_after[v] ? next_block : stay_block;
    assign next_after_block[v] = block_advance_after[v] ? after_next : stay_next;
    assign after_next_after[v] = block_advance_after[v] ? next_after(after_next[4:0], cbp_luma, cbp_chroma)
                                                        : stay_after_next;
  end

  always_ff @(posedge clk) begin
    block <= bin_select ? block_after[!bin_inverted] : block_after[bin_inverted];
    {next_block_ok, next_block} <= bin_select ? next_after_block[!bin_inverted] : next_after_block[bin_inverted];
    after_next <= bin_select ? after_next_after[!bin_inverted] : after_next_after[bin_inverted];
  end

  logic [15:0] significant_after [2];
  logic [1:0]  slot_count_after [2];
  logic [3:0]  position_after [2];
  logic [15:0] below_after [2];
  logic [2:0]  greater_after [2];
  logic [2:0]  equal_after [2];

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      significant_after[v] = significant;
      slot_count_after[v] = slot_count;
      position_after[v] = position;
      below_after[v] = below;
      greater_after[v] = greater;
      equal_after[v] = equal;
      if (fire) begin
        case (element)
          E_CBF: begin
            significant_after[v] = 16'd0;
            slot_count_after[v] = 2'd0;
          end
          E_SIG: begin
            significant_after[v][count[3:0]] = 1'(v);
            if (v == 0 && count[3:0] == last_scan(block)) begin
              position_after[v] = last_position(block);
              below_after[v] = significant;
              greater_after[v] = 3'd0;
              equal_after[v] = 3'd0;
            end
          end
          E_LAST: begin
            if (v == 1) begin
              position_after[v] = count[3:0];
              below_after[v] = significant & ((16'd1 << count[3:0]) - 16'd1);
              greater_after[v] = 3'd0;
              equal_after[v] = 3'd0;
            end
            else if (count[3:0] == last_scan(block)) begin
              position_after[v] = last_position(block);
              below_after[v] = significant;
              greater_after[v] = 3'd0;
              equal_after[v] = 3'd0;
            end
          end
          E_LEVEL: begin
            if ((v == 0 && count != 6'd0) || (v == 1 && count == 6'd13)) begin
              if (greater != 3'd4)
                greater_after[v] = greater + 3'd1;
            end
            else if (v == 0 && equal != 3'd4)
              equal_after[v] = equal + 3'd1;
          end
          default: begin
          end
        endcase
        if (completes_after[v] && sign_of_level) begin
          if (slot_count == 2'd3 || block_done)
            slot_count_after[v] = 2'd0;
          else
            slot_count_after[v] = slot_count + 2'd1;
          if (!block_done) begin
            position_after[v] = below_top;
            below_after[v][below_top] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    significant <= bin_select ? significant_after[!bin_inverted] : significant_after[bin_inverted];
    slot_count <= bin_select ? slot_count_after[!bin_inverted] : slot_count_after[bin_inverted];
    position <= bin_select ? position_after[!bin_inverted] : position_after[bin_inverted];
    below <= bin_select ? below_after[!bin_inverted] : below_after[bin_inverted];
    greater <= bin_select ? greater_after[!bin_inverted] : greater_after[bin_inverted];
    equal <= bin_select ? equal_after[!bin_inverted] : equal_after[bin_inverted];
  end

  always_ff @(posedge clk) begin
    if (fire && completes && sign_of_level) begin
      slot[slot_count] <= {position, level_sign, level_magnitude};
      if (slot_count == 2'd3 || block_done) begin
        entry_count <= slot_count;
        entry_last <= block_done;
        entry_block <= block;
      end
    end
  end

  // outputs for the neighbor store and the entries
  logic [5:0]  mvd_x_clamped;
  logic [5:0]  mvd_y_clamped;
  logic [13:0] mvd_x_abs;
  logic [13:0] mvd_y_abs;

  logic [13:0] mvd_x_negated;
  logic [13:0] mvd_y_negated;

  assign mvd_x_negated = 14'd0 - mvd_x_magnitude;
  assign mvd_y_negated = 14'd0 - mvd_y_magnitude;
  assign mvd_x = mvd_x_sign ? mvd_x_negated : mvd_x_magnitude;
  assign mvd_y = mvd_y_sign ? mvd_y_negated : mvd_y_magnitude;
  assign mvd_x_abs = mvd_x[13] ? (mvd_x_sign ? mvd_x_magnitude : mvd_x_negated) : mvd_x;
  assign mvd_y_abs = mvd_y[13] ? (mvd_y_sign ? mvd_y_magnitude : mvd_y_negated) : mvd_y;

  // the clamped magnitudes trail the differences by a cycle, which is safe because the
  // coded block pattern bins always lie between the last difference and the macroblock end
  always_ff @(posedge clk) begin
    mvd_x_clamped <= mvd_x_abs > 14'd33 ? 6'd33 : mvd_x_abs[5:0];
    mvd_y_clamped <= mvd_y_abs > 14'd33 ? 6'd33 : mvd_y_abs[5:0];
  end

  assign macroblock_advance = fire && op_terminate && !bin;

  assign record_right = {coded[25], coded[23], coded[21], coded[19], coded[17:16],
                         coded[15], coded[13], coded[7], coded[5],
                         mvd_y_clamped, mvd_x_clamped, cbp_chroma, cbp_luma, mb_type != 3'd0, layer, skip};
  assign record_bottom = {coded[25], coded[24], coded[21], coded[20], coded[17:16],
                          coded[15], coded[14], coded[11], coded[10],
                          mvd_y_clamped, mvd_x_clamped, cbp_chroma, cbp_luma, mb_type != 3'd0, layer, skip};

  assign macroblock_fields = {skip, layer, mb_type, cbp_luma, cbp_chroma, qp_delta, mvd_x, mvd_y};

  logic [79:0] levels;
  always_comb begin
    for (int k = 0; k < 4; k++)
      levels[20 * k +: 20] = (2'(k) <= entry_count)
                             ? {slot[k][20:17], slot[k][16] ? 16'd0 - slot[k][15:0] : slot[k][15:0]} : 20'd0;
  end
  assign coefficient_fields = {entry_block, entry_last, entry_count, levels};

endmodule

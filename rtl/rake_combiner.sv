module rake_combiner #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cap_valid,
  input  logic [3:0]                cap_code,
  input  logic                      cap_pilot,
  input  logic                      cap_first,
  input  logic                      cap_skip,
  input  logic [NUM_FINGERS*42-1:0] lane_product,
  input  logic [1:0]                div_mode,
  input  logic [3:0]                out_shift,
  input  logic [6:0]                hs_pairs,
  input  logic [6:0]                dpch_pairs,
  input  logic [3:0]                dpch_start_slot,
  input  logic [1:0]                pilot_pairs_m1,
  input  logic [15*16-1:0]          pilot2,
  input  logic [1:0]                w2_ver,
  output logic [47:0]               ver_sum,
  output logic                      ver_acc,
  output logic                      ver_start,
  output logic                      ver_decide,
  output logic                      ver_close,
  output logic                      ver_void,
  output logic [1:0]                ver_pattern,
  output logic                      comb_valid,
  output logic [47:0]               comb_data,
  output logic [3:0]                comb_code,
  input  logic                      comb_ready,
  output logic                      credit_return
);

  localparam int GROUPS = (NUM_FINGERS + 3) / 4;
  localparam int QUEUE_DEPTH = 9;

  // pair control, one entry per edge after capture
  logic [14:7] stage_valid;
  logic [13:7] stage_skip;
  logic [14:7] stage_sttd;
  logic [14:7] stage_closed;
  logic [3:0]  stage_code [7:14];
  logic        stage_first;
  logic        stage_pilot;
  logic [13:8] stage_dpch_pilot;
  logic [11:8] stage_hs_first;
  logic [11:8] stage_field_start;
  logic [13:8] stage_field_last;
  logic [3:0]  stage_pattern [8:13];
  logic [9:8]  stage_close_field;
  logic [9:8]  stage_void_field;

  // pair order state
  logic [14:0] index_enable;
  logic        dpch_enable;
  logic        dpch_clock;
  logic [14:0] index_clock;
  logic [6:0]  hs_index [0:14];
  logic [6:0]  dpch_index;
  logic [3:0]  dpch_slot;
  logic        field_open;
  logic [1:0]  field_pair;

  logic        is_dpch;
  logic [6:0]  pair_index;
  logic [6:0]  next_index;
  logic [6:0]  period;
  logic        slot_end;
  logic [3:0]  pair_slot;
  logic [3:0]  next_slot;
  logic        field_was_open;
  logic [1:0]  pilot_number;
  logic [15:0] pilot_entry;
  logic [3:0]  pilot_symbols;

  // datapath
  logic                     run;
  logic                     comb_clock;
  logic signed [22:0]       group_i [0:GROUPS-1];
  logic signed [22:0]       group_q [0:GROUPS-1];
  logic signed [22:0]       group_sum_i [0:GROUPS-1];
  logic signed [22:0]       group_sum_q [0:GROUPS-1];
  logic signed [23:0]       tree_sum_i;
  logic signed [23:0]       tree_sum_q;
  logic signed [23:0]       sum_i;
  logic signed [23:0]       sum_q;
  logic                     hold_weighted;
  logic signed [23:0]       hold_i;
  logic signed [23:0]       hold_q;
  logic signed [31:0]       triple_i;
  logic signed [31:0]       triple_q;
  logic signed [31:0]       scaled_i;
  logic signed [31:0]       scaled_q;
  logic [1:0]               weight;
  logic [1:0]               weight_now;
  logic                     weight_live;
  logic [1:0]               code_weight;
  logic [1:0]               hs_weight [0:14];
  logic [1:0]               pair_weight;
  logic                     y_add;
  logic                     y_double;
  logic                     y_neg_i;
  logic                     y_neg_q;
  logic                     y_cross;
  logic                     y_cross_neg_i;
  logic                     y_cross_neg_q;
  logic signed [25:0]       direct_i;
  logic signed [25:0]       direct_q;
  logic signed [25:0]       cross_i;
  logic signed [25:0]       cross_q;
  logic signed [25:0]       carry_i;
  logic signed [25:0]       carry_q;
  logic [3:0]               shift;
  logic signed [25:0]       round_bit;
  logic [3:0]               symbol_shift;
  logic signed [25:0]       symbol_i;
  logic signed [25:0]       symbol_q;
  logic signed [25:0]       shifted_i;
  logic signed [25:0]       shifted_q;
  logic [23:0]              saturated;
  logic [23:0]              first_symbol;
  logic [23:0]              second_symbol;

  // output queue
  logic [51:0]              queue_entry [0:QUEUE_DEPTH-1];
  logic [QUEUE_DEPTH-1:0]   entry_enable;
  logic [QUEUE_DEPTH-1:0]   entry_clock;
  logic [3:0]               queue_read;
  logic [3:0]               queue_write;
  logic [3:0]               queue_write_next;
  logic [3:0]               queue_count;
  logic                     queue_empty;
  logic                     push;
  logic                     pop;
  logic                     head_load;
  logic                     head_from_queue;
  logic [51:0]              new_entry;

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_skip <= '0;
      stage_sttd <= '0;
      stage_closed <= '0;
      stage_first <= 1'b0;
      stage_pilot <= 1'b0;
      for (int s = 7; s <= 14; s++) begin
        stage_code[s] <= '0;
      end
    end else begin
      stage_valid[7] <= cap_valid;
      stage_skip[7] <= cap_skip;
      stage_sttd[7] <= (div_mode == 2'd1);
      stage_closed[7] <= (div_mode == 2'd2);
      stage_code[7] <= cap_code;
      stage_first <= cap_first;
      stage_pilot <= cap_pilot;
      stage_valid[14:8] <= stage_valid[13:7];
      stage_skip[13:8] <= stage_skip[12:7];
      stage_sttd[14:8] <= stage_sttd[13:7];
      stage_closed[14:8] <= stage_closed[13:7];
      for (int s = 8; s <= 14; s++) begin
        stage_code[s] <= stage_code[s-1];
      end
    end
  end

  // slot and pilot field position, in pair order
  assign is_dpch = (stage_code[7] == 4'd15);
  assign pair_index = stage_first ? 7'd0 : (is_dpch ? dpch_index : hs_index[stage_code[7]]);
  assign period = is_dpch ? dpch_pairs : hs_pairs;
  assign slot_end = ((pair_index + 7'd1) == period);
  assign next_index = slot_end ? 7'd0 : pair_index + 7'd1;
  assign pair_slot = stage_first ? dpch_start_slot : dpch_slot;
  assign next_slot = !slot_end ? pair_slot : ((pair_slot >= 4'd14) ? 4'd0 : pair_slot + 4'd1);
  assign field_was_open = field_open & !stage_first;
  assign pilot_number = field_was_open ? field_pair : 2'd0;
  assign pilot_entry = (pair_slot <= 4'd14) ? pilot2[pair_slot*16 +: 16] : 16'd0;
  assign pilot_symbols = pilot_entry[pilot_number*4 +: 4];

  rake_clock_gate u_dpch_gate (
    .clk     (clk),
    .enable  (dpch_enable),
    .scan_en (scan_en),
    .gclk    (dpch_clock)
  );

  always_ff @(posedge dpch_clock or negedge rst_n) begin
    if (!rst_n) begin
      dpch_index <= '0;
      dpch_slot <= '0;
      field_open <= 1'b0;
      field_pair <= '0;
    end else begin
      dpch_index <= next_index;
      dpch_slot <= next_slot;
      if (stage_pilot) begin
        field_open <= (pilot_number != pilot_pairs_m1);
        field_pair <= pilot_number + 2'd1;
      end else begin
        field_open <= 1'b0;
        field_pair <= 2'd0;
      end
    end
  end

  // pair count gates, one per code
  // A skipped row counts like a read one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_enable <= '0;
      dpch_enable <= 1'b0;
    end else begin
      for (int c = 0; c < 15; c++) begin
        index_enable[c] <= (cap_valid | cap_skip) & (cap_code == 4'(c));
      end
      dpch_enable <= (cap_valid | cap_skip) & (cap_code == 4'd15);
    end
  end

  for (genvar c = 0; c < 15; c++) begin : g_code
    rake_clock_gate u_index_gate (
      .clk     (clk),
      .enable  (index_enable[c]),
      .scan_en (scan_en),
      .gclk    (index_clock[c])
    );

    logic [6:0] index;

    always_ff @(posedge index_clock[c] or negedge rst_n) begin
      if (!rst_n) begin
        index <= '0;
      end else begin
        index <= next_index;
      end
    end

    assign hs_index[c] = index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_dpch_pilot <= '0;
      stage_hs_first <= '0;
      stage_field_start <= '0;
      stage_field_last <= '0;
      stage_close_field <= '0;
      stage_void_field <= '0;
      for (int s = 8; s <= 13; s++) begin
        stage_pattern[s] <= '0;
      end
    end else begin
      stage_dpch_pilot[8] <= is_dpch & stage_pilot;
      stage_hs_first[8] <= !is_dpch & (pair_index == 7'd0);
      stage_field_start[8] <= !field_was_open;
      stage_field_last[8] <= (pilot_number == pilot_pairs_m1);
      stage_pattern[8] <= pilot_symbols;
      stage_close_field[8] <= is_dpch & !stage_pilot & field_was_open;
      stage_void_field[8] <= is_dpch & stage_first;
      stage_dpch_pilot[13:9] <= stage_dpch_pilot[12:8];
      stage_hs_first[11:9] <= stage_hs_first[10:8];
      stage_field_start[11:9] <= stage_field_start[10:8];
      stage_field_last[13:9] <= stage_field_last[12:8];
      stage_close_field[9] <= stage_close_field[8];
      stage_void_field[9] <= stage_void_field[8];
      for (int s = 9; s <= 13; s++) begin
        stage_pattern[s] <= stage_pattern[s-1];
      end
    end
  end

  // verification requests
  // They go with the closed-loop sums of each pair, which the hold register carries one
  // cycle after the tree (edges 12 and 14), so that the weight unit sees them on the same
  // cycles as the pairs see its weights. A skipped row opens, closes and voids a field
  // like a read one and adds nothing to it.
  logic [13:9] stage_row;

  assign stage_row = stage_valid[13:9] | stage_skip[13:9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ver_close <= 1'b0;
      ver_void <= 1'b0;
      ver_acc <= 1'b0;
      ver_start <= 1'b0;
      ver_decide <= 1'b0;
      ver_pattern <= '0;
    end else begin
      ver_close <= stage_row[9] & stage_closed[9] & stage_close_field[9];
      ver_void <= stage_row[9] & stage_void_field[9];
      ver_acc <= (stage_valid[11] & stage_closed[11] & stage_dpch_pilot[11])
               | (stage_valid[13] & stage_closed[13] & stage_dpch_pilot[13]);
      ver_start <= stage_row[11] & stage_closed[11] & stage_dpch_pilot[11] & stage_field_start[11];
      ver_decide <= stage_row[13] & stage_closed[13] & stage_dpch_pilot[13] & stage_field_last[13];
      ver_pattern <= (stage_valid[11] & stage_closed[11]) ? stage_pattern[11][1:0] : stage_pattern[13][3:2];
    end
  end

  // clock for the tree and symbol stages, edges 9 to 14 of every pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= |stage_valid[12:7] || |stage_skip[11:7];
    end
  end

  rake_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (run),
    .scan_en (scan_en),
    .gclk    (comb_clock)
  );

  // combining tree
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum_i[g] = '0;
      group_sum_q[g] = '0;
      for (int k = 0; k < 4; k++) begin
        if (4*g + k < NUM_FINGERS) begin
          group_sum_i[g] = group_sum_i[g] + 23'(signed'(lane_product[(4*g+k)*42 +: 21]));
          group_sum_q[g] = group_sum_q[g] + 23'(signed'(lane_product[(4*g+k)*42+21 +: 21]));
        end
      end
    end
  end

  always_comb begin
    tree_sum_i = '0;
    tree_sum_q = '0;
    for (int g = 0; g < GROUPS; g++) begin
      tree_sum_i = tree_sum_i + 24'(group_i[g]);
      tree_sum_q = tree_sum_q + 24'(group_q[g]);
    end
  end

  always_ff @(posedge comb_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_i[g] <= '0;
        group_q[g] <= '0;
      end
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_i[g] <= group_sum_i[g];
        group_q[g] <= group_sum_q[g];
      end
      sum_i <= tree_sum_i;
      sum_q <= tree_sum_q;
    end
  end

  assign ver_sum = {hold_q, hold_i};

  // antenna-1 weight, 181/256 = (3 x 60 + 1)/256
  assign triple_i = 32'(sum_i) + (32'(sum_i) <<< 1);
  assign triple_q = 32'(sum_q) + (32'(sum_q) <<< 1);
  assign scaled_i = (triple_i <<< 6) - (triple_i <<< 2) + 32'(sum_i);
  assign scaled_q = (triple_q <<< 6) - (triple_q <<< 2) + 32'(sum_q);

  // antenna-2 weight of the pair
  // The weight is taken from w2_ver while the first symbol is formed (edge 11 to 12) and is
  // held for the second. A pilot field is decided at edge 15 of its last pair and a data pair
  // closes an open field at its own edge 11, so with closed-loop reads at least four cycles
  // apart every later pair takes the new index. The code's own weight and the choice between
  // the two are looked up a cycle ahead, as no other pair can change them in between.
  assign weight = weight_live ? w2_ver : code_weight;
  assign weight_now = stage_valid[11] ? weight : pair_weight;

  always_ff @(posedge comb_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_weighted <= 1'b0;
      hold_i <= '0;
      hold_q <= '0;
      weight_live <= 1'b0;
      code_weight <= '0;
      pair_weight <= '0;
      for (int c = 0; c < 15; c++) begin
        hs_weight[c] <= '0;
      end
    end else begin
      hold_weighted <= (stage_valid[9] & stage_closed[9]) | (stage_valid[11] & stage_closed[11]);
      hold_i <= hold_weighted ? 24'(scaled_i >>> 8) : sum_i;
      hold_q <= hold_weighted ? 24'(scaled_q >>> 8) : sum_q;
      weight_live <= (stage_code[10] == 4'd15) || stage_hs_first[10];
      code_weight <= hs_weight[stage_code[10]];
      pair_weight <= weight_now;
      if (stage_row[11] && stage_code[11] != 4'd15 && stage_hs_first[11]) begin
        hs_weight[stage_code[11]] <= w2_ver;
      end
    end
  end

  // symbol terms of the pair at stage 11 (first symbol) or 13 (second symbol)
  assign y_add = (stage_valid[11] & (stage_sttd[11] | stage_closed[11]))
               | (stage_valid[13] & (stage_sttd[13] | stage_closed[13]));
  assign y_double = (stage_valid[11] & stage_sttd[11]) | (stage_valid[13] & stage_sttd[13]);
  assign y_cross = (stage_valid[11] & stage_closed[11]) | (stage_valid[13] & stage_closed[13]);
  assign y_neg_i = (stage_valid[11] & stage_sttd[11]) ? 1'b0 : ((stage_valid[13] & stage_sttd[13]) | weight_now[1]);
  assign y_neg_q = (stage_valid[11] & stage_sttd[11]) | (!(stage_valid[13] & stage_sttd[13]) & weight_now[1]);
  assign y_cross_neg_i = weight_now[0];
  assign y_cross_neg_q = !weight_now[0];

  // 2y + 2^OUT_SHIFT
  // the closed-loop antenna-2 term is not halved here because its floor and the rounding
  // shift compose into one shift by OUT_SHIFT + 1, which holds only while no rounding bit
  // is added at OUT_SHIFT 0
  assign direct_i = y_add ? ((26'(sum_i) ^ {26{y_neg_i}}) <<< y_double) : 26'd0;
  assign direct_q = y_add ? ((26'(sum_q) ^ {26{y_neg_q}}) <<< y_double) : 26'd0;
  assign cross_i = y_cross ? (26'(sum_q) ^ {26{y_cross_neg_i}}) : 26'd0;
  assign cross_q = y_cross ? (26'(sum_i) ^ {26{y_cross_neg_q}}) : 26'd0;
  assign carry_i = 26'({y_add & y_neg_i & y_double, y_add & y_neg_i & !y_double}) + 26'(y_cross & y_cross_neg_i);
  assign carry_q = 26'({y_add & y_neg_q & y_double, y_add & y_neg_q & !y_double}) + 26'(y_cross & y_cross_neg_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      round_bit <= '0;
    end else begin
      shift <= out_shift;
      round_bit <= (out_shift == 4'd0) ? 26'd0 : (26'd1 << out_shift);
    end
  end

  // Each symbol keeps the OUT_SHIFT registered with its rounding bit, so that it is
  // rounded and shifted with one value.
  always_ff @(posedge comb_clock or negedge rst_n) begin
    if (!rst_n) begin
      symbol_i <= '0;
      symbol_q <= '0;
      symbol_shift <= '0;
    end else begin
      symbol_i <= (26'(hold_i) <<< 1) + direct_i + cross_i + carry_i + round_bit;
      symbol_q <= (26'(hold_q) <<< 1) + direct_q + cross_q + carry_q + round_bit;
      symbol_shift <= shift;
    end
  end

  // scaling and saturation
  assign shifted_i = (symbol_i >>> 1) >>> symbol_shift;
  assign shifted_q = (symbol_q >>> 1) >>> symbol_shift;
  assign saturated[11:0] = (shifted_i > 26'sd2047) ? 12'h7FF : ((shifted_i < -26'sd2048) ? 12'h800 : shifted_i[11:0]);
  assign saturated[23:12] = (shifted_q > 26'sd2047) ? 12'h7FF : ((shifted_q < -26'sd2048) ? 12'h800 : shifted_q[11:0]);

  always_ff @(posedge comb_clock or negedge rst_n) begin
    if (!rst_n) begin
      first_symbol <= '0;
      second_symbol <= '0;
    end else begin
      if (stage_valid[12]) begin
        first_symbol <= saturated;
      end
      second_symbol <= saturated;
    end
  end

  // output queue, nine entries ahead of the east port register
  // Every pair is written into the queue at its edge 15 and reaches the port register at
  // edge 16 at the earliest, so the write needs no bypass and each entry gate can be
  // enabled from stage 13, one cycle ahead.
  assign push = stage_valid[14];
  assign new_entry = {stage_code[14], (stage_sttd[14] | stage_closed[14]) ? saturated : second_symbol, first_symbol};
  assign queue_empty = (queue_count == 4'd0);
  assign pop = comb_valid & comb_ready;
  assign head_load = pop | !comb_valid;
  assign head_from_queue = head_load & !queue_empty;
  assign queue_write_next = !push ? queue_write : ((queue_write == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_write + 4'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comb_valid <= 1'b0;
      comb_data <= '0;
      comb_code <= '0;
    end else if (head_load) begin
      comb_valid <= !queue_empty;
      if (!queue_empty) begin
        comb_code <= queue_entry[queue_read][51:48];
        comb_data <= queue_entry[queue_read][47:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_enable <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        entry_enable[e] <= stage_valid[13] & (queue_write_next == 4'(e));
      end
      queue_write <= queue_write_next;
      if (head_from_queue) begin
        queue_read <= (queue_read == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : queue_read + 4'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(head_from_queue);
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    rake_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (entry_enable[e]),
      .scan_en (scan_en),
      .gclk    (entry_clock[e])
    );

    logic [51:0] entry;

    always_ff @(posedge entry_clock[e] or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= new_entry;
      end
    end

    assign queue_entry[e] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

  // the release holds at most ten pairs between its read and the east port
  assert property (@(posedge clk) !(push && !head_from_queue && queue_count == 4'(QUEUE_DEPTH)));

endmodule

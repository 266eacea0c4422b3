module sampling_miter #(
  parameter int NUM_FINGERS = 6,
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      cap_valid,
  input  logic [41:0]               product_rtl,
  input  logic [41:0]               product_mutant,
  input  logic [1:0]                div_mode,
  input  logic [3:0]                cap_code,
  input  logic                      cap_pilot,
  input  logic                      cap_first,
  input  logic                      cap_skip,
  input  logic [NUM_FINGERS*42-1:0] other_product,
  input  logic [3:0]                out_shift,
  input  logic [6:0]                hs_pairs,
  input  logic [6:0]                dpch_pairs,
  input  logic [3:0]                dpch_start_slot,
  input  logic [1:0]                pilot_pairs_m1,
  input  logic [15*16-1:0]          pilot2,
  input  logic [1:0]                w2_ver,
  input  logic                      comb_ready
);

  // first step in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // edges since the last capture, and whether that capture ran four products
  logic [2:0] since = 3'd7;
  logic       four = 1'b0;
  logic       window = 1'b0;
  logic       cap_last = 1'b0;
  logic       in_window;

  // The next edge lies in the window when it is at most four edges after a capture with
  // diversity, or two after one without. A capture edge counts for the capture before it,
  // whose products the lane is still forming.
`ifdef SHORT_WINDOW
  assign in_window = 4'(since) + 4'd1 <= (four ? 4'd3 : 4'd2);
`else
  assign in_window = 4'(since) + 4'd1 <= (four ? 4'd4 : 4'd2);
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 3'd7;
      four <= 1'b0;
      window <= 1'b0;
      cap_last <= 1'b0;
    end else begin
      window <= in_window;
      cap_last <= cap_valid;
      if (cap_valid) begin
        since <= 3'd0;
        four <= div_mode == 2'd1 || div_mode == 2'd2;
      end else if (since != 3'd7) begin
        since <= since + 3'd1;
      end
    end
  end

  // functional mode and grants at least two cycles apart
  // The lane proof shows the products equal inside the window, where they are assumed here.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    assume (!(cap_valid && cap_last));
`ifndef FREE_PRODUCTS
    assume (!window || product_rtl == product_mutant);
`endif
  end

  logic [NUM_FINGERS*42-1:0] lanes_rtl;
  logic [NUM_FINGERS*42-1:0] lanes_mutant;

  always_comb begin
    lanes_rtl = other_product;
    lanes_rtl[LANE*42 +: 42] = product_rtl;
    lanes_mutant = other_product;
    lanes_mutant[LANE*42 +: 42] = product_mutant;
  end

  typedef struct packed {
    logic [47:0] ver_sum;
    logic        ver_acc;
    logic        ver_start;
    logic        ver_decide;
    logic        ver_close;
    logic        ver_void;
    logic [1:0]  ver_pattern;
    logic        comb_valid;
    logic [47:0] comb_data;
    logic [3:0]  comb_code;
    logic        credit_return;
  } combined_t;

  combined_t out_rtl;
  combined_t out_mutant;

  rake_combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_combiner_rtl (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cap_valid       (cap_valid),
    .cap_code        (cap_code),
    .cap_pilot       (cap_pilot),
    .cap_first       (cap_first),
    .cap_skip        (cap_skip),
    .lane_product    (lanes_rtl),
    .div_mode        (div_mode),
    .out_shift       (out_shift),
    .hs_pairs        (hs_pairs),
    .dpch_pairs      (dpch_pairs),
    .dpch_start_slot (dpch_start_slot),
    .pilot_pairs_m1  (pilot_pairs_m1),
    .pilot2          (pilot2),
    .w2_ver          (w2_ver),
    .ver_sum         (out_rtl.ver_sum),
    .ver_acc         (out_rtl.ver_acc),
    .ver_start       (out_rtl.ver_start),
    .ver_decide      (out_rtl.ver_decide),
    .ver_close       (out_rtl.ver_close),
    .ver_void        (out_rtl.ver_void),
    .ver_pattern     (out_rtl.ver_pattern),
    .comb_valid      (out_rtl.comb_valid),
    .comb_data       (out_rtl.comb_data),
    .comb_code       (out_rtl.comb_code),
    .comb_ready      (comb_ready),
    .credit_return   (out_rtl.credit_return)
  );

  rake_combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_combiner_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cap_valid       (cap_valid),
    .cap_code        (cap_code),
    .cap_pilot       (cap_pilot),
    .cap_first       (cap_first),
    .cap_skip        (cap_skip),
    .lane_product    (lanes_mutant),
    .div_mode        (div_mode),
    .out_shift       (out_shift),
    .hs_pairs        (hs_pairs),
    .dpch_pairs      (dpch_pairs),
    .dpch_start_slot (dpch_start_slot),
    .pilot_pairs_m1  (pilot_pairs_m1),
    .pilot2          (pilot2),
    .w2_ver          (w2_ver),
    .ver_sum         (out_mutant.ver_sum),
    .ver_acc         (out_mutant.ver_acc),
    .ver_start       (out_mutant.ver_start),
    .ver_decide      (out_mutant.ver_decide),
    .ver_close       (out_mutant.ver_close),
    .ver_void        (out_mutant.ver_void),
    .ver_pattern     (out_mutant.ver_pattern),
    .comb_valid      (out_mutant.comb_valid),
    .comb_data       (out_mutant.comb_data),
    .comb_code       (out_mutant.comb_code),
    .comb_ready      (comb_ready),
    .credit_return   (out_mutant.credit_return)
  );

  // The weight unit adds ver_sum only in a cycle of ver_acc, so the sum is compared there
  // alone. Every other output of the combiner is compared in every cycle.
`ifndef CONTROL_ONLY
  always_comb begin
    if (started) begin
      assert (out_rtl.ver_acc == out_mutant.ver_acc);
      assert (!out_rtl.ver_acc || out_rtl.ver_sum == out_mutant.ver_sum);
      assert (out_rtl.ver_start == out_mutant.ver_start);
      assert (out_rtl.ver_decide == out_mutant.ver_decide);
      assert (out_rtl.ver_close == out_mutant.ver_close);
      assert (out_rtl.ver_void == out_mutant.ver_void);
      assert (out_rtl.ver_pattern == out_mutant.ver_pattern);
      assert (out_rtl.comb_valid == out_mutant.comb_valid);
      assert (out_rtl.comb_data == out_mutant.comb_data);
      assert (out_rtl.comb_code == out_mutant.comb_code);
      assert (out_rtl.credit_return == out_mutant.credit_return);
    end
  end
`endif

`ifdef COVER
  always_comb begin
    if (started) begin
      cover (out_rtl.comb_valid && u_combiner_rtl.stage_valid[14] && u_combiner_rtl.stage_closed[14]);
      cover (out_rtl.ver_acc && out_rtl.ver_decide);
    end
  end
`endif

  // tree and symbol registers that hold products from inside the window
  // Each loads at every edge of the combiner's gated clock from the stage before it, and the
  // symbol stage reads the sum only when a diversity term is added.
  logic clean_group = 1'b1;
  logic clean_sum = 1'b1;
  logic clean_hold = 1'b1;
  logic clean_symbol = 1'b1;
  logic clean_second = 1'b1;
  logic sum_used;

  assign sum_used = u_combiner_rtl.y_add || u_combiner_rtl.y_cross;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean_group <= 1'b1;
      clean_sum <= 1'b1;
      clean_hold <= 1'b1;
      clean_symbol <= 1'b1;
      clean_second <= 1'b1;
    end else if (u_combiner_rtl.run) begin
      clean_group <= window;
      clean_sum <= clean_group;
      clean_hold <= clean_sum;
      clean_symbol <= clean_hold && (clean_sum || !sum_used);
      clean_second <= clean_symbol;
    end
  end

  // clean values at each first symbol, queue write and verification sum
  // These facts follow from the control alone. They are proved with CONTROL_ONLY and assumed
  // in the data proof, so that its induction needs a single edge.
`ifdef CONTROL_ONLY
  `define CONTROL assert
`else
  `define CONTROL assume
`endif

  always_comb begin
    if (started && rst_n) begin
      first_symbol_clean: `CONTROL (!(u_combiner_rtl.run && u_combiner_rtl.stage_valid[12]) || clean_symbol);
      sttd_write_clean: `CONTROL (!u_combiner_rtl.stage_valid[14]
                                  || !(u_combiner_rtl.stage_sttd[14] || u_combiner_rtl.stage_closed[14])
                                  || clean_symbol);
      nodiv_write_clean: `CONTROL (!u_combiner_rtl.stage_valid[14]
                                   || u_combiner_rtl.stage_sttd[14] || u_combiner_rtl.stage_closed[14]
                                   || clean_second);
      ver_sum_clean: `CONTROL (!out_rtl.ver_acc || clean_hold);
      entry_write_push: `CONTROL (u_combiner_rtl.entry_enable == '0 || u_combiner_rtl.stage_valid[14]);
    end
  end

  // registers that no product reaches, and data registers wherever their flag is set
`ifndef CONTROL_ONLY
  `define SAME(name) assert (u_combiner_rtl.name == u_combiner_mutant.name);

  always_comb begin
    if (started) begin
      `SAME(stage_valid)
      `SAME(stage_skip)
      `SAME(stage_sttd)
      `SAME(stage_closed)
      `SAME(stage_code)
      `SAME(stage_first)
      `SAME(stage_pilot)
      `SAME(stage_dpch_pilot)
      `SAME(stage_hs_first)
      `SAME(stage_field_start)
      `SAME(stage_field_last)
      `SAME(stage_pattern)
      `SAME(stage_close_field)
      `SAME(stage_void_field)
      `SAME(index_enable)
      `SAME(dpch_enable)
      `SAME(hs_index)
      `SAME(dpch_index)
      `SAME(dpch_slot)
      `SAME(field_open)
      `SAME(field_pair)
      `SAME(run)
      `SAME(hold_weighted)
      `SAME(weight_live)
      `SAME(code_weight)
      `SAME(pair_weight)
      `SAME(hs_weight)
      `SAME(shift)
      `SAME(round_bit)
      `SAME(first_symbol)
      `SAME(entry_enable)
      `SAME(queue_read)
      `SAME(queue_write)
      `SAME(queue_count)
      `SAME(queue_entry)
      `SAME(u_clock_gate.u_cell.open)
      `SAME(u_dpch_gate.u_cell.open)
      if (clean_group) begin
        `SAME(group_i)
        `SAME(group_q)
      end
      if (clean_sum) begin
        `SAME(sum_i)
        `SAME(sum_q)
      end
      if (clean_hold) begin
        `SAME(hold_i)
        `SAME(hold_q)
      end
      if (clean_symbol) begin
        `SAME(symbol_i)
        `SAME(symbol_q)
      end
      if (clean_second) begin
        `SAME(second_symbol)
      end
    end
  end

  // clock gate latches of each code's pair count and each queue entry
  for (genvar c = 0; c < 15; c++) begin : g_code_gate
    always_comb begin
      if (started) begin
        `SAME(g_code[c].u_index_gate.u_cell.open)
      end
    end
  end

  for (genvar e = 0; e < 9; e++) begin : g_entry_gate
    always_comb begin
      if (started) begin
        `SAME(g_entry[e].u_entry_gate.u_cell.open)
      end
    end
  end
`endif

endmodule

module rake_release #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      pair_valid,
  input  logic [3:0]                pair_finger,
  input  logic [3:0]                pair_code,
  input  logic                      pair_pilot,
  input  logic [31:0]               pair_data,
  input  logic [NUM_FINGERS-1:0]    pair_finger_select,
  input  logic [15:0]               pair_code_select,
  input  logic                      discard_pulse,

  input  logic [NUM_FINGERS-1:0]    finger_en,
  input  logic [NUM_FINGERS*10-1:0] join_hs,
  input  logic [NUM_FINGERS*10-1:0] join_dpch,
  input  logic [1:0]                div_mode,
  input  logic [15:0]               code_start,
  input  logic [15:0]               code_stop,
  input  logic                      credit_return,

  output logic                      wr_valid,
  output logic [3:0]                wr_finger,
  output logic [7:0]                wr_addr,
  output logic [31:0]               wr_data,

  output logic                      rd_valid,
  output logic [7:0]                rd_addr,
  output logic [NUM_FINGERS-1:0]    rd_mask,
  output logic [3:0]                rd_code,
  output logic                      rd_pilot,
  output logic                      rd_first,
  output logic                      rd_skip,

  output logic                      release_ready,
  output logic                      release_hold,
  output logic [15:0]               code_run,
  output logic [15:0]               drop_count,
  output logic [15:0]               discard_count,
  output logic [16*12-1:0]          skip_count
);

  localparam int NF = NUM_FINGERS;

  // finger enables as last seen
  logic [NF-1:0] enable_q;
  logic [NF-1:0] joining;
  logic          joining_any;
  logic          leaving_any;
  logic          left;

  assign joining = finger_en & ~enable_q;
  assign joining_any = joining != '0;
  assign leaving_any = (enable_q & ~finger_en) != '0;

  // per code state
  logic [15:0][9:0] read_pointer;
  logic [15:0]      first_row;
  logic [15:0]      pilot_row;
  logic [15:0]      complete;

  // row lookup
  logic [NF-1:0]      finger_select;
  logic [NF-1:0][9:0] finger_number;
  logic [9:0]         lookup_number;
  logic [9:0]         lookup_pointer;
  logic [15:0]        read_select;
  logic               lookup_read;
  logic [9:0]         distance_now;
  logic [9:0]         distance_stepped;
  logic [3:0]         distance_row;
  logic               run_hit;
  logic [1:0]         late_both;
  logic [1:0]         overrun_both;
  logic [1:0]         window_both;
  logic [1:0]         far_both;
  logic               late;
  logic               overrun;
  logic               window;
  logic               far;
  logic               advance;
  logic               write;

  always_comb begin
    lookup_number = '0;
    for (int f = 0; f < NF; f++) begin
      finger_select[f] = pair_finger == 4'(f);
      lookup_number = lookup_number | finger_number[f];
    end
    lookup_pointer = '0;
    for (int c = 0; c < 16; c++) begin
      lookup_pointer = lookup_pointer | (pair_code_select[c] ? read_pointer[c] : 10'd0);
    end
  end

  // The read pointer advances one edge after the read command, so a pair of the
  // code read at the last edge is measured against the pointer plus one. Both
  // differences are classified and the pending step selects only the classes, so
  // that synthesis does not move the select in front of the subtraction.
  assign lookup_read = (pair_code_select & read_select) != '0;
  assign distance_now = lookup_number - lookup_pointer;
  assign distance_stepped = lookup_number + ~lookup_pointer;
  assign distance_row = lookup_read ? distance_stepped[3:0] : distance_now[3:0];

  // classes
  for (genvar k = 0; k < 2; k++) begin : g_distance
    logic [9:0] value;

    assign value = k == 0 ? distance_now : distance_stepped;
    assign late_both[k] = value[9];
    assign overrun_both[k] = ~value[9] & (value[8:4] != '0);
    assign window_both[k] = value == 10'd16;
    assign far_both[k] = ~value[9] & (value[8:5] == 4'hf);
  end

  assign late = late_both[lookup_read];
  assign overrun = overrun_both[lookup_read];
  assign window = window_both[lookup_read];
  assign far = far_both[lookup_read];

  // classes: stopped code or retired finger, late, overrun, written
  logic [NF-1:0] retired_lookup;

  assign run_hit = (pair_code_select & code_run) != '0 && (pair_finger_select & retired_lookup) == '0;
  assign advance = pair_valid & run_hit;
  assign write = advance & ~late & ~overrun;

  // refresh
  // One code a cycle has its flags recomputed for every finger: the code read at
  // the last edge, otherwise the next in a free-running scan. The scan settles the
  // flags that a join left low. The one-hot select is registered from the grant.
  logic [3:0]  scan_code;
  logic [3:0]  scan_next;
  logic [15:0] refresh_select;
  logic [9:0]  refresh_pointer;
  logic        read_step;

  assign read_step = rd_valid | rd_skip;
  assign scan_next = read_step ? scan_code : scan_code + 4'd1;

  always_comb begin
    refresh_pointer = '0;
    for (int c = 0; c < 16; c++) begin
      refresh_pointer = refresh_pointer | (refresh_select[c] ? read_pointer[c] : 10'd0);
    end
  end

  // code arbiter signals
  logic [15:0]      grant_raw;
  logic [15:0]      grant;
  logic             grant_any;
  logic [3:0]       grant_code;
  logic [3:0]       grant_row;
  logic [15:0][3:0] pointer_row;

  for (genvar c = 0; c < 16; c++) begin : g_row
    assign pointer_row[c] = read_pointer[c][3:0];
  end

  always_comb begin
    grant_row = '0;
    for (int c = 0; c < 16; c++) begin
      grant_row = grant_row | (grant_raw[c] ? pointer_row[c] : 4'd0);
    end
  end

  // held pair, declared ahead of the row marks that use it
  logic          joined;
  logic [15:0]   unsettled;
  logic          lookup_complete;
  logic          held;
  logic          hold_read;
  logic          hold_cancel;
  logic          hold_waiting;
  logic          hold_write;
  logic          hold_drop;
  logic          hold_discard;
  logic [NF-1:0] hold_finger_select;
  logic [15:0]   hold_code_select;
  logic [3:0]    hold_finger;
  logic [3:0]    hold_code;
  logic [3:0]    hold_row;
  logic          hold_pilot;
  logic [31:0]   hold_data;

  // row marks, one edge behind the write and read commands
  // A row is read two edges after its last write at the earliest, and a freed row is
  // written again two edges after its read at the earliest, so the marks may follow
  // the registered commands. A start clears the code at once and cancels the mark of
  // a pair accepted with it.
  logic              row_write;
  logic              row_pilot;
  logic [15:0]       write_code;
  logic [15:0]       write_row;
  logic [15:0]       read_code;
  logic [15:0]       read_row;
  logic [15:0][15:0] row_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_write <= 1'b0;
      row_pilot <= 1'b0;
    end else begin
      row_write <= (write & ((pair_code_select & code_start) == '0)) | hold_write;
      row_pilot <= hold_write ? hold_pilot : pair_pilot;
    end
  end

  assign write_code = row_write ? 16'b1 << wr_addr[7:4] : 16'd0;
  assign write_row = 16'b1 << wr_addr[3:0];
  assign read_code = read_select;
  assign read_row = 16'b1 << rd_addr[3:0];

  for (genvar c = 0; c < 16; c++) begin : g_code
    assign row_clear[c] = code_start[c] ? 16'hffff : (read_code[c] ? read_row : 16'd0);
  end

  // read pointers, one clock gate per code
  // The pointer of the code read at the last edge advances one edge late. The code
  // is not read again before then, and the lookup and the refresh add the pending
  // step meanwhile.
  logic [9:0] pointer_next;

  assign pointer_next = refresh_pointer + 10'd1;

  for (genvar c = 0; c < 16; c++) begin : g_pointer
    logic       pointer_clock;
    logic [9:0] pointer_q;
    logic       first_q;

    rake_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (code_start[c] | read_code[c]),
      .scan_en (scan_en),
      .gclk    (pointer_clock)
    );

    always_ff @(posedge pointer_clock or negedge rst_n) begin
      if (!rst_n) begin
        pointer_q <= '0;
        first_q <= 1'b0;
      end else begin
        pointer_q <= code_start[c] ? 10'd0 : pointer_next;
        first_q <= code_start[c];
      end
    end

    assign read_pointer[c] = pointer_q;
    assign first_row[c] = first_q;
  end

  // per finger: pair numbers, release flags and row marks
  // Rows are indexed by pair number mod 16. The stored flags of the code read at
  // the last edge are stale for one cycle and the refresh stands in for them.
  // Ingress passes a finger's pairs only from the cycle after its join, so a join
  // and a pair never load the same finger at one edge.
  logic [NF-1:0][15:0] finger_passed;
  logic [NF-1:0][15:0] finger_ahead;
  logic [NF-1:0]       refresh_passed;
  logic [NF-1:0]       refresh_ahead;
  logic [NF-1:0]       row_marks;
  logic [NF-1:0][15:0] finger_retired;
  logic [NF-1:0]       refresh_retired;
  logic [NF-1:0][15:0][15:0] finger_written;
  logic [15:0]         retire_code;

  for (genvar f = 0; f < NF; f++) begin : g_finger
    logic [15:0][9:0]  number;
    logic [15:0]       counted;
    logic [15:0]       slot_select;
    logic [15:0]       code_counted;
    logic [15:0]       refresh_counted;
    logic [15:0]       hit;
    logic [15:0]       number_enable;
    logic [15:0]       flag_enable;
    logic [15:0]       passed;
    logic [15:0]       ahead;
    logic [15:0][15:0] written;
    logic [15:0]       read_rows;
    logic              active;
    logic              marking;
    logic [9:0]        hs_value;
    logic [9:0]        dpch_value;
    logic [9:0]        code_number;
    logic [9:0]        lookup_value;
    logic [9:0]        lookup_next;
    logic [9:0]        lookup_now;
    logic [9:0]        lookup_stepped;
    logic [1:0]        lookup_passed_both;
    logic [1:0]        lookup_ahead_both;
    logic              lookup_passed;
    logic              lookup_ahead;
    logic [9:0]        refresh_number;
    logic [9:0]        refresh_now;
    logic [9:0]        refresh_stepped;
    logic [1:0]        refresh_passed_both;
    logic [1:0]        refresh_ahead_both;

    // Each finger has its own copy of the refresh select, so that one register does
    // not drive the number selects of every finger. The copy is held at zero while
    // the finger is disabled, which keeps synthesis from merging the copies and
    // costs nothing because a join clears the flags again.
    logic [15:0] refresh_copy;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        refresh_copy <= 16'd1;
      end else begin
        refresh_copy <= finger_en[f] ? (grant_any ? grant : 16'b1 << scan_next) : 16'd0;
      end
    end

    // number reads, zero for a code started since the finger's last load
    assign slot_select = pair_finger_select[f] ? pair_code_select : 16'd0;
    assign code_counted = pair_code_select & counted;
    assign refresh_counted = refresh_copy & counted;

    always_comb begin
      code_number = '0;
      refresh_number = '0;
      for (int c = 0; c < 16; c++) begin
        code_number = code_number | (code_counted[c] ? number[c] : 10'd0);
        refresh_number = refresh_number | (refresh_counted[c] ? number[c] : 10'd0);
      end
    end

    assign lookup_value = pair_finger_select[f] ? code_number : 10'd0;
    assign finger_number[f] = lookup_value;
    assign lookup_next = lookup_value + 10'd1;
    assign hit = advance ? slot_select : 16'd0;
    assign hs_value = joining[f] ? join_hs[f*10 +: 10] : lookup_next;
    assign dpch_value = joining[f] ? join_dpch[f*10 +: 10] : lookup_next;

    // flags after the pair: distance + 1 in 1..511 and in 4..511
    // Each finger classifies its own number, which keeps the OR over the fingers and
    // the fanout to every flag off the lookup path. The flags take the result only on
    // a hit, which needs this finger's select, and the select is one-hot or zero, so
    // the number is then the looked-up one. It is read without the finger select,
    // which takes a gate off the path.
    assign lookup_now = code_number - lookup_pointer;
    assign lookup_stepped = code_number + ~lookup_pointer;
    assign lookup_passed_both[0] = ~lookup_now[9] & (lookup_now[8:0] != 9'h1ff);
    assign lookup_passed_both[1] = ~lookup_stepped[9] & (lookup_stepped[8:0] != 9'h1ff);
    assign lookup_ahead_both[0] = lookup_passed_both[0] & ((lookup_now[8:2] != '0) | (lookup_now[1:0] == 2'd3));
    assign lookup_ahead_both[1] = lookup_passed_both[1] & ((lookup_stepped[8:2] != '0) | (lookup_stepped[1:0] == 2'd3));
    assign lookup_passed = lookup_passed_both[lookup_read];
    assign lookup_ahead = lookup_ahead_both[lookup_read];

    assign refresh_now = refresh_number - refresh_pointer;
    assign refresh_stepped = refresh_number + ~refresh_pointer;
    assign refresh_passed_both[0] = ~refresh_now[9] & (refresh_now[8:0] != '0);
    assign refresh_passed_both[1] = ~refresh_stepped[9] & (refresh_stepped[8:0] != '0);
    assign refresh_ahead_both[0] = ~refresh_now[9] & (refresh_now[8:2] != '0);
    assign refresh_ahead_both[1] = ~refresh_stepped[9] & (refresh_stepped[8:2] != '0);
    assign refresh_passed[f] = refresh_passed_both[read_step];
    assign refresh_ahead[f] = refresh_ahead_both[read_step];
    assign finger_passed[f] = passed;
    assign finger_ahead[f] = ahead;

    // pair numbers and flags, two clock gates per code
    // A start loads an arbitrary number and clears counted, so the number reads as
    // zero.
    assign number_enable = code_start | hit | {16{joining[f]}};
    assign flag_enable = number_enable | refresh_copy;

    for (genvar c = 0; c < 16; c++) begin : g_code
      logic       number_clock;
      logic       flag_clock;
      logic [9:0] number_q;
      logic       counted_q;
      logic       passed_q;
      logic       ahead_q;

      rake_clock_gate u_number_gate (
        .clk     (clk),
        .enable  (number_enable[c]),
        .scan_en (scan_en),
        .gclk    (number_clock)
      );

      always_ff @(posedge number_clock or negedge rst_n) begin
        if (!rst_n) begin
          number_q <= '0;
          counted_q <= 1'b0;
        end else begin
          number_q <= c == 15 ? dpch_value : hs_value;
          counted_q <= !code_start[c];
        end
      end

      rake_clock_gate u_flag_gate (
        .clk     (clk),
        .enable  (flag_enable[c]),
        .scan_en (scan_en),
        .gclk    (flag_clock)
      );

      always_ff @(posedge flag_clock or negedge rst_n) begin
        if (!rst_n) begin
          passed_q <= 1'b0;
          ahead_q <= 1'b0;
        end else if (code_start[c] || joining[f]) begin
          passed_q <= 1'b0;
          ahead_q <= 1'b0;
        end else if (hit[c]) begin
          passed_q <= lookup_passed;
          ahead_q <= lookup_ahead;
        end else begin
          passed_q <= refresh_passed[f];
          ahead_q <= refresh_ahead[f];
        end
      end

      assign number[c] = number_q;
      assign counted[c] = counted_q;
      assign passed[c] = passed_q;
      assign ahead[c] = ahead_q;
    end

    // marks of the row read at the last edge
    always_comb begin
      read_rows = '0;
      for (int c = 0; c < 16; c++) begin
        read_rows = read_rows | (read_select[c] ? written[c] : 16'd0);
      end
    end

    assign row_marks[f] = read_rows[rd_addr[3:0]];

    // A disabled or joining finger drops its marks. A join holds off the grants
    // for two cycles, so no mark that it drops is read.
    assign active = finger_en[f] & enable_q[f];
    assign marking = wr_finger == 4'(f);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written <= '0;
      end else begin
        for (int c = 0; c < 16; c++) begin
          written[c] <= ((active ? written[c] : 16'd0) | (marking && write_code[c] ? write_row : 16'd0)) & ~row_clear[c];
        end
      end
    end

    assign finger_written[f] = written;

    // codes the finger is retired from, until it is enabled again or the code starts
    // The finger has not passed the current row of such a code, so it holds no marks
    // there.
    logic [15:0] retired;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        retired <= '0;
      end else begin
        retired <= joining[f] ? 16'd0 : (retired | (retire_code & ~passed & {16{active}})) & ~code_start;
      end
    end

    assign finger_retired[f] = retired;
    assign retired_lookup[f] = (retired & pair_code_select) != '0;
    assign refresh_retired[f] = (retired & refresh_copy) != '0;
  end

  // release check
  logic [15:0] command;
  logic [15:0] stored_complete;
  logic [15:0] stored_backlog;
  logic        fresh_complete;
  logic        fresh_backlog;
  logic [15:0] complete_next;
  logic [15:0] backlog;
  logic [15:0] serving;
  logic        fresh_serving;

  assign command = code_start | code_stop;

  // a finger retired from a code counts as disabled for it
  // The retirement folds into the enable, which keeps it off the flag terms.
  logic [NF-1:0][15:0] serving_finger;
  logic [NF-1:0]       fresh_finger;

  always_comb begin
    serving = '0;
    fresh_serving = 1'b0;
    stored_complete = '1;
    stored_backlog = '1;
    fresh_complete = 1'b1;
    fresh_backlog = 1'b1;
    for (int f = 0; f < NF; f++) begin
      serving_finger[f] = {16{finger_en[f]}} & ~({16{enable_q[f]}} & finger_retired[f]);
      fresh_finger[f] = finger_en[f] & ~(enable_q[f] & refresh_retired[f]);
      serving = serving | serving_finger[f];
      fresh_serving = fresh_serving | fresh_finger[f];
      stored_complete = stored_complete & (~serving_finger[f] | ({16{enable_q[f]}} & finger_passed[f]));
      stored_backlog = stored_backlog & (~serving_finger[f] | ({16{enable_q[f]}} & finger_ahead[f]));
      fresh_complete = fresh_complete & (~fresh_finger[f] | (enable_q[f] & refresh_passed[f]));
      fresh_backlog = fresh_backlog & (~fresh_finger[f] | (enable_q[f] & refresh_ahead[f]));
    end
    stored_complete = stored_complete & serving;
    stored_backlog = stored_backlog & serving;
    fresh_complete = fresh_complete & fresh_serving;
    fresh_backlog = fresh_backlog & fresh_serving;
  end

  // marks of each code's next row, registered with the complete flags
  // The row of the code read at the last edge is one past its pointer, and a write
  // command in flight lands at the next edge.
  logic [15:0][15:0] row_any;
  logic [15:0][3:0]  mark_row;
  logic [15:0]       marked_next;
  logic [15:0]       marked;

  always_comb begin
    row_any = '0;
    for (int f = 0; f < NF; f++) begin
      row_any = row_any | finger_written[f];
    end
  end

  for (genvar c = 0; c < 16; c++) begin : g_mark
    logic [15:0] rows;

    assign rows = row_any[c];
    assign mark_row[c] = read_select[c] ? pointer_next[3:0] : pointer_row[c];
    assign marked_next[c] = rows[mark_row[c]] | (write_code[c] & (wr_addr[3:0] == mark_row[c]));
  end

  // retirement
  // A pair 480 or more ahead of its code's read pointer retires from that code every
  // enabled finger that has not passed the current row. The flags of a code read at
  // the last edge are refreshed in this cycle, so its retirement waits one cycle. Each
  // code keeps its own pending retirement, so that retirements of several codes that
  // meet in one cycle all take effect.
  logic [15:0] far_pending;
  logic [15:0] far_new;

  assign far_new = (advance & far) ? pair_code_select & ~command : 16'd0;
  assign retire_code = far_pending & ~refresh_select & ~command;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_pending <= '0;
    end else begin
      far_pending <= (far_pending & refresh_select & ~command) | far_new;
    end
  end

  assign complete_next = code_run & ~command & ((refresh_select & {16{fresh_complete}}) | (~refresh_select & stored_complete));
  assign backlog = code_run & ((refresh_select & {16{fresh_backlog}}) | (~refresh_select & stored_backlog));

  // held pair
  // A pair exactly 16 ahead of a complete row waits here for the read of that row and
  // is written at the edge after the grant, like a pair looked up in that cycle. Its
  // pair number advances at the lookup as for every other class, which keeps the hold
  // off the number and flag enables. After a join the stored flags of a code read
  // incomplete until the refresh has passed it, so an unsettled code holds the pair
  // until its flag is known and drops it then if the row is not complete. The flags
  // count as unsettled from the edge after the join, which keeps the arbiter's join
  // term light.

  assign lookup_complete = lookup_read ? fresh_complete : (pair_code_select & stored_complete) != '0;
  assign held = advance & window & ((pair_code_select & command) == '0)
              & (lookup_complete | ((pair_code_select & unsettled) != '0) | joining_any | joined);

  assign hold_read = (read_select & hold_code_select) != '0;
  assign hold_cancel = (hold_code_select & command) != '0 || (hold_finger_select & finger_en) == '0;
  assign hold_waiting = (hold_code_select & (complete | unsettled)) != '0 || joined;
  assign hold_discard = release_hold & hold_cancel;
  assign hold_write = release_hold & ~hold_cancel & hold_read;
  assign hold_drop = release_hold & ~hold_cancel & ~hold_read & ~hold_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_hold <= 1'b0;
      joined <= 1'b0;
      unsettled <= '0;
      hold_finger_select <= '0;
      hold_code_select <= '0;
      hold_finger <= '0;
      hold_code <= '0;
      hold_row <= '0;
      hold_pilot <= 1'b0;
    end else begin
      release_hold <= release_hold ? ~(hold_discard | hold_write | hold_drop) : held;
      joined <= joining_any;
      unsettled <= joined ? 16'hffff : unsettled & ~refresh_select;
      if (!release_hold) begin
        hold_finger_select <= pair_finger_select;
        hold_code_select <= pair_code_select;
        hold_finger <= pair_finger;
        hold_code <= pair_code;
        hold_row <= lookup_number[3:0];
        hold_pilot <= pair_pilot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!release_hold) begin
      hold_data <= pair_data;
    end
  end

  // skipping, from a disable or a retirement until the code starts again
  logic [15:0] skipping;
  logic [15:0] skippable;

  assign skippable = complete & ~marked & skipping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipping <= '0;
    end else begin
      skipping <= (skipping | {16{leaving_any}} | retire_code) & ~code_start;
    end
  end

  // code arbiter, round robin from the code after the last grant
  // A skippable row takes a grant that moves the read pointer like a read, without
  // read command, credit or read spacing. Its code is not granted again in the next
  // cycle, while its complete flag is one read behind. DPCH skips keep the read
  // spacing, because they pass their pilot and slot marks to the verification. A
  // join or a disable holds off the grants for two cycles, until the flags and marks
  // have followed it. Reads and DPCH skips go first when the spacing allows them, so
  // that they take every slot of the spacing while the other codes skip. The spaced
  // rows and the other skips are arbitrated side by side, so that the spacing and
  // credit terms only choose between the two picks at the end of the grant path.
  logic [15:0] above_last;
  logic [1:0]  gap;
  logic [3:0]  credits;
  logic        read_allowed;
  logic        grant_open;
  logic [15:0] spaced_rows;
  logic [15:0] free_skips;
  logic [15:0] spaced_pick;
  logic [15:0] skip_pick;
  logic        spaced_any;
  logic        dpch_skip;
  logic        pick_spaced;
  logic        pick_dpch;
  logic        conflict;
  logic [15:0] grant_above;
  logic        grant_read;
  logic        grant_spaced;

  function automatic logic [15:0] round_robin(input logic [15:0] rows, input logic [15:0] above);
    logic [15:0] rows_above;
    logic [15:0] contenders;
    logic [15:0] pick;

    rows_above = rows & above;
    contenders = rows_above != '0 ? rows_above : rows;
    for (int c = 0; c < 16; c++) begin
      pick[c] = contenders[c] & ((contenders & ((16'd1 << c) - 16'd1)) == '0);
    end
    return pick;
  endfunction

  assign read_allowed = gap == 2'd0 && credits != 4'd0;
  assign grant_open = !joining_any && !leaving_any && !left;
  assign dpch_skip = skippable[15] & ~read_select[15];
  assign spaced_rows = {complete[15] & (~skippable[15] | dpch_skip), complete[14:0] & ~skippable[14:0]};
  assign free_skips = {1'b0, skippable[14:0] & ~read_select[14:0]};
  assign spaced_pick = round_robin(spaced_rows, above_last);
  assign skip_pick = round_robin(free_skips, above_last);
  assign spaced_any = spaced_rows != '0;
  assign pick_spaced = read_allowed & spaced_any;
  assign pick_dpch = gap == 2'd0 && dpch_skip;

  // A command in the cycle of the grant cancels it when it names the granted code.
  // Commands come rarely and the next cycle grants from the updated complete flags,
  // so the commands stay off the arbiter.
  assign conflict = (grant_raw & command) != '0;

  always_comb begin
    grant_raw = '0;
    if (grant_open) begin
      grant_raw = pick_spaced ? spaced_pick : (pick_dpch ? 16'h8000 : skip_pick);
    end
    grant_code = '0;
    grant_above = '0;
    for (int c = 0; c < 16; c++) begin
      if (grant_raw[c]) begin
        grant_code = grant_code | 4'(c);
      end
    end
    for (int c = 1; c < 16; c++) begin
      grant_above[c] = grant_above[c-1] | grant_raw[c-1];
    end
  end

  assign grant = conflict ? 16'd0 : grant_raw;
  assign grant_any = grant_raw != '0 && !conflict;
  assign grant_read = grant_open & pick_spaced & ~(spaced_pick[15] & skippable[15]);
  assign grant_spaced = grant_read || grant_raw[15];


  // per code state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_run <= '0;
      complete <= '0;
      marked <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (code_stop[c]) begin
          code_run[c] <= 1'b0;
        end else if (code_start[c]) begin
          code_run[c] <= 1'b1;
        end
      end
      complete <= complete_next;
      marked <= marked_next;
    end
  end

  // pilot marks of the DPCH rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_row <= '0;
    end else if (write_code[15]) begin
      pilot_row <= ((pilot_row & ~write_row) | (row_pilot ? write_row : 16'd0)) & ~row_clear[15];
    end else begin
      pilot_row <= pilot_row & ~row_clear[15];
    end
  end

  // arbiter state, credits and refresh scan
  // Grants are at least two cycles apart, so a code's flags are refreshed before
  // its next grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      left <= 1'b0;
      above_last <= '0;
      gap <= '0;
      credits <= 4'd10;
      scan_code <= '0;
      refresh_select <= 16'd1;
    end else begin
      enable_q <= finger_en;
      left <= leaving_any;
      if (grant_any) begin
        above_last <= grant_above;
      end
      if (grant_any && grant_spaced) begin
        gap <= div_mode == 2'd1 || div_mode == 2'd2 ? 2'd3 : 2'd1;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (grant_any && grant_read && !credit_return) begin
        credits <= credits - 4'd1;
      end else if (credit_return && !(grant_any && grant_read)) begin
        credits <= credits + 4'd1;
      end
      scan_code <= scan_next;
      refresh_select <= grant_any ? grant : 16'b1 << scan_next;
    end
  end

  // write command, edge 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_finger <= '0;
      wr_addr <= '0;
    end else begin
      wr_valid <= write | hold_write;
      wr_finger <= hold_write ? hold_finger : pair_finger;
      wr_addr <= hold_write ? {hold_code, hold_row} : {pair_code, lookup_number[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= hold_write ? hold_data : pair_data;
  end

  // read command, edge 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_skip <= 1'b0;
      rd_addr <= '0;
      rd_code <= '0;
      read_select <= '0;
    end else begin
      rd_valid <= grant_any & grant_read;
      rd_skip <= grant_any & ~grant_read;
      rd_addr <= conflict ? 8'd0 : {grant_code, grant_row};
      rd_code <= conflict ? 4'd0 : grant_code;
      read_select <= grant;
    end
  end

  // row marks of the read, edge 4
  // The read clears its row one edge after the command and the row is written
  // again two edges after it at the earliest, so the marks are still those of the
  // grant cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_mask <= '0;
      rd_pilot <= 1'b0;
      rd_first <= 1'b0;
    end else begin
      rd_mask <= row_marks;
      rd_pilot <= read_select[15] & pilot_row[rd_addr[3:0]];
      rd_first <= (read_select & first_row) != '0;
    end
  end

  // west port hold-off: backlog of complete rows, or no credit left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_ready <= 1'b0;
    end else begin
      release_ready <= backlog == '0 && credits != 4'd0;
    end
  end

  // drop and discard counters
  // Ingress discards of disabled fingers and the release's own discards never come
  // from the same pair, and nothing is classified while a pair is held, so one
  // increment a cycle is enough.
  logic drop_event;
  logic discard_event;
  logic drop_clock;
  logic discard_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
      discard_event <= 1'b0;
    end else begin
      drop_event <= (advance & overrun & ~held) | hold_drop;
      discard_event <= discard_pulse | (pair_valid & ~run_hit) | (advance & late) | hold_discard;
    end
  end

  rake_clock_gate u_drop_gate (
    .clk     (clk),
    .enable  (drop_event),
    .scan_en (scan_en),
    .gclk    (drop_clock)
  );

  rake_clock_gate u_discard_gate (
    .clk     (clk),
    .enable  (discard_event),
    .scan_en (scan_en),
    .gclk    (discard_clock)
  );

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge discard_clock or negedge rst_n) begin
    if (!rst_n) begin
      discard_count <= '0;
    end else begin
      discard_count <= discard_count + 16'd1;
    end
  end

  // skip counters, one clock gate per code
  for (genvar c = 0; c < 16; c++) begin : g_skip
    logic        skip_clock;
    logic [11:0] count;

    rake_clock_gate u_skip_gate (
      .clk     (clk),
      .enable  (rd_skip & read_select[c]),
      .scan_en (scan_en),
      .gclk    (skip_clock)
    );

    always_ff @(posedge skip_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 12'd1;
      end
    end

    assign skip_count[c*12 +: 12] = count;
  end

  // internal checks
  assert property (@(posedge clk) !(wr_valid && rd_valid && wr_addr == rd_addr));
  assert property (@(posedge clk) !(rd_valid && $past(rd_valid)));
  assert property (@(posedge clk) !(rd_valid && $past(rd_valid, 2) && ^$past(div_mode, 3)));
  assert property (@(posedge clk) !(rd_valid && $past(rd_valid, 3) && ^$past(div_mode, 4)));
  assert property (@(posedge clk) !(write && (grant & pair_code_select) != '0 && distance_row == 4'd0));
  assert property (@(posedge clk) !(grant_any && row_write && wr_addr == {grant_code, grant_row}));
  assert property (@(posedge clk) !(grant_any && (read_select & grant) != '0));
  assert property (@(posedge clk) !(pair_valid && (finger_select & finger_en & enable_q) == '0));
  assert property (@(posedge clk) (pair_finger_select & (pair_finger_select - 1'b1)) == '0);
  assert property (@(posedge clk) credits <= 4'd10);
  assert property (@(posedge clk) !(release_hold && (pair_valid || discard_pulse)));
  assert property (@(posedge clk) !($past(rd_skip) && rd_mask != '0));
  assert property (@(posedge clk) !(rd_valid && rd_skip));

endmodule

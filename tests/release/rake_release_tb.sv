`timescale 1ns/1ps

module rake_release_tb;

  localparam int NF = 8;
  localparam int LAST_EDGE = 200;
  localparam int MAX_EDGE = 4400;
  localparam int SETTLE_EDGES = 20;
  localparam int SHIFTS = 24;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic                 rst_n;
  logic                 scan_en;
  logic                 pair_valid;
  logic [3:0]           pair_finger;
  logic [3:0]           pair_code;
  logic                 pair_pilot;
  logic [31:0]          pair_data;
  logic [NF-1:0]        pair_finger_select;
  logic [15:0]          pair_code_select;
  logic                 discard_pulse;
  logic [NF-1:0]        finger_en;
  logic [NF*10-1:0]     join_hs;
  logic [NF*10-1:0]     join_dpch;
  logic [1:0]           div_mode;
  logic [15:0]          code_start;
  logic [15:0]          code_stop;
  logic                 credit_return;

  wire                  wr_valid;
  wire  [3:0]           wr_finger;
  wire  [7:0]           wr_addr;
  wire  [31:0]          wr_data;
  wire                  rd_valid;
  wire  [7:0]           rd_addr;
  wire  [NF-1:0]        rd_mask;
  wire  [3:0]           rd_code;
  wire                  rd_pilot;
  wire                  rd_first;
  wire                  release_ready;
  wire                  release_hold;
  wire  [15:0]          code_run;
  wire  [15:0]          drop_count;
  wire  [15:0]          discard_count;
  wire                  rd_skip;
  wire  [16*12-1:0]     skip_count;

  // the frozen release has no skips
`ifdef RELEASE_FROZEN
  assign rd_skip = 1'b0;
  assign skip_count = '0;
`endif

  rake_release #(.NUM_FINGERS(NF)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pair_valid         (pair_valid),
    .pair_finger        (pair_finger),
    .pair_code          (pair_code),
    .pair_pilot         (pair_pilot),
    .pair_data          (pair_data),
    .pair_finger_select (pair_finger_select),
    .pair_code_select   (pair_code_select),
    .discard_pulse      (discard_pulse),
    .finger_en          (finger_en),
    .join_hs            (join_hs),
    .join_dpch          (join_dpch),
    .div_mode           (div_mode),
    .code_start         (code_start),
    .code_stop          (code_stop),
    .credit_return      (credit_return),
    .wr_valid           (wr_valid),
    .wr_finger          (wr_finger),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .rd_valid           (rd_valid),
    .rd_addr            (rd_addr),
    .rd_mask            (rd_mask),
    .rd_code            (rd_code),
    .rd_pilot           (rd_pilot),
    .rd_first           (rd_first),
    .release_ready      (release_ready),
    .release_hold       (release_hold),
    .code_run           (code_run),
`ifndef RELEASE_FROZEN
    .rd_skip            (rd_skip),
    .skip_count         (skip_count),
`endif
    .drop_count         (drop_count),
    .discard_count      (discard_count)
  );

  // clock gate probe
  // The release holds its pointers and pair numbers behind clock gates, so a gate model
  // that never passes a clock would freeze them. The probe shows that it does.
  logic probe_enable;
  wire  probe_clock;
  int   probe_edges = 0;
  int   probe_expected = 0;

  rake_clock_gate u_probe (
    .clk     (clk),
    .enable  (probe_enable),
    .scan_en (1'b0),
    .gclk    (probe_clock)
  );

  always @(posedge probe_clock) probe_edges++;

  // reference state after the last edge, from the contract
  bit          run [16];
  int          pointer [16];
  int          number [NF][16];
  bit          wrote [NF][16][16];
  bit          enabled [NF];
  bit          retired [NF][16];
  bit          skipping [16];
  int          skips [16];
  int          reads [16];
  int          empty_reads;
  logic [31:0] shadow [NF][256];

  // held pair and counters, from the contract
  bit          held;
  bit          held_drop_due;
  int          held_finger;
  int          held_code;
  int          held_number;
  logic [31:0] held_data;
  int          held_since;
  int          join_edge;
  int          drops;
  int          discards;
  int          hold_count;
  int          hold_writes [$];
  int          hold_end_edge;

  // outputs by edge
  bit          wr_at [MAX_EDGE+4];
  logic [3:0]  wr_finger_at [MAX_EDGE+4];
  logic [7:0]  wr_addr_at [MAX_EDGE+4];
  logic [31:0] wr_data_at [MAX_EDGE+4];
  bit          rd_at [MAX_EDGE+4];
  logic [7:0]  rd_addr_at [MAX_EDGE+4];
  logic [NF-1:0] rd_mask_at [MAX_EDGE+4];
  logic [NF-1:0] mask_expected [MAX_EDGE+4];
  int          pair_expected [MAX_EDGE+4];

  // late disable and retirement
  localparam int RETIRE_LEAD = 480;
  localparam int READY_BOUND = 8600;
  int    last_edge;
  int    watch_from;
  int    ready_low_run;
  int    ready_low_longest;

  string test;
  int    shift;
  int    errors = 0;

  task automatic fail(int edge_number, string message);
    errors++;
    $display("FAIL shift %0d edge %0d: %s", shift, edge_number, message);
  endtask

  function automatic logic [31:0] tag(int finger, int code, int pair);
    return {4'ha, 4'(finger), 4'(code), 20'(pair)};
  endfunction

  // stimulus
  // Inputs for edge e are set in the cycle before it. Commands and pairs last one cycle,
  // enables and join numbers hold.
  task automatic offer_pair(int finger, int code);
    pair_valid = 1'b1;
    pair_finger = 4'(finger);
    pair_code = 4'(code);
    pair_finger_select = NF'(1) << finger;
    pair_code_select = 16'd1 << code;
    pair_data = tag(finger, code, number[finger][code]);
  endtask

  // Pairs of the hold runs wait in a queue and, like the ingress, are not offered while
  // a pair is held. A pair with after_read set goes in the cycle after a read of that
  // row, where the release measures it against the stepped read pointer.
  typedef struct {
    int         finger;
    int         code;
    int         earliest;
    bit         wait_read;
    logic [7:0] after_read;
  } offer_t;

  offer_t offers [$];

  task automatic queue_pairs(int finger, int code, int count, int earliest);
    for (int k = 0; k < count; k++) offers.push_back('{finger, code, earliest + k, 1'b0, 8'h00});
  endtask

  task automatic queue_spaced(int finger, int code, int count, int earliest, int spacing);
    for (int k = 0; k < count; k++) offers.push_back('{finger, code, earliest + spacing * k, 1'b0, 8'h00});
  endtask

  task automatic queue_after_read(int finger, int code, logic [7:0] address);
    offers.push_back('{finger, code, 0, 1'b1, address});
  endtask

  task automatic offer_queued(int e);
    if (offers.size() == 0 || held || release_hold === 1'b1 || e < offers[0].earliest) return;
    if (offers[0].wait_read && !(rd_at[e-1] && rd_addr_at[e-1] == offers[0].after_read)) return;
    offer_pair(offers[0].finger, offers[0].code);
    void'(offers.pop_front());
  endtask

  // common start of the hold runs: finger 0 fills rows 0 to 15, finger 1 completes rows
  // 0 to 10, the ten reads of rows 0 to 9 take every credit, and finger 0's pair 26 is
  // then held for row 10
  task automatic queue_hold_start();
    queue_pairs(0, 0, 16, 2);
    queue_pairs(1, 0, 11, 18);
    queue_pairs(0, 0, 11, 70);
  endtask

  task automatic drive(int e);
    pair_valid = 1'b0;
    pair_finger = '0;
    pair_code = '0;
    pair_finger_select = '0;
    pair_code_select = '0;
    pair_data = '0;
    code_start = '0;
    code_stop = '0;
    credit_return = 1'b0;
    probe_enable = e[0] ^ e[2];

    case (test)
      "restart_flags": begin
        if (e == 1) code_start = 16'h0001;
        if (e == 2) begin
          finger_en = 8'h01;
          join_hs[9:0] = 10'd1;
        end
        if (e == 3 + shift) code_start = 16'h0001;
        if (e == 6 + shift) offer_pair(0, 0);
      end
      "join_flags": begin
        if (e == 1) code_start = 16'h0001;
        if (e == 2) begin
          finger_en = 8'h01;
          join_hs[9:0] = 10'd1;
        end
        if (e == 3 + shift) begin
          offer_pair(0, 0);
          finger_en = 8'h03;
          join_hs[19:10] = 10'd0;
        end
        if (e == 4 + shift) offer_pair(1, 0);
      end
      "stop_flags": begin
        if (e == 1) code_start = 16'h0001;
        if (e == 2) begin
          finger_en = 8'h01;
          join_hs[9:0] = 10'd1;
        end
        if (e == 3 + shift) code_stop = 16'h0001;
      end
      "rejoin_rows": begin
        if (e == 1) begin
          code_start = 16'h0001;
          finger_en = 8'h03;
        end
        if (e >= 2 && e <= 4) offer_pair(0, 0);
        if (e == 6) finger_en = 8'h02;
        if (e == 8) begin
          finger_en = 8'h03;
          join_hs[9:0] = 10'd3;
        end
        if (e >= 10 && e <= 13) offer_pair(1, 0);
        if (e == 14) offer_pair(0, 0);
      end
      "rejoin_flags": begin
        // finger 0 leaves with pair number 3 and rejoins at pair 1, below its old
        // number: its old release flags must not complete row 1 for it
        if (e == 1) begin
          code_start = 16'h0001;
          finger_en = 8'h03;
        end
        if (e >= 2 && e <= 4) offer_pair(0, 0);
        if (e == 6) finger_en = 8'h02;
        if (e == 7) offer_pair(1, 0);
        if (e == 12 + shift) begin
          finger_en = 8'h03;
          join_hs[9:0] = 10'd1;
        end
        if (e == 13 + shift) offer_pair(1, 0);
        if (e == 60) offer_pair(0, 0);
      end
      "hold_row": begin
        if (e == 1) begin
          code_start = 16'h0001;
          finger_en = 8'h03;
          queue_pairs(0, 0, 16, 2);
          queue_pairs(1, 0, 1, 18);
          queue_pairs(0, 0, 2, 19);
          queue_pairs(1, 0, 2, 30);
          queue_after_read(0, 0, 8'h01);
          queue_pairs(1, 0, 16, 60);
          queue_pairs(0, 0, 17, 130);
          queue_pairs(1, 0, 1, 150);
          queue_after_read(0, 0, 8'h03);
          queue_pairs(1, 0, 1, 155);
          queue_pairs(0, 0, 1, 156);
        end
        credit_return = e > 4 && rd_at[e-4];
        offer_queued(e);
      end
      "hold_stop": begin
        if (e == 1) begin
          code_start = 16'h0001;
          finger_en = 8'h03;
          queue_hold_start();
          queue_pairs(1, 0, 1, 110);
        end
        if (e == 81 + shift) code_stop = 16'h0001;
        offer_queued(e);
      end
      "hold_disable": begin
        if (e == 1) begin
          code_start = 16'h0001;
          finger_en = 8'h03;
          queue_hold_start();
        end
        if (e == 81 + shift) finger_en = 8'h02;
        credit_return = e == 110;
        offer_queued(e);
      end
      "hold_join_behind", "hold_join_ahead": begin
        if (e == 1) begin
          code_start = 16'h0001;
          finger_en = 8'h03;
          queue_hold_start();
        end
        if (e == 81 + shift) begin
          finger_en = 8'h07;
          join_hs[29:20] = test == "hold_join_behind" ? 10'd10 : 10'd11;
        end
        credit_return = e == 130;
        offer_queued(e);
      end
      "late_disable": begin
        // finger 1 goes silent after pair 3; finger 0 runs 300 pairs ahead on code 0 and
        // 40 on code 1, below retirement, and finger 1 is disabled at edge 400
        if (e == 1) begin
          code_start = 16'h0003;
          finger_en = 8'h03;
          for (int k = 0; k < 4; k++)
            for (int c = 0; c < 2; c++)
              for (int f = 0; f < 2; f++) queue_pairs(f, c, 1, 2);
          queue_pairs(0, 0, 300, 2);
          queue_pairs(0, 1, 40, 2);
          queue_pairs(0, 0, 8, 1400);
          queue_pairs(0, 1, 8, 1400);
        end
        if (e == 400) begin
          finger_en = 8'h01;
          watch_from = e;
        end
        credit_return = e > 4 && rd_at[e-4];
        offer_queued(e);
      end
      "silent_wrap": begin
        // finger 1 goes silent after pair 3 and is never disabled; finger 0 runs on to
        // pair 1103, over a wrap of the 10-bit pair numbers, and pauses after pair 484,
        // the first 480 ahead
        if (e == 1) begin
          code_start = 16'h0001;
          finger_en = 8'h03;
          for (int k = 0; k < 4; k++)
            for (int f = 0; f < 2; f++) queue_pairs(f, 0, 1, 2);
          queue_pairs(0, 0, 481, 2);
          queue_spaced(0, 0, 619, 1600, 4);
        end
        if (e == 480) watch_from = e;
        credit_return = e > 4 && rd_at[e-4];
        offer_queued(e);
      end
      default: ;
    endcase
  endtask

  function automatic bit row_complete(int code);
    bit any_enabled;
    any_enabled = 1'b0;
    for (int f = 0; f < NF; f++) begin
      if (enabled[f] && !retired[f][code]) begin
        any_enabled = 1'b1;
        if (number[f][code] <= pointer[code]) return 1'b0;
      end
    end
    return run[code] && any_enabled;
  endfunction

  // checks after edge n, then the reference steps over the inputs sampled at n
  task automatic observe(int n);
    bit       any_enabled;
    bit       complete;
    int       code;
    int       row;
    int       distance;
    bit       write_expected;
    bit       start;
    bit       stop;
    logic [NF-1:0] mask;

    if (watch_from > 0 && n >= watch_from) begin
      ready_low_run = release_ready ? 0 : ready_low_run + 1;
      if (ready_low_run > ready_low_longest) ready_low_longest = ready_low_run;
    end

    wr_at[n] = wr_valid;
    wr_finger_at[n] = wr_finger;
    wr_addr_at[n] = wr_addr;
    wr_data_at[n] = wr_data;
    rd_at[n] = rd_valid;
    rd_addr_at[n] = rd_addr;
    rd_mask_at[n] = rd_mask;

    if (wr_valid)
      $display("shift %0d edge %0d: write finger %0d to %02h", shift, n, wr_finger, wr_addr);
    if (rd_valid)
      $display("shift %0d edge %0d: read %02h", shift, n, rd_addr);
    if (n >= 1 && rd_at[n-1])
      $display("shift %0d edge %0d: mask %02h first %b", shift, n, rd_mask, rd_first);

    if (wr_valid && rd_valid && wr_addr == rd_addr)
      fail(n, $sformatf("write and read of row %02h in one cycle", rd_addr));

    // grant or skip at edge n, checked against the state after edge n-1
    if (rd_valid || rd_skip === 1'b1) begin
      code = int'(rd_addr[7:4]);
      any_enabled = 1'b0;
      complete = run[code];
      mask = '0;
      for (int f = 0; f < NF; f++) begin
        if (enabled[f] && !retired[f][code]) begin
          any_enabled = 1'b1;
          if (number[f][code] <= pointer[code]) complete = 1'b0;
          mask[f] = wrote[f][code][pointer[code] % 16];
        end
      end
      if (rd_valid && rd_skip === 1'b1)
        fail(n, $sformatf("read and skip of %02h at one edge", rd_addr));
      // after a disable or a retirement, a row that no remaining finger wrote is skipped
      if (rd_valid && skipping[code] && mask == '0) begin
        empty_reads++;
        if (empty_reads <= 3)
          fail(n, $sformatf("read of row %02h, pair %0d, which no remaining finger wrote", rd_addr, pointer[code]));
      end
      if (rd_skip === 1'b1 && !(skipping[code] && mask == '0))
        fail(n, $sformatf("skip of row %02h, pair %0d, with marks %02h", rd_addr, pointer[code], mask));
    end
    if (rd_valid || rd_skip === 1'b1) begin
      if (!run[code])
        fail(n, $sformatf("read of stopped code %0d", code));
      else if (!(complete && any_enabled))
        fail(n, $sformatf("read of row %02h, pair %0d, which is not complete", rd_addr, pointer[code]));
      if (rd_addr[3:0] != 4'(pointer[code] % 16))
        fail(n, $sformatf("read of row %02h, expected row %0h of pair %0d", rd_addr, pointer[code] % 16, pointer[code]));
      if (rd_code != rd_addr[7:4])
        fail(n, $sformatf("rd_code %0h with rd_addr %02h", rd_code, rd_addr));
      mask_expected[n] = mask;
      pair_expected[n] = pointer[code];
    end

    // marks of the read one edge later
    if (n >= 1 && rd_at[n-1]) begin
      if (rd_mask !== mask_expected[n-1])
        fail(n, $sformatf("rd_mask %02h for row %02h, expected %02h", rd_mask, rd_addr_at[n-1], mask_expected[n-1]));
      if (rd_first !== (pair_expected[n-1] == 0))
        fail(n, $sformatf("rd_first %b for pair %0d", rd_first, pair_expected[n-1]));
      if (rd_pilot !== 1'b0)
        fail(n, "rd_pilot high without a pilot pair");
    end

    // SRAMs: port A two edges after the write command, port B two edges after the read
    if (n >= 2 && rd_at[n-2]) begin
      for (int f = 0; f < NF; f++) begin
        if (wr_at[n-2] && wr_finger_at[n-2] == 4'(f) && wr_addr_at[n-2] == rd_addr_at[n-2])
          fail(n, $sformatf("SRAM of finger %0d written and read at row %02h at one edge", f, rd_addr_at[n-2]));
        if (rd_mask_at[n-1][f] && shadow[f][rd_addr_at[n-2]] !== tag(f, int'(rd_addr_at[n-2][7:4]), pair_expected[n-2]))
          fail(n, $sformatf("SRAM of finger %0d row %02h holds %08h, expected pair %0d", f, rd_addr_at[n-2],
                            shadow[f][rd_addr_at[n-2]], pair_expected[n-2]));
      end
    end
    if (n >= 2 && wr_at[n-2])
      shadow[wr_finger_at[n-2]][wr_addr_at[n-2]] = wr_data_at[n-2];

    // reference: the held pair, which leaves when its code is started or stopped or its
    // finger disabled (discarded), at the edge after the read of its row (written), or
    // when a join has made its row incomplete (dropped, at an edge the refresh decides)
    write_expected = 1'b0;
    if (held) begin
      code = held_code;
      row = held_number % 16;
      if (code_start[code] || code_stop[code] || !finger_en[held_finger]) begin
        held = 1'b0;
        discards++;
        hold_end_edge = n;
      end else if (rd_at[n-1] && rd_addr_at[n-1][7:4] == 4'(code)) begin
        held = 1'b0;
        hold_end_edge = n;
        write_expected = 1'b1;
        wrote[held_finger][code][row] = 1'b1;
        hold_writes.push_back(n);
        if (rd_addr_at[n-1][3:0] != 4'(row))
          fail(n, $sformatf("read of %02h while pair %0d waits for row %0h", rd_addr_at[n-1], held_number, row));
        if (!(wr_valid && wr_finger == 4'(held_finger) && wr_addr == {4'(code), 4'(row)} && wr_data == held_data))
          fail(n, $sformatf("held pair %0d of finger %0d code %0d not written to row %0h%0h at the edge after its read",
                            held_number, held_finger, code, code, row));
      end else if (held_drop_due && release_hold === 1'b0) begin
        held = 1'b0;
        drops++;
        hold_end_edge = n;
      end else if (held_drop_due && n > join_edge + 40) begin
        fail(n, "pair still held 40 edges after a join made its row incomplete");
      end
    end

    // reference: pair, classified with the enables, run state and read pointer from
    // before the edge
    if (pair_valid) begin
      code = int'(pair_code);
      if (held)
        fail(n, $sformatf("pair of finger %0d offered while a pair is held", pair_finger));
      if (!run[code] || retired[pair_finger][code]) begin
        discards++;
      end else if (enabled[pair_finger]) begin
        distance = number[pair_finger][code] - pointer[code];
        // a pair RETIRE_LEAD or more ahead retires the fingers that have not passed the row
        if (distance >= RETIRE_LEAD && distance < 512 && !code_start[code] && !code_stop[code]) begin
          for (int f = 0; f < NF; f++)
            if (enabled[f] && finger_en[f] && number[f][code] <= pointer[code]) retired[f][code] = 1'b1;
          skipping[code] = 1'b1;
        end
        if (distance < 0) begin
          discards++;
        end else if (code_start[code] || code_stop[code]) begin
          if (distance >= 16) drops++;
        end else if (distance < 16) begin
          write_expected = 1'b1;
          wrote[pair_finger][code][number[pair_finger][code] % 16] = 1'b1;
          if (!(wr_valid && wr_finger == pair_finger && wr_addr == {pair_code, 4'(number[pair_finger][code] % 16)}
                && wr_data == pair_data))
            fail(n, $sformatf("pair %0d of finger %0d code %0d not written to row %0h%0h", number[pair_finger][code],
                              pair_finger, code, code, number[pair_finger][code] % 16));
        end else if (distance == 16 && row_complete(code)) begin
          held = 1'b1;
          held_drop_due = 1'b0;
          held_finger = int'(pair_finger);
          held_code = code;
          held_number = number[pair_finger][code];
          held_data = pair_data;
          held_since = n;
          hold_count++;
        end else begin
          drops++;
        end
        number[pair_finger][code]++;
      end
    end

    // reference: grant or skip
    if (rd_valid || rd_skip === 1'b1) begin
      code = int'(rd_addr[7:4]);
      row = pointer[code] % 16;
      for (int f = 0; f < NF; f++) wrote[f][code][row] = 1'b0;
      pointer[code]++;
      if (rd_valid) reads[code]++;
      else skips[code]++;
    end

    if (wr_valid && !write_expected)
      fail(n, $sformatf("write to %02h of finger %0d without a pair to write", wr_addr, wr_finger));

    // reference: commands, stop wins
    for (int c = 0; c < 16; c++) begin
      start = code_start[c] && !code_stop[c];
      stop = code_stop[c];
      if (stop) run[c] = 1'b0;
      if (start) begin
        run[c] = 1'b1;
        pointer[c] = 0;
        skipping[c] = 1'b0;
        for (int f = 0; f < NF; f++) retired[f][c] = 1'b0;
        for (int f = 0; f < NF; f++) begin
          number[f][c] = 0;
          for (int r = 0; r < 16; r++) wrote[f][c][r] = 1'b0;
        end
      end
    end

    // reference: enables and joins
    for (int f = 0; f < NF; f++) begin
      if (finger_en[f] != enabled[f]) begin
        for (int c = 0; c < 16; c++) begin
          for (int r = 0; r < 16; r++) wrote[f][c][r] = 1'b0;
          if (finger_en[f]) retired[f][c] = 1'b0;
          else skipping[c] = 1'b1;
          if (finger_en[f]) begin
            if (!run[c] || code_start[c])
              number[f][c] = 0;
            else
              number[f][c] = c == 15 ? int'(join_dpch[f*10 +: 10]) : int'(join_hs[f*10 +: 10]);
          end
        end
        if (finger_en[f] && held && number[f][held_code] <= pointer[held_code]) begin
          held_drop_due = 1'b1;
          join_edge = n;
        end
      end
      enabled[f] = finger_en[f];
    end

    if (release_hold !== held)
      fail(n, $sformatf("release_hold %b, expected %b", release_hold, held));
  endtask

  // directed results from the specification of the bench tests
  // The command edge moves by the shift, so that one trial meets the first grant that
  // the release raises for the old run, whatever the phase of its flag refresh. Up to the
  // command edge the old run may read its row 0, which no finger wrote.
  task automatic expect_reads(int command_edge, int first_edge, logic [7:0] addresses[$], logic [NF-1:0] masks[$],
                              bit old_read_ends);
    int count;
    int old_reads;

    count = 0;
    old_reads = 0;
    for (int n = 1; n <= LAST_EDGE; n++) begin
      if (!rd_at[n]) continue;
      if (n <= command_edge) begin
        if (rd_addr_at[n] != 8'h00 || rd_mask_at[n+1] != '0 || old_reads != 0)
          fail(n, $sformatf("read of %02h with mask %02h before the command", rd_addr_at[n], rd_mask_at[n+1]));
        old_reads++;
        continue;
      end
      if (old_reads != 0 && old_read_ends) begin
        fail(n, $sformatf("read of %02h after the old run's row 0 was read", rd_addr_at[n]));
        continue;
      end
      if (n < first_edge)
        fail(n, $sformatf("read of %02h before edge %0d", rd_addr_at[n], first_edge));
      if (count < addresses.size()) begin
        if (rd_addr_at[n] != addresses[count] || rd_mask_at[n+1] != masks[count])
          fail(n, $sformatf("read %0d is %02h with mask %02h, expected %02h with mask %02h", count + 1,
                            rd_addr_at[n], rd_mask_at[n+1], addresses[count], masks[count]));
      end else begin
        fail(n, $sformatf("unexpected read %0d of %02h", count + 1, rd_addr_at[n]));
      end
      count++;
    end
    if (count < addresses.size() && !(old_reads != 0 && old_read_ends))
      fail(LAST_EDGE, $sformatf("%0d reads by edge %0d, expected %0d", count, LAST_EDGE, addresses.size()));
  endtask

  task automatic expect_write(int n, int finger, logic [7:0] address);
    if (!(wr_at[n] && wr_finger_at[n] == 4'(finger) && wr_addr_at[n] == address))
      fail(n, $sformatf("no write of finger %0d to %02h", finger, address));
  endtask

  // pointers, reads and skips of codes 0 and 1, the skip counters, no row read that no
  // remaining finger wrote, and the longest release_ready low stretch after the disable
  // or the retirement
  task automatic late_checks(int pointers[2], int read_counts[2], int skip_counts[2], int drop_total);
    for (int c = 0; c < 2; c++) begin
      if (pointer[c] != pointers[c])
        fail(last_edge, $sformatf("code %0d passed %0d pairs, expected %0d", c, pointer[c], pointers[c]));
      if (reads[c] != read_counts[c] || skips[c] != skip_counts[c])
        fail(last_edge, $sformatf("code %0d: %0d reads and %0d skips, expected %0d and %0d", c, reads[c], skips[c],
                                  read_counts[c], skip_counts[c]));
      if (skip_count[c*12 +: 12] !== 12'(skip_counts[c]))
        fail(last_edge, $sformatf("skip count of code %0d is %0d, expected %0d", c, skip_count[c*12 +: 12], skip_counts[c]));
    end
    if (empty_reads != 0)
      fail(last_edge, $sformatf("%0d rows read that no remaining finger wrote", empty_reads));
    if (ready_low_longest > READY_BOUND)
      fail(last_edge, $sformatf("release_ready low for %0d edges in a row, bound %0d", ready_low_longest, READY_BOUND));
    if (drop_count != 16'(drop_total) || drops != drop_total)
      fail(last_edge, $sformatf("DROP_COUNT %0d, reference %0d, expected %0d", drop_count, drops, drop_total));
    $display("late release %s: pointers %0d %0d, reads %0d %0d, skips %0d %0d, skip counts %0d %0d, %0d empty reads, release_ready low %0d edges in a row",
             test, pointer[0], pointer[1], reads[0], reads[1], skips[0], skips[1], skip_count[11:0], skip_count[23:12],
             empty_reads, ready_low_longest);
  endtask

  // held pairs, counters and the edge at which the hold ended
  task automatic expect_holds(int count, logic [7:0] addresses[$], int drop_total, int discard_total,
                              int end_first, int end_last);
    if (hold_count != count)
      fail(LAST_EDGE, $sformatf("%0d pairs held, expected %0d", hold_count, count));
    if (hold_writes.size() != addresses.size())
      fail(LAST_EDGE, $sformatf("%0d held pairs written, expected %0d", hold_writes.size(), addresses.size()));
    for (int k = 0; k < hold_writes.size() && k < addresses.size(); k++)
      expect_write(hold_writes[k], 0, addresses[k]);
    if (held)
      fail(LAST_EDGE, "a pair is still held");
    if (drop_count != 16'(drop_total) || drops != drop_total)
      fail(LAST_EDGE, $sformatf("DROP_COUNT %0d, reference %0d, expected %0d", drop_count, drops, drop_total));
    if (discard_count != 16'(discard_total) || discards != discard_total)
      fail(LAST_EDGE, $sformatf("DISCARD_COUNT %0d, reference %0d, expected %0d", discard_count, discards, discard_total));
    if (end_first > 0 && (hold_end_edge < end_first || hold_end_edge > end_last))
      fail(LAST_EDGE, $sformatf("hold ended at edge %0d, expected %0d to %0d", hold_end_edge, end_first, end_last));
  endtask

  task automatic trial_checks();
    logic [7:0]    rows[$];
    logic [NF-1:0] masks[$];

    for (int r = 0; r < 10; r++) begin
      rows.push_back(8'(r));
      masks.push_back(8'h03);
    end

    case (test)
      "restart_flags": expect_reads(3 + shift, 8 + shift, '{8'h00}, '{8'h01}, 1'b0);
      "join_flags": begin
        expect_write(3 + shift, 0, 8'h01);
        expect_reads(3 + shift, 6 + shift, '{8'h00}, '{8'h02}, 1'b1);
      end
      "stop_flags": expect_reads(3 + shift, 1, '{}, '{}, 1'b0);
      "rejoin_rows": expect_reads(0, 1, '{8'h00, 8'h01, 8'h02, 8'h03}, '{8'h02, 8'h02, 8'h02, 8'h03}, 1'b0);
      "rejoin_flags": expect_reads(0, 1, '{8'h00, 8'h01}, '{8'h02, 8'h03}, 1'b0);
      "hold_row": begin
        for (int r = 10; r < 16; r++) begin
          rows.push_back(8'(r));
          masks.push_back(8'h03);
        end
        rows.push_back(8'h00);
        rows.push_back(8'h01);
        rows.push_back(8'h02);
        rows.push_back(8'h03);
        rows.push_back(8'h04);
        masks.push_back(8'h03);
        masks.push_back(8'h02);
        masks.push_back(8'h03);
        masks.push_back(8'h03);
        masks.push_back(8'h03);
        expect_reads(0, 1, rows, masks, 1'b0);
        expect_holds(2, '{8'h00, 8'h02}, 4, 0, 0, 0);
        if (hold_writes.size() > 0 && hold_writes[0] != 21)
          fail(hold_writes[0], "pair 16 of finger 0 written after edge 21, the edge after the read of row 0");
      end
      "hold_stop": begin
        expect_reads(0, 1, rows, masks, 1'b0);
        expect_holds(1, '{}, 0, 2, 81 + shift, 81 + shift);
      end
      "hold_disable": begin
        rows.push_back(8'h0a);
        masks.push_back(8'h02);
        expect_reads(0, 1, rows, masks, 1'b0);
        expect_holds(1, '{}, 0, 1, 81 + shift, 81 + shift);
      end
      "hold_join_behind": begin
        expect_reads(0, 1, rows, masks, 1'b0);
        expect_holds(1, '{}, 1, 0, 82 + shift, 121 + shift);
      end
      "hold_join_ahead": begin
        rows.push_back(8'h0a);
        masks.push_back(8'h03);
        expect_reads(0, 1, rows, masks, 1'b0);
        expect_holds(1, '{8'h0a}, 0, 0, 0, 0);
      end
      "late_disable": late_checks('{312, 52}, '{28, 28}, '{284, 24}, 308);
      "silent_wrap": late_checks('{1104, 0}, '{639, 0}, '{465, 0}, 465);
      default: fail(0, $sformatf("unknown test '%s'", test));
    endcase
  endtask

  always @(posedge clk) if (probe_enable === 1'b1) probe_expected++;

  initial begin
    int shifts;

    if (!$value$plusargs("test=%s", test)) test = "";
    shifts = test == "rejoin_rows" || test == "hold_row" ? 1 : SHIFTS;

    scan_en = 1'b0;
    discard_pulse = 1'b0;
    pair_pilot = 1'b0;
    div_mode = 2'd1;
    credit_return = 1'b0;
    probe_enable = 1'b0;

    last_edge = test == "late_disable" ? 1600 : test == "silent_wrap" ? 4200 : LAST_EDGE;
    if (test == "late_disable" || test == "silent_wrap") shifts = 1;

    for (shift = 0; shift < shifts; shift++) begin
      rst_n = 1'b0;
      watch_from = 0;
      ready_low_run = 0;
      ready_low_longest = 0;
      empty_reads = 0;
      for (int c = 0; c < 16; c++) begin
        skipping[c] = 1'b0;
        skips[c] = 0;
        reads[c] = 0;
        for (int f = 0; f < NF; f++) retired[f][c] = 1'b0;
      end
      finger_en = '0;
      join_hs = '0;
      join_dpch = '0;
      for (int c = 0; c < 16; c++) begin
        run[c] = 1'b0;
        pointer[c] = 0;
        for (int f = 0; f < NF; f++) begin
          number[f][c] = 0;
          for (int r = 0; r < 16; r++) wrote[f][c][r] = 1'b0;
        end
      end
      for (int f = 0; f < NF; f++) enabled[f] = 1'b0;
      held = 1'b0;
      held_drop_due = 1'b0;
      drops = 0;
      discards = 0;
      hold_count = 0;
      hold_writes.delete();
      hold_end_edge = 0;
      join_edge = 0;
      offers.delete();
      for (int n = 0; n < MAX_EDGE + 4; n++) begin
        wr_at[n] = 1'b0;
        rd_at[n] = 1'b0;
      end
      drive(-SETTLE_EDGES);

      repeat (3) @(negedge clk);
      rst_n = 1'b1;

      // edges before edge 1 let the refresh scan settle after reset
      for (int n = -SETTLE_EDGES; n <= last_edge + 1; n++) begin
        @(posedge clk);
        @(negedge clk);
        if (n >= 1) begin
          observe(n);
        end else if (wr_valid || rd_valid) begin
          fail(n, "write or read before the test starts");
        end
        drive(n + 1);
      end

      trial_checks();
    end

    if (probe_expected == 0 || probe_edges != probe_expected)
      fail(0, $sformatf("clock gate passed %0d edges, expected %0d", probe_edges, probe_expected));
    if (errors == 0)
      $display("RELEASE TEST %s PASS (%0d command edges)", test, shifts);
    else
      $display("RELEASE TEST %s FAIL (%0d errors)", test, errors);
    $finish;
  end

endmodule

interface rake_tb_if;
  logic        clk = 0;
  logic        hclk = 0;
  logic        rst_n = 1;
  logic        hresetn = 1;
  logic        desp_valid = 0;
  logic [31:0] desp_data = 0;
  logic [3:0]  desp_finger = 0;
  logic [4:0]  desp_code = 0;
  logic        desp_ready;
  logic        comb_valid;
  logic [47:0] comb_data;
  logic [3:0]  comb_code;
  logic        comb_ready = 1;
  logic        slot_strobe = 0;
  logic        fbi_bit;
  logic        fbi_valid;
  logic        ahb_sel = 0;
  logic [11:0] ahb_addr = 0;
  logic [1:0]  ahb_trans = 0;
  logic        ahb_write = 0;
  logic [2:0]  ahb_size = 2;
  logic        ahb_ready;
  logic [31:0] ahb_wdata = 0;
  logic [31:0] ahb_rdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  logic [7:0]  scan_out;
endinterface

package rake_bench_pkg;
  import rake_model_pkg::*;

  localparam longint FAR = 64'sd1 <<< 40;
  localparam int     NONE = 0;
  localparam int     WRITTEN = 1;
  localparam int     MAYBE = 2;
  // a register write reaches the clk side within 20 hclk cycles (34.6 clk cycles)
  localparam int     LAND_CLK = 40;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] FINGER_EN = 12'h008;
  localparam logic [11:0] CODE_START = 12'h00C;
  localparam logic [11:0] CODE_STOP = 12'h010;
  localparam logic [11:0] SLOT_LOAD = 12'h014;
  localparam logic [11:0] HS_CFG = 12'h018;
  localparam logic [11:0] DPCH_CFG = 12'h01C;
  localparam logic [11:0] FINGER_JOIN = 12'h040;
  localparam logic [11:0] PILOT2 = 12'h080;
  localparam logic [11:0] STATUS = 12'h100;
  localparam logic [11:0] DROP_COUNT = 12'h104;
  localparam logic [11:0] INVALID_COUNT = 12'h108;
  localparam logic [11:0] DISCARD_COUNT = 12'h10C;
  localparam logic [11:0] FRAME = 12'h110;
  localparam logic [11:0] SKIP_COUNT = 12'h140;
  localparam int DATA_RANDOM = 0;
  localparam int DATA_STTD = 1;
  localparam int DATA_NODIV = 2;
  localparam int DATA_CLOSED = 3;
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // rows waiting for the east port
  class row_rec;
    logic [31:0] data [MAX_FINGERS];
    int          state [MAX_FINGERS];
    bit          pilot;
    bit          pilot_known;
    longint      done_edge;
    bit          free_run;
    bit          has_symbols;
    longint      sym [4];
    int          applied;

    function new();
      for (int f = 0; f < MAX_FINGERS; f++) begin
        data[f] = 0;
        state[f] = NONE;
      end
      pilot = 0;
      pilot_known = 0;
      done_edge = -1;
      free_run = 0;
      has_symbols = 0;
      applied = 0;
    endfunction
  endclass

  // despreader driver
  typedef struct {
    longint      at;
    int          finger;
    int          tag;
    logic [31:0] data;
    bit          has_symbols;
    longint      sym [4];
    int          applied;
  } item_t;

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [31:0] rdata;
    bit          resp;
    bit          resp_first;
    int          waits;
    longint      done_cycle;
  } ahb_op_t;

  class rake_bench;
    // verdict
    string       test_name = "";
    int          errors = 0;
    int          checks = 0;
    int          compared = 0;
    string       first_error = "";

    // pseudo-random numbers of the bench's own, independent of the simulator's seed
    int unsigned prng_state = 32'h2545_f491;

    // bench copy of the registers
    int          nf = 8;
    int          div_mode = 0;
    int          out_shift = 0;
    int          filter_shift = 0;
    int          hs_pairs = 80;
    int          dpch_pairs = 10;
    int          dpch_start = 0;
    int          pilot_pairs = 2;
    logic [15:0] pilot2 [15];
    int          join_hs [16];
    int          join_dpch [16];
    int unsigned fen_reg = 0;

    // clk-side state as far as the ports reveal it
    bit          fen_now [16];
    longint      fen_unsure_until [16];
    bit          code_run [16];
    longint      code_unsure_until [16];
    longint      pn [16][16];
    longint      next_row [16];
    longint      rp_high [16];
    longint      done_mark [16];
    bit          zero_rows_ok = 0;
    bit          no_drop_expected = 0;
    rake_model   model;
    row_rec      rows [longint];

    // counters the block should report
    longint      discard_sure = 0;
    longint      discard_maybe = 0;
    longint      drop_sure = 0;
    longint      drop_maybe = 0;
    longint      invalid_sent = 0;
    longint      invalid_history_cycle [$];
    longint      invalid_history_count [$];

    // statistics
    longint      cycle = 0;
    longint      accepted = 0;
    longint      accepted_buffered = 0;
    longint      outputs = 0;
    longint      extra_zero_rows = 0;
    longint      rows_all_fingers = 0;
    longint      latency_rows = 0;
    longint      latency_max = -1;
    bit          latency_check = 0;
    longint      ideal_read_last = -100;
    longint      last_ready_low = -1;
    real         decode_limit_deg = 0.0;
    longint      decode_checked = 0;
    real         decode_worst_deg = 0.0;
    bit          weight_trace = 0;
    string       weight_log [16];

    // late disable and retirement
    // A finger that leads a code's read pointer by RETIRE_LEAD pairs retires the fingers that
    // have not passed the code's current row. READY_BOUND is the longest desp_ready low time
    // allowed after a disable or a retirement.
    int          retire_lead = 480;
    longint      ready_bound = 8600;
    int          skip_bits = 12;
    bit          retired [16][16];
    longint      retire_cycle [16];
    longint      retire_base [16];
    longint      retire_written [16];
    longint      retirements = 0;
    bit          retire_undecided [16];
    longint      skip_sure [16];
    longint      skip_maybe [16];
    longint      settled_skips [16];
    longint      empty_rows [16];
    longint      empty_total = 0;
    longint      zero_outputs = 0;
    longint      mismatches = 0;
    bit          ready_watch = 0;
    longint      watch_low_run = 0;
    longint      watch_low_longest = 0;
    longint      watch_low_total = 0;

    // round-robin watch of the reads
    bit          turn_watch = 0;
    longint      turn_checks = 0;

    // desp_ready watch of the complete rows
    bit          backlog_watch = 0;
    longint      backlog_checks = 0;

    // OUT_SHIFT change under traffic, where a symbol may use shift_before until shift_window_end
    int          shift_before = -1;
    longint      shift_window_end = -1;
    longint      shift_window_symbols = 0;
    longint      shift_old_symbols = 0;

    // DIV_MODE change under traffic, where a pair may use div_before until div_window_end
    int          div_before = -1;
    longint      div_window_end = -1;
    longint      div_window_pairs = 0;
    longint      div_old_pairs = 0;

    // fingers of every combined row, by row
    bit          log_combined = 0;
    int unsigned combined_from [longint];

    // one finger's pair of a given number in every code
    int          watch_finger = -1;
    longint      watch_pair [16];
    int          watch_class [16];

    // schedule and stimulus
    item_t       txq [$];
    item_t       prio_q [$];
    int          data_mode = DATA_RANDOM;
    int          rand_amp = 127;
    int          noise_amp = 0;
    int          sym_amp = 1;
    int          applied_weight = 0;
    cplx_t       ch1 [16];
    cplx_t       ch2 [16];
    int          cpich_noise = 0;
    longint      short_field_slot = -1;

    // demapper side
    int          ready_mode = READY_HIGH;
    int          ready_percent = 50;
    bit          offer_open = 0;
    longint      offer_edge = 0;
    logic [47:0] offer_data;
    logic [3:0]  offer_code;
    bit          ready_now = 1;
    int          reset_edges = 0;

    // throughput window and ready watch
    bit          measuring = 0;
    longint      measure_cycles = 0;
    longint      measure_accepted = 0;
    longint      measure_idle = 0;
    longint      ready_low_cycles = 0;

    // pairs that may be held for the read of their code's current row, by that row
    bit          hold_watch = 0;
    longint      hold_open [longint];
    longint      hold_closed_at = -1;
    longint      hold_pairs = 0;
    longint      ready_low_run = 0;
    longint      ready_low_longest = 0;
    bit          ready_low_flagged = 0;

    // ports and clocks
    virtual rake_tb_if vif;
    real         clk_period = 7.233;
    real         hclk_period = 12.5;
    longint      watchdog_cycles = 200000;

    // despreader driver
    item_t       current;
    bit          have_current = 0;
    bit          tx_pause = 0;
    int          round_spacing = 3;

    // feedback port
    longint      fbi_pulses = 0;
    bit          fbi_seen = 0;
    longint      fbi_edge = 0;
    bit          fbi_last_valid = 0;

    // bus transfers in flight
    ahb_op_t     ahb_ops [$];

    // DIV_MODE change landing under DPCH traffic
    bit          mode_change_open = 0;
    int          mode_before = 0;
    int          mode_kept = 0;
    longint      closed_pilot_edge = -1;
    longint      mode_change_gap = -1;
    longint      closed_row = -1;

    function void fail(string msg);
      errors++;
      if (errors == 1)
        first_error = msg;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, msg);
    endfunction

    function void check(bit ok, string msg);
      checks++;
      if (!ok)
        fail(msg);
    endfunction

    function void note(string msg);
      $display("NOTE cycle %0d: %s", cycle, msg);
    endfunction

    function int unsigned prng();
      prng_state ^= prng_state << 13;
      prng_state ^= prng_state >> 17;
      prng_state ^= prng_state << 5;
      return prng_state;
    endfunction

    function int rand_range(int low, int high);
      return low + int'(prng() % (high - low + 1));
    endfunction

    function int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
      int unsigned h;
      h = a * 32'h9e37_79b1 ^ b * 32'h85eb_ca77 ^ c * 32'hc2b2_ae3d ^ 32'h27d4_eb2f;
      h ^= h >> 15;
      h *= 32'h2c1b_3c6d;
      h ^= h >> 12;
      h *= 32'h297a_2d39;
      h ^= h >> 15;
      return h;
    endfunction

    function void drop_rows(int c);
      longint keys [$];
      foreach (rows[key])
        if (int'(key >>> 32) == c)
          keys.push_back(key);
      foreach (keys[i])
        rows.delete(keys[i]);
    endfunction

    function longint row_key(int c, longint n);
      return (longint'(c) <<< 32) + n;
    endfunction

    function row_rec get_row(int c, longint n);
      longint key;
      key = row_key(c, n);
      if (!rows.exists(key))
        rows[key] = new();
      return rows[key];
    endfunction

    function int enable_state(int f);
      if (cycle <= fen_unsure_until[f])
        return 2;
      return fen_now[f] ? 1 : 0;
    endfunction

    // a retired finger has left the code's release check
    function int member_state(int f, int c);
      if (retired[f][c])
        return 0;
      return enable_state(f);
    endfunction

    function int unsigned enabled_mask();
      int unsigned mask;
      mask = 0;
      for (int f = 0; f < nf; f++)
        if (enable_state(f) == 1)
          mask |= 1 << f;
      return mask;
    endfunction

    // rows that every finger that may be enabled has passed
    function longint complete_low(int c);
      longint low;
      low = FAR;
      for (int f = 0; f < nf; f++)
        if (member_state(f, c) != 0 && pn[f][c] < low)
          low = pn[f][c];
      return low;
    endfunction

    // rows that every finger that is surely enabled has passed
    function longint complete_high(int c);
      longint high;
      high = FAR;
      for (int f = 0; f < nf; f++)
        if (member_state(f, c) == 1 && pn[f][c] < high)
          high = pn[f][c];
      return high;
    endfunction

    function void refresh_read_bound(int c);
      longint high;
      high = complete_high(c);
      if (high > rp_high[c])
        rp_high[c] = high;
    endfunction

    // rows that have just become complete, for the latency figure
    function void mark_complete(int c, longint at_edge);
      longint low;
      int     spacing;
      row_rec row;
      low = complete_low(c);
      if (low >= FAR || low - done_mark[c] > 64) begin
        if (low < FAR)
          done_mark[c] = low;
        return;
      end
      spacing = (div_mode == 1 || div_mode == 2) ? 4 : 2;
      while (done_mark[c] < low) begin
        row = get_row(c, done_mark[c]);
        row.done_edge = at_edge;
        if (at_edge >= ideal_read_last + spacing) begin
          row.free_run = 1;
          ideal_read_last = at_edge;
        end
        else begin
          row.free_run = 0;
          ideal_read_last = ideal_read_last + spacing;
        end
        done_mark[c]++;
      end
    endfunction

    // 0: no finger still in the code's release check wrote the row, 1: only undecided ones, 2: a finger surely did
    function int row_writers(int c, longint n);
      row_rec row;
      int     result;
      int     member;
      if (!rows.exists(row_key(c, n)))
        return 0;
      row = rows[row_key(c, n)];
      result = 0;
      for (int f = 0; f < nf; f++) begin
        member = member_state(f, c);
        if (row.state[f] == WRITTEN && member == 1)
          return 2;
        if (row.state[f] != NONE && member != 0)
          result = 1;
      end
      return result;
    endfunction

    // Upper bound of the read pointer for the lookup. Right after a retirement the pointer
    // can only pass the rows that a remaining finger wrote, one a grant and grants at least
    // two cycles apart, so it is still near the row where the retirement found it.
    function longint read_bound(int c, longint at_edge);
      longint grants;
      grants = (at_edge - retire_cycle[c]) / 2 + 1;
      if (retire_cycle[c] >= 0 && grants < retire_written[c] && retire_base[c] + grants < rp_high[c])
        return retire_base[c] + grants;
      return rp_high[c];
    endfunction

    // retirement of the fingers that have not passed the code's current row, by a pair that
    // is retire_lead or more ahead of that row
    function void check_retire(int c, longint n, longint at_edge);
      longint low;
      longint high;
      longint written;
      int unsigned behind;
      bit     undecided;
      bit     sure;
      bit     unsure;
      if (!code_run[c])
        return;
      low = next_row[c];
      high = read_bound(c, at_edge);
      behind = 0;
      undecided = 0;
      sure = 0;
      unsure = 0;
      for (int f = 0; f < nf; f++) begin
        if (member_state(f, c) != 0 && pn[f][c] <= high) begin
          if (pn[f][c] <= low)
            behind |= 1 << f;
          else
            undecided = 1;
        end
      end
      if (n - high >= retire_lead)
        sure = 1;
      else if (n - low >= retire_lead)
        unsure = 1;
      if (behind == 0 && !undecided || !sure && !unsure)
        return;
      if (unsure || undecided) begin
        if (!retire_undecided[c])
          fail($sformatf("bench: retirement in code %0d undecided (read pointer between %0d and %0d)", c, low, high));
        retire_undecided[c] = 1;
        return;
      end
      written = 0;
      while (written < 16 && row_writers(c, low + written) == 2)
        written++;
      for (int f = 0; f < nf; f++)
        if (behind[f])
          retired[f][c] = 1;
      retire_cycle[c] = at_edge;
      retire_base[c] = low;
      retire_written[c] = written;
      retirements++;
      refresh_read_bound(c);
      if (retirements <= 20)
        note($sformatf("fingers %0h retired from code %0d at row %0d", behind, c, low));
    endfunction

    function void on_accept(item_t it, longint at_edge);
      int     f;
      int     tag;
      int     c;
      int     state;
      longint n;
      longint low;
      longint high;
      longint first_done;
      bit     waiting;
      row_rec row;
      f = it.finger;
      tag = it.tag;
      accepted++;
      if (measuring)
        measure_accepted++;
      if (tag >= 19 || f >= nf) begin
        invalid_sent++;
        invalid_history_cycle.push_back(at_edge);
        invalid_history_count.push_back(invalid_sent);
        return;
      end
      state = enable_state(f);
      if (state == 0) begin
        discard_sure++;
        return;
      end
      if (tag == 17 || tag == 18) begin
        if (state == 2)
          fail($sformatf("bench: CPICH pair of finger %0d while its enable is in flight", f));
        model.cpich(f, tag == 18, it.data);
        return;
      end
      c = (tag == 16) ? 15 : tag;
      if (cycle <= code_unsure_until[c])
        fail($sformatf("bench: pair of code %0d while a start or stop is in flight", c));
      if (!code_run[c]) begin
        discard_sure++;
        return;
      end
      if (retired[f][c]) begin
        discard_sure++;
        return;
      end
      if (state == 2 && fen_now[f])
        fail($sformatf("bench: pair of finger %0d while its enable is in flight", f));
      accepted_buffered++;
      refresh_read_bound(c);
      n = pn[f][c];
      pn[f][c]++;
      if (f == watch_finger && n == watch_pair[c])
        watch_class[c] = (n < next_row[c]) ? 0 : ((n < rp_high[c]) ? 1 : 2);
      row = get_row(c, n);
      row.data[f] = it.data;
      if (row.pilot_known && row.pilot != (tag == 16))
        fail($sformatf("bench: finger %0d disagrees on the pilot flag of code 15 pair %0d (tag %0d)", f, n, tag));
      row.pilot = (tag == 16);
      row.pilot_known = 1;
      if (it.has_symbols) begin
        row.has_symbols = 1;
        row.sym = it.sym;
        row.applied = it.applied;
      end
      low = next_row[c];
      high = read_bound(c, at_edge);
      if (state == 2) begin
        // finger on its way out: the pair may be discarded or kept
        discard_maybe++;
        row.state[f] = MAYBE;
      end
      else if (n < low) begin
        discard_sure++;
        row.state[f] = NONE;
      end
      else if (n < high) begin
        discard_maybe++;
        if (n >= low + 16)
          drop_maybe++;
        row.state[f] = MAYBE;
      end
      else if (n >= high + 16) begin
        drop_sure++;
        row.state[f] = NONE;
      end
      else if (n >= low + 16 && !no_drop_expected) begin
        drop_maybe++;
        row.state[f] = MAYBE;
      end
      else begin
        row.state[f] = WRITTEN;
      end
      waiting = hold_watch && hold_open.num() > 0;
      if (hold_watch && row.state[f] == WRITTEN && n >= next_row[c] + 16 && n - 16 < complete_high(c)) begin
        hold_pairs++;
        if (!hold_open.exists(row_key(c, n - 16)))
          hold_open[row_key(c, n - 16)] = at_edge;
      end
      first_done = done_mark[c];
      mark_complete(c, at_edge);
      check_retire(c, n, at_edge);

      // a row completed behind a pair that may be held meets a row waiting for the release
      if (waiting)
        for (longint k = first_done; k < done_mark[c]; k++)
          if (rows.exists(row_key(c, k)))
            rows[row_key(c, k)].free_run = 0;
    endfunction

    // The read that ends a hold is not visible at the ports, so a hold may last until its row
    // is offered on the east port.
    function bit hold_explains_ready();
      if (hold_closed_at == cycle)
        return 1;
      foreach (hold_open[key])
        if (hold_open[key] < cycle)
          return 1;
      return 0;
    endfunction

    function real angle_deg(longint sre, longint sim, longint yre, longint yim);
      real pre;
      real pim;
      pre = real'(sre * yre + sim * yim);
      pim = real'(sre * yim - sim * yre);
      if (pre <= 0.0)
        return 180.0;
      return (pim >= 0.0 ? pim : -pim) / pre * 57.29578;
    endfunction

    function void on_output(int c, logic [47:0] data, longint edge_offered, longint edge_taken);
      longint      n;
      row_rec      row;
      int unsigned must;
      int unsigned may;
      int          may_list [$];
      int unsigned mask;
      int unsigned used;
      int          state;
      int          st;
      int          windex;
      int          row_mode;
      bit          matched;
      bit          disable_race;
      bit          pilot;
      sums_t       s;
      sums_t       used_sums;
      logic [47:0] expect_data;
      logic [47:0] first_expect;
      logic [31:0] pair_data [MAX_FINGERS];
      longint      latency;
      real         a0;
      real         a1;
      cplx_t       y0;
      cplx_t       y1;
      outputs++;
      if (data == 0)
        zero_outputs++;
      n = next_row[c];
      refresh_read_bound(c);

      // rows that the bench has already taken as skipped come out as zero pairs
      if (data == 0 && settled_skips[c] > 0) begin
        settled_skips[c]--;
        empty_row(c, -1);
        return;
      end

      // a row that no finger still in the release check wrote is skipped, not read
      while (n < rp_high[c]) begin
        state = row_writers(c, n);
        if (state == 0) begin
          if (data == 0) begin
            empty_row(c, n);
            skip_sure[c]++;
            rows.delete(row_key(c, n));
            next_row[c]++;
            return;
          end
          skip_sure[c]++;
        end
        else if (state == 1 && div_mode != 2 && !row_fits(c, n, data)) begin
          skip_maybe[c]++;
        end
        else begin
          break;
        end
        if (div_mode == 2)
          model.skip_row(c, n, hs_pairs);
        rows.delete(row_key(c, n));
        n++;
        next_row[c] = n;
      end

      if (n >= rp_high[c]) begin
        if (zero_rows_ok && data == 0) begin
          extra_zero_rows++;
          return;
        end
        if (!code_run[c] && rp_high[c] == 0)
          fail($sformatf("code %0d delivered a pair although it was not started since the last clk reset (data %012h)", c, data));
        else
          fail($sformatf("code %0d row %0d delivered before every enabled finger sent it (data %012h)", c, n, data));
        return;
      end
      row = rows.exists(row_key(c, n)) ? rows[row_key(c, n)] : null;
      must = 0;
      may = 0;
      disable_race = 0;
      for (int f = 0; f < nf; f++) begin
        st = (row == null) ? NONE : row.state[f];
        state = member_state(f, c);
        pair_data[f] = (row == null) ? 32'd0 : row.data[f];
        if (st == WRITTEN && state == 1)
          must |= 1 << f;
        else if (st != NONE && state != 0) begin
          may |= 1 << f;
          may_list.push_back(f);
        end
        // a row granted in the cycle the disable lands loses the finger's mark and is read as zeros
        if (st != NONE && state == 2)
          disable_race = 1;
      end
      for (int f = nf; f < MAX_FINGERS; f++)
        pair_data[f] = 0;
      pilot = (row != null) && row.pilot;
      windex = 0;
      if (div_mode == 2 || div_window() && div_before == 2)
        windex = model.row_weight(c, n, pilot, hs_pairs);
      if (weight_trace)
        weight_log[c] = {weight_log[c], $sformatf("%0d", windex)};
      if (may_list.size() > 10) begin
        fail("bench: too many undecided fingers for one row");
        may_list = {};
      end
      matched = 0;
      used = must;
      row_mode = div_mode;
      for (int subset = 0; subset < (1 << may_list.size()); subset++) begin
        mask = must;
        for (int i = 0; i < may_list.size(); i++)
          if (subset[i])
            mask |= 1 << may_list[i];
        s = model.sums(div_mode, mask, pair_data);
        expect_data = combine(div_mode, out_shift, windex, s);
        if (subset == 0) begin
          first_expect = expect_data;
          used_sums = s;
        end
        if (expect_data == data || shift_fits(windex, s, data)) begin
          matched = 1;
          used = mask;
          used_sums = s;
          break;
        end
        if (div_fits(mask, pair_data, windex, data)) begin
          matched = 1;
          used = mask;
          used_sums = model.sums(div_before, mask, pair_data);
          row_mode = div_before;
          break;
        end
      end
      checks++;
      compared++;
      if (matched && shift_before >= 0 && cycle <= shift_window_end)
        shift_window_symbols += 2;
      if (div_window()) begin
        div_window_pairs++;
        if (matched && row_mode != div_mode)
          div_old_pairs++;
      end
      if (!matched) begin
        mismatches++;
        fail($sformatf("code %0d row %0d: expected %012h%s%s (fingers %0h, %0h undecided, weight %0d), seen %012h%s",
                       c, n, first_expect, shift_hint(windex, used_sums), div_hint(must, pair_data, windex, data),
                       must, may, windex, data, wrap_hint(c, n, must, windex, data)));
      end
      else if (used == 0 && !disable_race) begin
        empty_row(c, n);
      end
      if (used == fen_reg && used != 0)
        rows_all_fingers++;
      if (log_combined && matched)
        combined_from[row_key(c, n)] = used;
      if (row_mode == 2 && c == 15 && pilot && model.slot_loaded)
        model.pilot_row(n, used_sums, dpch_pairs, dpch_start, pilot_pairs, pilot2);
      else if (c == 15 && pilot)
        model.void_pilot_row(n, used_sums, dpch_pairs, dpch_start, pilot_pairs, pilot2);

      // coherence of the decoded symbols against the transmitted ones
      if (matched && decode_limit_deg > 0.0 && row != null && row.has_symbols && may == 0 && must != 0
          && (row_mode != 2 || row.applied == windex)) begin
        y0 = sym12(data[23:0]);
        y1 = sym12(data[47:24]);
        a0 = angle_deg(row.sym[0], row.sym[1], y0.re, y0.im);
        a1 = angle_deg(row.sym[2], row.sym[3], y1.re, y1.im);
        if (a1 > a0)
          a0 = a1;
        if (a0 > decode_worst_deg)
          decode_worst_deg = a0;
        decode_checked++;
        check(a0 <= decode_limit_deg,
              $sformatf("code %0d row %0d decodes %0.2f degrees off the sent symbols (%012h)", c, n, a0, data));
      end

      // latency of rows met without contention
      // nested, so that a missing row never reaches the handle
      if (row != null)
      if (row.done_edge >= 0 && row.free_run && last_ready_low < row.done_edge) begin
        latency = edge_offered - row.done_edge;
        latency_rows++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency_check)
          check(latency <= 16, $sformatf("code %0d row %0d offered %0d cycles after its last pair", c, n, latency));
      end
      rows.delete(row_key(c, n));
      next_row[c]++;
    endfunction

    // each symbol scaled with the old or the new OUT_SHIFT while a change lands
    function bit shift_fits(int windex, sums_t s, logic [47:0] data);
      logic [47:0] with_new;
      logic [47:0] with_old;
      bit          fits;
      if (shift_before < 0 || cycle > shift_window_end)
        return 0;
      with_new = combine(div_mode, out_shift, windex, s);
      with_old = combine(div_mode, shift_before, windex, s);
      fits = (data[23:0] == with_new[23:0] || data[23:0] == with_old[23:0])
             && (data[47:24] == with_new[47:24] || data[47:24] == with_old[47:24]);
      if (fits)
        shift_old_symbols += (data[23:0] == with_new[23:0] ? 0 : 1) + (data[47:24] == with_new[47:24] ? 0 : 1);
      return fits;
    endfunction

    function string shift_hint(int windex, sums_t s);
      if (shift_before < 0 || cycle > shift_window_end)
        return "";
      return $sformatf(", or %012h with the OUT_SHIFT %0d before the change", combine(div_mode, shift_before, windex, s), shift_before);
    endfunction

    function bit div_window();
      return div_before >= 0 && cycle <= div_window_end;
    endfunction

    // both symbols of the pair combined in the DIV_MODE before the change while it lands
    function bit div_fits(int unsigned mask, logic [31:0] pair_data [MAX_FINGERS], int windex, logic [47:0] data);
      if (!div_window() || div_before == div_mode)
        return 0;
      return combine(div_before, out_shift, windex, model.sums(div_before, mask, pair_data)) == data;
    endfunction

    function string div_hint(int unsigned mask, logic [31:0] pair_data [MAX_FINGERS], int windex, logic [47:0] data);
      logic [47:0] with_new;
      logic [47:0] with_old;
      string       fits [2];
      if (!div_window() || div_before == div_mode)
        return "";
      with_new = combine(div_mode, out_shift, windex, model.sums(div_mode, mask, pair_data));
      with_old = combine(div_before, out_shift, windex, model.sums(div_before, mask, pair_data));
      for (int k = 0; k < 2; k++) begin
        if (data[24 * k +: 24] == with_new[24 * k +: 24])
          fits[k] = $sformatf("DIV_MODE %0d", div_mode);
        else if (data[24 * k +: 24] == with_old[24 * k +: 24])
          fits[k] = $sformatf("DIV_MODE %0d", div_before);
        else
          fits[k] = "neither mode";
      end
      return $sformatf(", or %012h with the DIV_MODE %0d before the change; s0 fits %s, s1 %s",
                       with_old, div_before, fits[0], fits[1]);
    endfunction

    // a row read out although no finger still in the release check wrote it
    function void empty_row(int c, longint n);
      checks++;
      empty_rows[c]++;
      empty_total++;
      if (empty_rows[c] == 1)
        fail($sformatf("code %0d row %0d read out as a zero pair although no remaining finger wrote it", c, n));
    endfunction

    // a row that carries the pairs of a number 1,024 or 2,048 away shows wrapped pair numbers
    function string wrap_hint(int c, longint n, int unsigned mask, int windex, logic [47:0] data);
      logic [31:0] pair_data [MAX_FINGERS];
      longint      other;
      if (mask == 0 || mismatches > 40)
        return "";
      for (int k = -2; k <= 2; k++) begin
        other = n + 1024 * k;
        if (k == 0 || !rows.exists(row_key(c, other)))
          continue;
        for (int f = 0; f < MAX_FINGERS; f++)
          pair_data[f] = f < nf ? rows[row_key(c, other)].data[f] : 32'd0;
        if (combine(div_mode, out_shift, windex, model.sums(div_mode, mask, pair_data)) == data)
          return $sformatf(", the pairs of row %0d", other);
      end
      return "";
    endfunction

    // whether some choice of the undecided fingers gives the data, outside closed-loop mode
    function bit row_fits(int c, longint n, logic [47:0] data);
      row_rec      row;
      int unsigned must;
      int          may_list [$];
      int unsigned mask;
      bit          race;
      logic [31:0] pair_data [MAX_FINGERS];
      row = rows.exists(row_key(c, n)) ? rows[row_key(c, n)] : null;
      must = 0;
      race = 0;
      for (int f = 0; f < MAX_FINGERS; f++)
        pair_data[f] = (row == null || f >= nf) ? 32'd0 : row.data[f];
      for (int f = 0; f < nf; f++) begin
        if (row == null)
          continue;
        if (row.state[f] == WRITTEN && member_state(f, c) == 1)
          must |= 1 << f;
        else if (row.state[f] != NONE && member_state(f, c) != 0)
          may_list.push_back(f);
        if (row.state[f] != NONE && member_state(f, c) == 2)
          race = 1;
      end
      for (int subset = 0; subset < (1 << may_list.size()); subset++) begin
        mask = must;
        for (int i = 0; i < may_list.size(); i++)
          if (subset[i])
            mask |= 1 << may_list[i];
        if ((mask != 0 || race) && combine(div_mode, out_shift, 0, model.sums(div_mode, mask, pair_data)) == data)
          return 1;
      end
      return 0;
    endfunction

    // Until a DPCH row fits the new mode, rows are taken as combined in the old one. Only a
    // change to a mode without weights can be sorted this way, since row_fits uses weight 0.
    function void sort_mode_change(logic [47:0] data, longint edge_offered);
      if (row_fits(15, next_row[15], data)) begin
        mode_change_open = 0;
        mode_change_gap = edge_offered - closed_pilot_edge;
        return;
      end
      div_mode = mode_before;
      closed_row = next_row[15];
      if (rows.exists(row_key(15, next_row[15])) && rows[row_key(15, next_row[15])].pilot)
        closed_pilot_edge = edge_offered;
    endfunction

    function bit ready_next();
      case (ready_mode)
        READY_LOW: return 0;
        READY_RANDOM: return (prng() % 100) < ready_percent;
        default: return 1;
      endcase
    endfunction

    // clk-side effect of a register write, given the cycle at which the write completed
    function void note_write(logic [11:0] addr, logic [31:0] value, longint done);
      int unsigned mask;
      if (addr == CTRL) begin
        div_mode = value[1:0] == 3 ? 0 : int'(value[1:0]);
        out_shift = int'(value[7:4]);
        filter_shift = int'(value[9:8]);
      end
      else if (addr == FINGER_EN) begin
        mask = value & ((1 << nf) - 1);
        fen_reg = mask;
        for (int f = 0; f < nf; f++) begin
          if (mask[f] != fen_now[f]) begin
            fen_unsure_until[f] = done + LAND_CLK;
            fen_now[f] = mask[f];
            if (mask[f]) begin
              model.enable_finger(f);
              for (int c = 0; c < 16; c++) begin
                retired[f][c] = 0;
                pn[f][c] = code_run[c] ? ((c == 15) ? join_dpch[f] : join_hs[f]) : 0;
                // the join rule leaves the finger out of every row below its pair number
                foreach (rows[key])
                  if (int'(key >>> 32) == c && rows[key].state[f] != NONE) begin
                    rows[key].state[f] = NONE;
                  end
              end
            end
          end
        end
        for (int c = 0; c < 16; c++)
          refresh_read_bound(c);
      end
      else if (addr == CODE_START || addr == CODE_STOP) begin
        for (int c = 0; c < 16; c++) begin
          if (value[c]) begin
            code_unsure_until[c] = done + LAND_CLK;
            if (addr == CODE_START) begin
              code_run[c] = 1;
              for (int f = 0; f < 16; f++)
                pn[f][c] = 0;
              drop_rows(c);
              next_row[c] = 0;
              rp_high[c] = 0;
              done_mark[c] = 0;
              retire_cycle[c] = -1;
              settled_skips[c] = 0;
              for (int f = 0; f < 16; f++)
                retired[f][c] = 0;
              if (c == 15)
                model.dpch_started();
            end
            else begin
              code_run[c] = 0;
            end
          end
        end
      end
      else if (addr == SLOT_LOAD) begin
        model.load_slot(int'(value[3:0]));
      end
      else if (addr == HS_CFG) begin
        hs_pairs = int'(value[6:0]);
      end
      else if (addr == DPCH_CFG) begin
        dpch_pairs = int'(value[6:0]);
        dpch_start = int'(value[11:8]);
        pilot_pairs = int'(value[13:12]) + 1;
      end
      else if (addr >= FINGER_JOIN && addr < FINGER_JOIN + 12'h040) begin
        join_hs[(addr - FINGER_JOIN) >> 2] = int'(value[9:0]);
        join_dpch[(addr - FINGER_JOIN) >> 2] = int'(value[25:16]);
      end
      else if (addr >= PILOT2 && addr < PILOT2 + 12'h03C) begin
        pilot2[(addr - PILOT2) >> 2] = value[15:0];
      end
    endfunction

    // traffic
    function int dpch_slot_of(longint n);
      return int'((dpch_start + n / dpch_pairs) % 15);
    endfunction

    function bit dpch_is_pilot(longint n);
      longint r;
      longint k;
      if (dpch_pairs == 0)
        return 0;
      r = n % dpch_pairs;
      k = n / dpch_pairs;
      if (k == short_field_slot)
        return r == dpch_pairs - 1;
      return r >= dpch_pairs - pilot_pairs;
    endfunction

    function int pilot_position(longint n);
      int p;
      longint m;
      p = 0;
      m = n - 1;
      while (m >= 0 && dpch_is_pilot(m) && p < 8) begin
        p++;
        m--;
      end
      return p % pilot_pairs;
    endfunction

    function longint noise(int amp);
      if (amp == 0)
        return 0;
      return longint'(rand_range(-amp, amp));
    endfunction

    function cplx_t qpsk(int c, longint n, int k);
      int unsigned h;
      h = mix(c, int'(n), k);
      return cx(h[0] ? -sym_amp : sym_amp, h[1] ? -sym_amp : sym_amp);
    endfunction

    function longint round_real(real x);
      if (x >= 0.0)
        return longint'($rtoi(x + 0.5));
      return -longint'($rtoi(-x + 0.5));
    endfunction

    function cplx_t add_noise(cplx_t z, int amp);
      return cx(z.re + noise(amp), z.im + noise(amp));
    endfunction

    // received pair of finger f for (code, n) in the current data mode
    function item_t make_pair(int f, int c, longint n);
      item_t it;
      cplx_t s0;
      cplx_t s1;
      cplx_t r0;
      cplx_t r1;
      cplx_t q0;
      cplx_t q1;
      real   w1;
      real   gre;
      real   gim;
      real   w2re;
      real   w2im;
      real   are;
      real   aim;
      int    p;
      bit    pilot;
      pilot = (c == 15) && dpch_is_pilot(n);
      it.at = 0;
      it.finger = f;
      it.tag = pilot ? 16 : c;
      it.has_symbols = 0;
      it.applied = applied_weight;
      for (int k = 0; k < 4; k++)
        it.sym[k] = 0;
      s0 = qpsk(c, n, 0);
      s1 = qpsk(c, n, 1);
      case (data_mode)
        DATA_STTD: begin
          r0 = csub(cmul(ch1[f], s0), cmul(ch2[f], cconj(s1)));
          r1 = cadd(cmul(ch1[f], s1), cmul(ch2[f], cconj(s0)));
          it.data = pack_pair(add_noise(r0, noise_amp), add_noise(r1, noise_amp));
          it.has_symbols = 1;
        end
        DATA_NODIV: begin
          r0 = cmul(ch1[f], s0);
          r1 = cmul(ch1[f], s1);
          it.data = pack_pair(add_noise(r0, noise_amp), add_noise(r1, noise_amp));
          it.has_symbols = 1;
        end
        DATA_CLOSED: begin
          w1 = 0.70710678;
          w2re = applied_weight[1] ? -0.5 : 0.5;
          w2im = applied_weight[0] ? -0.5 : 0.5;
          if (pilot) begin
            // antenna 1 sends a pattern orthogonal to antenna 2's over the field
            p = pilot_position(n);
            q0 = pilot_symbol(pilot2[dpch_slot_of(n)], 2 * p);
            q1 = pilot_symbol(pilot2[dpch_slot_of(n)], 2 * p + 1);
            s0 = cx(q0.re * sym_amp, q0.im * sym_amp);
            s1 = cx(-q1.re * sym_amp, -q1.im * sym_amp);
            q0 = cx(q0.re * sym_amp, q0.im * sym_amp);
            q1 = cx(q1.re * sym_amp, q1.im * sym_amp);
          end
          else begin
            q0 = s0;
            q1 = s1;
          end
          // r = h1 w1 a + h2 w2 q
          are = real'(ch1[f].re) * w1;
          aim = real'(ch1[f].im) * w1;
          gre = real'(ch2[f].re) * w2re - real'(ch2[f].im) * w2im;
          gim = real'(ch2[f].re) * w2im + real'(ch2[f].im) * w2re;
          r0 = cx(round_real(are * s0.re - aim * s0.im + gre * q0.re - gim * q0.im),
                  round_real(are * s0.im + aim * s0.re + gre * q0.im + gim * q0.re));
          r1 = cx(round_real(are * s1.re - aim * s1.im + gre * q1.re - gim * q1.im),
                  round_real(are * s1.im + aim * s1.re + gre * q1.im + gim * q1.re));
          it.data = pack_pair(add_noise(r0, noise_amp), add_noise(r1, noise_amp));
          it.has_symbols = !pilot;
        end
        default: begin
          it.data = pack_pair(cx(rand_range(-rand_amp, rand_amp), rand_range(-rand_amp, rand_amp)),
                              cx(rand_range(-rand_amp, rand_amp), rand_range(-rand_amp, rand_amp)));
        end
      endcase
      if (it.has_symbols) begin
        it.sym[0] = s0.re;
        it.sym[1] = s0.im;
        it.sym[2] = s1.re;
        it.sym[3] = s1.im;
      end
      return it;
    endfunction

    function void push_sorted(item_t it);
      int i;
      i = txq.size();
      while (i > 0 && txq[i - 1].at > it.at)
        i--;
      txq.insert(i, it);
    endfunction

    function void send_pair(int f, int c, longint n, longint at);
      item_t it;
      it = make_pair(f, c, n);
      it.at = at;
      push_sorted(it);
    endfunction

    function void send_raw(int f, int tag, logic [31:0] data, longint at);
      item_t it;
      it.at = at;
      it.finger = f;
      it.tag = tag;
      it.data = data;
      it.has_symbols = 0;
      it.applied = 0;
      for (int k = 0; k < 4; k++)
        it.sym[k] = 0;
      push_sorted(it);
    endfunction

    // CPICH pair: antenna 1 sends (A, A), antenna 2 (A, -A) in phase 0 and (-A, A) in phase 1.
    // These pairs go ahead of the scheduled traffic.
    function void send_cpich(int f, bit phase);
      cplx_t a;
      cplx_t r0;
      cplx_t r1;
      cplx_t h2;
      item_t it;
      a = cx(1, 1);
      h2 = phase ? cneg(ch2[f]) : ch2[f];
      r0 = cmul(a, cadd(ch1[f], h2));
      r1 = cmul(a, csub(ch1[f], h2));
      it.at = 0;
      it.finger = f;
      it.tag = phase ? 18 : 17;
      it.data = pack_pair(add_noise(r0, cpich_noise), add_noise(r1, cpich_noise));
      it.has_symbols = 0;
      it.applied = 0;
      for (int k = 0; k < 4; k++)
        it.sym[k] = 0;
      prio_q.push_back(it);
    endfunction

    // every finger in mask sends pair n of every code in codes, finger by finger within each row
    function void send_rows(int unsigned fingers, int unsigned codes, longint first, longint count);
      for (longint n = first; n < first + count; n++)
        for (int c = 0; c < 16; c++)
          if (codes[c])
            for (int f = 0; f < nf; f++)
              if (fingers[f])
                send_pair(f, c, n, 0);
    endfunction

    // one finger sends all its codes, then the next finger
    function void send_bursts(int unsigned fingers, int unsigned codes, longint first, longint depth);
      for (int f = 0; f < nf; f++)
        if (fingers[f])
          for (int c = 0; c < 16; c++)
            if (codes[c])
              for (longint n = first; n < first + depth; n++)
                send_pair(f, c, n, 0);
    endfunction

    function void random_channels(int unsigned fingers, int limit);
      for (int f = 0; f < 16; f++) begin
        ch1[f] = cx(rand_range(-limit, limit), rand_range(-limit, limit));
        ch2[f] = cx(rand_range(-limit, limit), rand_range(-limit, limit));
        if (ch1[f].re == 0 && ch1[f].im == 0)
          ch1[f] = cx(limit, 1);
        if (ch2[f].re == 0 && ch2[f].im == 0)
          ch2[f] = cx(1, -limit);
      end
    endfunction

    function bit rows_pending();
      for (int c = 0; c < 16; c++) begin
        if (code_run[c] && next_row[c] < complete_low(c) && complete_low(c) < FAR)
          return 1;
      end
      return 0;
    endfunction

    function bit inside_range(longint value, longint low, longint high);
      return value >= low && value <= high;
    endfunction

    // a wrapping 16-bit counter against the range of its expected count
    function bit inside_count(longint value, longint low, longint high);
      return high - low >= 65535 || inside_range(value, low % 65536, low % 65536 + high - low)
             || inside_range(value + 65536, low % 65536, low % 65536 + high - low);
    endfunction

    // every row that all enabled fingers have sent has come out
    function void check_all_delivered(string where);
      longint low;
      for (int c = 0; c < 16; c++) begin
        low = complete_low(c);
        if (code_run[c] && low < FAR)
          check(next_row[c] >= low, $sformatf("%s: code %0d delivered %0d rows, %0d were complete", where, c, next_row[c], low));
      end
    endfunction

    function void measure_start();
      measure_cycles = 0;
      measure_accepted = 0;
      measure_idle = 0;
      measuring = 1;
    endfunction

    function real measure_rate();
      measuring = 0;
      if (measure_idle != 0)
        fail($sformatf("bench: despreader idle for %0d cycles inside the throughput window", measure_idle));
      if (measure_cycles == 0)
        return 0.0;
      return real'(measure_accepted) / real'(measure_cycles);
    endfunction

    // finger C leads, A is one chip behind C and B one chip behind A; each round carries one pair per code
    function void send_round(int unsigned senders, int round, longint t, int dpch_offset, bit dpch_on);
      longint n;
      for (int c = 0; c < 16; c++) begin
        if (c < 15 || dpch_on) begin
          n = (c == 15) ? round - dpch_offset : round;
          if (senders[2])
            send_pair(2, c, n, t + round_spacing * c);
          if (senders[0])
            send_pair(0, c, n, t + 36 + round_spacing * c);
          if (senders[1])
            send_pair(1, c, n, t + 72 + round_spacing * c);
        end
      end
    endfunction

    // the verdict of the run is printed by the module once every test has run
    function bit report();
      $display("NOTE: test %s: %0d cycles, %0d pairs accepted, %0d rows compared, %0d checks",
               test_name, cycle, accepted, compared, checks);
      if (mismatches != 0 || empty_total != 0)
        $display("NOTE: test %s: %0d rows differ from the expected pairs, %0d rows read out empty", test_name, mismatches, empty_total);
      if (errors == 0 && checks > 0)
        return 1;
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      return 0;
    endfunction

    function new(virtual rake_tb_if ports);
      vif = ports;
    endfunction

    // one rising edge of clk: sample the ports and pick what to drive next
    function void clock_edge();
      cycle = cycle + 1;

      // The reset held from time zero has no falling edge, so flops may keep their start
      // values until the first clock edge; the ports are judged from the second edge on.
      if (!vif.rst_n) begin
        reset_edges++;
        if (reset_edges > 1) begin
          if (vif.desp_ready !== 1'b0)
            fail("desp_ready is not low during clk reset");
          if (vif.comb_valid !== 1'b0)
            fail("comb_valid is not low during clk reset");
          if (vif.fbi_valid !== 1'b0)
            fail("fbi_valid is not low during clk reset");
        end
      end
      else begin
        reset_edges = 0;
      end

      // west port
      if (measuring) begin
        measure_cycles++;
        if (!vif.desp_valid)
          measure_idle++;
      end
      if (!vif.desp_ready)
        ready_low_cycles++;
      if (ready_watch && vif.rst_n) begin
        if (!vif.desp_ready) begin
          watch_low_run++;
          watch_low_total++;
          if (watch_low_run > watch_low_longest)
            watch_low_longest = watch_low_run;
        end
        else begin
          watch_low_run = 0;
        end
      end
      if (vif.desp_valid && vif.desp_ready) begin
        on_accept(current, cycle);
        have_current = 0;
      end

      // east port
      if (vif.rst_n && vif.comb_valid) begin
        if (offer_open && (vif.comb_data != offer_data || vif.comb_code != offer_code))
          fail("east pair changed before it was taken");
        if (!offer_open) begin
          offer_open = 1;
          offer_edge = cycle - 1;
          offer_data = vif.comb_data;
          offer_code = vif.comb_code;
          if (hold_open.exists(row_key(int'(vif.comb_code), next_row[vif.comb_code]))) begin
            hold_open.delete(row_key(int'(vif.comb_code), next_row[vif.comb_code]));
            hold_closed_at = cycle;
          end
        end
        if (vif.comb_ready) begin
          mode_kept = div_mode;
          if (mode_change_open && vif.comb_code == 15)
            sort_mode_change(vif.comb_data, offer_edge);
          on_output(int'(vif.comb_code), vif.comb_data, offer_edge, cycle);
          div_mode = mode_kept;
          offer_open = 0;
        end
      end
      else if (vif.rst_n && offer_open) begin
        fail("comb_valid fell before the pair was taken");
        offer_open = 0;
      end
      if (!vif.comb_ready)
        last_ready_low = cycle;

      // desp_ready low only while a pair may be held
      if (hold_watch && vif.rst_n) begin
        if (!vif.desp_ready) begin
          ready_low_run++;
          if (ready_low_run > ready_low_longest)
            ready_low_longest = ready_low_run;
          if (!ready_low_flagged && !hold_explains_ready()) begin
            fail($sformatf("desp_ready low with no pair waiting for the read of its code's current row, cycle %0d of the low stretch",
                           ready_low_run));
            ready_low_flagged = 1;
          end
        end
        else begin
          ready_low_run = 0;
          ready_low_flagged = 0;
        end
      end

      // feedback port
      if (vif.rst_n && vif.fbi_valid) begin
        if (fbi_last_valid)
          fail("fbi_valid high for more than one cycle");
        fbi_pulses++;
        fbi_seen = vif.fbi_bit;
        fbi_edge = cycle;
      end
      fbi_last_valid = vif.fbi_valid;

      // next pair
      if (!have_current && prio_q.size() > 0) begin
        current = prio_q.pop_front();
        have_current = 1;
      end
      else if (!have_current && !tx_pause && txq.size() > 0 && txq[0].at <= cycle) begin
        current = txq.pop_front();
        have_current = 1;
      end
      ready_now = ready_next();
    endfunction

    task ahb_address(int i);
      if (i < ahb_ops.size()) begin
        vif.ahb_sel <= 1;
        vif.ahb_trans <= ahb_ops[i].trans;
        vif.ahb_addr <= ahb_ops[i].addr;
        vif.ahb_write <= ahb_ops[i].write;
        vif.ahb_size <= ahb_ops[i].size;
      end
      else begin
        vif.ahb_sel <= 0;
        vif.ahb_trans <= 0;
        vif.ahb_write <= 0;
        vif.ahb_size <= 2;
      end
    endtask

    // runs ahb_ops back to back; aligned means the caller has just seen a rising hclk edge
    task ahb_run(bit aligned);
      int waits;
      if (!aligned)
        @(posedge vif.hclk);
      ahb_address(0);
      @(posedge vif.hclk);
      for (int i = 0; i < ahb_ops.size(); i++) begin
        vif.ahb_wdata <= ahb_ops[i].wdata;
        ahb_address(i + 1);
        waits = 0;
        ahb_ops[i].resp_first = 0;
        forever begin
          @(posedge vif.hclk);
          if (vif.ahb_readyout)
            break;
          waits++;
          if (waits == 1)
            ahb_ops[i].resp_first = vif.ahb_resp;
          if (waits > 16) begin
            fail("AHB: HREADYOUT stays low");
            break;
          end
        end
        ahb_ops[i].rdata = vif.ahb_rdata;
        ahb_ops[i].resp = vif.ahb_resp;
        ahb_ops[i].waits = waits;
        ahb_ops[i].done_cycle = cycle;
      end
    endtask

    function ahb_op_t make_op(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size);
      ahb_op_t op;
      op.write = write;
      op.addr = addr;
      op.wdata = wdata;
      op.size = size;
      op.trans = 2'b10;
      op.rdata = 0;
      op.resp = 0;
      op.resp_first = 0;
      op.waits = 0;
      op.done_cycle = 0;
      return op;
    endfunction

    task ahb_read_word(logic [11:0] addr, output logic [31:0] value);
      ahb_ops = {};
      ahb_ops.push_back(make_op(0, addr, 0, 2));
      ahb_run(0);
      check(ahb_ops[0].resp == 0 && ahb_ops[0].waits == 0,
            $sformatf("AHB read of %03h: response %0d after %0d wait cycles", addr, ahb_ops[0].resp, ahb_ops[0].waits));
      value = ahb_ops[0].rdata;
    endtask

    task ahb_write_word(logic [11:0] addr, logic [31:0] value);
      ahb_ops = {};
      ahb_ops.push_back(make_op(1, addr, value, 2));
      ahb_run(0);
      check(ahb_ops[0].resp == 0 && ahb_ops[0].waits == 0,
            $sformatf("AHB write of %03h: response %0d after %0d wait cycles", addr, ahb_ops[0].resp, ahb_ops[0].waits));
    endtask

    task reg_write(logic [11:0] addr, logic [31:0] value);
      ahb_write_word(addr, value);
      note_write(addr, value, ahb_ops[0].done_cycle);
    endtask

    task reg_read(logic [11:0] addr, output logic [31:0] value);
      ahb_read_word(addr, value);
    endtask

    task reg_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask);
      logic [31:0] value;
      ahb_read_word(addr, value);
      check((value & mask) == (expected & mask),
            $sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, value, expected, mask));
    endtask

    // writes reach the clk side within 20 hclk cycles
    task settle();
      repeat (24) @(posedge vif.hclk);
      repeat (2) @(posedge vif.clk);
    endtask

    task wait_cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    task wait_until(longint target);
      while (cycle < target)
        @(posedge vif.clk);
    endtask

    task wait_sent(int limit = 200000);
      longint start;
      start = cycle;
      while ((txq.size() > 0 || prio_q.size() > 0 || have_current) && cycle - start < limit)
        @(posedge vif.clk);
      check(txq.size() == 0 && prio_q.size() == 0 && !have_current, "despreader traffic did not drain (desp_ready stuck low)");
    endtask

    // all traffic accepted, every complete row delivered and the east port empty
    task wait_idle(int limit = 100000);
      longint start;
      int quiet;
      wait_sent(limit);
      start = cycle;
      quiet = 0;
      while (quiet < 24 && cycle - start < limit) begin
        @(posedge vif.clk);
        if (rows_pending() || vif.comb_valid)
          quiet = 0;
        else
          quiet++;
      end
      check(quiet >= 24, "complete rows were not delivered");
    endtask

    task pause_traffic();
      tx_pause = 1;
      while (have_current || prio_q.size() > 0)
        @(posedge vif.clk);
    endtask

    // every complete row delivered and the east port empty, with the schedule held
    task wait_rows_out(int limit = 100000);
      longint start;
      int quiet;
      start = cycle;
      quiet = 0;
      while (quiet < 24 && cycle - start < limit) begin
        @(posedge vif.clk);
        if (rows_pending() || vif.comb_valid || have_current || prio_q.size() > 0)
          quiet = 0;
        else
          quiet++;
      end
      check(quiet >= 24, "complete rows were not delivered");
    endtask

    // slot strobe away from traffic, so that no row meets the estimate update
    task strobe_slot();
      int   kind;
      bit   decision;
      longint pulses;
      longint strobe_edge;
      bit   paused;
      paused = tx_pause;
      pause_traffic();
      wait_rows_out();
      for (int f = 0; f < nf; f++)
        if (enable_state(f) == 2)
          fail("bench: strobe while a finger enable is in flight");
      wait_cycles(40);
      pulses = fbi_pulses;
      @(posedge vif.clk);
      vif.slot_strobe <= 1;
      @(posedge vif.clk);
      vif.slot_strobe <= 0;
      strobe_edge = cycle;
      kind = model.strobe(div_mode, filter_shift, enabled_mask(), decision);
      wait_cycles(70);
      pulses = fbi_pulses - pulses;
      if (kind == 2)
        note($sformatf("the strobe that loads slot %0d gave %0d feedback decisions", model.slot_number, pulses));
      if (kind == 0) begin
        check(pulses == 0, $sformatf("fbi_valid pulsed %0d times at a strobe without a decision", pulses));
      end
      else if (kind == 1 || pulses != 0) begin
        check(pulses == 1, $sformatf("fbi_valid pulsed %0d times after the strobe of slot %0d", pulses, model.slot_number));
        if (pulses == 1) begin
          check(fbi_seen == decision && vif.fbi_bit == decision,
                $sformatf("slot %0d: fbi_bit %0d, expected %0d", model.slot_number, fbi_seen, decision));
          check(fbi_edge - strobe_edge <= 64, $sformatf("fbi_valid %0d cycles after the strobe", fbi_edge - strobe_edge));
          model.apply_fbi(decision);
        end
      end
      tx_pause = paused;
    endtask

    // CPICH of every enabled finger for one slot, then the strobe
    task estimate_slot(int phase0, int phase1, int unsigned skip = 0);
      bit paused;
      paused = tx_pause;
      pause_traffic();
      for (int f = 0; f < nf; f++) begin
        if (fen_now[f] && !skip[f]) begin
          for (int i = 0; i < phase0 + phase1; i++)
            send_cpich(f, i >= phase0);
        end
      end
      strobe_slot();
      tx_pause = paused;
    endtask

    task clear_bench_state();
      for (int c = 0; c < 16; c++) begin
        code_run[c] = 0;
        code_unsure_until[c] = 0;
        next_row[c] = 0;
        rp_high[c] = 0;
        done_mark[c] = 0;
        retire_cycle[c] = -1;
        settled_skips[c] = 0;
        for (int f = 0; f < 16; f++) begin
          pn[f][c] = 0;
          retired[f][c] = 0;
        end
      end
      rows.delete();
      for (int c = 0; c < 16; c++) begin
        skip_sure[c] = 0;
        skip_maybe[c] = 0;
        empty_rows[c] = 0;
      end
      discard_sure = 0;
      discard_maybe = 0;
      drop_sure = 0;
      drop_maybe = 0;
      invalid_sent = 0;
      invalid_history_cycle = {};
      invalid_history_count = {};
      model.clear();
      offer_open = 0;
      ideal_read_last = -100;
    endtask

    task wait_settings_loaded();
      logic [31:0] value;
      int waited;
      waited = 0;
      while (!vif.desp_ready && waited < 400) begin
        @(posedge vif.clk);
        waited++;
      end
      check(vif.desp_ready == 1, $sformatf("desp_ready still low %0d cycles after clk reset", waited));
      settle();
      reg_read(STATUS, value);
      check(value[16] == 1, "STATUS.SETTINGS_LOADED is 0 while desp_ready is high");
    endtask

    task bring_up();
      logic [31:0] id;
      // both resets fall after time zero, so that flops behind a stopped clock gate see the edge
      #1;
      vif.rst_n = 0;
      vif.hresetn = 0;
      for (int f = 0; f < 16; f++) begin
        fen_now[f] = 0;
        fen_unsure_until[f] = 0;
        join_hs[f] = 0;
        join_dpch[f] = 0;
      end
      for (int s = 0; s < 15; s++)
        pilot2[s] = 0;
      repeat (6) @(posedge vif.hclk);
      vif.hresetn <= 1;
      #(clk_period * 3.37);
      vif.rst_n = 1;
      repeat (2) @(posedge vif.clk);
      check(vif.desp_ready == 0, "desp_ready high right after clk reset");
      reg_read(ID, id);
      check(id[31:8] == 24'h5241_01 && id[7:0] >= 6 && id[7:0] <= 10, $sformatf("ID reads %08h", id));
      nf = (id[7:0] >= 6 && id[7:0] <= 10) ? int'(id[7:0]) : 8;
      model = new(nf);
      clear_bench_state();
      wait_settings_loaded();
      $display("NOTE: NUM_FINGERS %0d", nf);
    endtask

    task configure(int div, int shift, int filter, int unsigned fingers);
      reg_write(CTRL, (filter << 8) | (shift << 4) | div);
      reg_write(FINGER_EN, fingers);
      settle();
    endtask

    task start_codes(int unsigned codes);
      reg_write(CODE_START, codes);
      settle();
    endtask

    task stop_codes(int unsigned codes);
      reg_write(CODE_STOP, codes);
      settle();
    endtask

    task check_counters(string where);
      logic [31:0] value;
      settle();
      reg_read(DROP_COUNT, value);
      check(inside_count(value[15:0], drop_sure, drop_sure + drop_maybe) && value[31:16] == 0,
            $sformatf("%s: DROP_COUNT %0d, expected %0d to %0d", where, value, drop_sure, drop_sure + drop_maybe));
      reg_read(DISCARD_COUNT, value);
      check(inside_count(value[15:0], discard_sure, discard_sure + discard_maybe) && value[31:16] == 0,
            $sformatf("%s: DISCARD_COUNT %0d, expected %0d to %0d", where, value, discard_sure, discard_sure + discard_maybe));
      reg_read(INVALID_COUNT, value);
      check(value == (invalid_sent & 16'hFFFF), $sformatf("%s: INVALID_COUNT %0d, expected %0d", where, value, invalid_sent));
    endtask

    task check_status(string where, bit weights = 0);
      logic [31:0] value;
      logic [15:0] running;
      settle();
      reg_read(STATUS, value);
      for (int c = 0; c < 16; c++)
        running[c] = code_run[c];
      check(value[15:0] == running, $sformatf("%s: CODE_RUN %04h, expected %04h", where, value[15:0], running));
      check(value[16] == 1, $sformatf("%s: SETTINGS_LOADED is 0", where));
      check(value[17] == model.slot_loaded, $sformatf("%s: SLOT_LOADED %0d, expected %0d", where, value[17], model.slot_loaded));
      if (model.slot_loaded)
        check(value[27:24] == model.slot_number, $sformatf("%s: slot number %0d, expected %0d", where, value[27:24], model.slot_number));
      if (weights) begin
        check(value[19:18] == model.requested(), $sformatf("%s: requested index %0d, expected %0d", where, value[19:18], model.requested()));
        check(value[21:20] == model.verified(), $sformatf("%s: verified index %0d, expected %0d", where, value[21:20], model.verified()));
        check(value[22] == model.last_fbi, $sformatf("%s: last fbi_bit %0d, expected %0d", where, value[22], model.last_fbi));
      end
      check(value[23] == 0 && value[31:28] == 0, $sformatf("%s: STATUS reserved bits set (%08h)", where, value));
    endtask

    // rst_n pulse, asserted away from the clk edge
    task pulse_rst_n(int low_cycles);
      #(clk_period * 0.31);
      vif.rst_n = 0;
      clear_bench_state();
      repeat (low_cycles) @(posedge vif.clk);
      #(clk_period * 0.43);
      vif.rst_n = 1;
    endtask

    // rst_n pulse from a clk edge, then the clk edges from the release until desp_ready rises
    task release_edges(output longint edges);
      pulse_rst_n(12);
      edges = 0;
      while (!vif.desp_ready && edges < 400) begin
        @(posedge vif.clk);
        edges++;
      end
      check(vif.desp_ready == 1, $sformatf("desp_ready still low %0d cycles after clk reset (test_mode %0d)", edges, vif.test_mode));
    endtask

    task test_workload();
      int unsigned all;
      real rate;
      int rows_per_code;
      all = (1 << nf) - 1;
      configure(1, 6, 0, all);
      random_channels(all, 24);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      data_mode = DATA_RANDOM;
      latency_check = 1;
      rows_per_code = 32;
      send_rows(all, 16'hFFFF, 0, rows_per_code);
      wait_cycles(1);
      while (accepted_buffered < 256)
        @(posedge vif.clk);
      measure_start();
      while (txq.size() > 0)
        @(posedge vif.clk);
      rate = measure_rate();
      wait_idle();
      check_all_delivered("workload");
      check(rows_all_fingers == 16 * rows_per_code, $sformatf("%0d of %0d rows combined from all fingers", rows_all_fingers, 16 * rows_per_code));
      check(rate >= 1.0, $sformatf("accepted %0.4f pairs per cycle with %0d fingers in STTD, expected 1", rate, nf));
      check(latency_rows >= 16 * rows_per_code / 2, $sformatf("only %0d rows met without contention", latency_rows));
      check_counters("workload");
      $display("NOTE: window %0d cycles, %0d pairs accepted", measure_cycles, measure_accepted);
      $display("FIGURE accepted_pairs_per_cycle %0.4f", rate);
      $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    // Finger 0 leaves and is enabled again while the slot update commits the estimates of the
    // other fingers. Its estimates must restart at zero whichever cycle the enable lands in, so
    // the strobe moves one cycle a trial against the write across the update.
    task rejoin_during_update(inout longint n, input int trials);
      int unsigned all;
      int unsigned others;
      longint base;
      longint pulses;
      bit decision;
      int kind;
      all = (1 << nf) - 1;
      others = all & ~32'd1;
      for (int j = 0; j < trials; j++) begin
        estimate_slot(3, 2);
        reg_write(FINGER_JOIN, 32'((n << 16) | n));
        reg_write(FINGER_EN, others);
        settle();
        for (int f = 1; f < nf; f++)
          for (int i = 0; i < 3; i++)
            send_cpich(f, i >= 2);
        pause_traffic();
        wait_cycles(8);
        pulses = fbi_pulses;
        base = cycle + 2;
        fork
          begin
            wait_until(base + j);
            vif.slot_strobe <= 1;
            @(posedge vif.clk);
            vif.slot_strobe <= 0;
          end
          begin
            wait_until(base + 12);
            reg_write(FINGER_EN, all);
          end
        join
        kind = model.strobe(div_mode, filter_shift, others, decision);
        wait_cycles(70);
        check(kind == 0 && fbi_pulses == pulses, "fbi_valid pulsed at a strobe without closed-loop mode");
        settle();
        tx_pause = 0;
        send_rows(all, 16'hFFFF, n, 1);
        n++;
        wait_idle();
      end
    endtask

    task test_sttd();
      int unsigned all;
      longint n;
      int counts [22][2];
      all = (1 << nf) - 1;
      configure(1, 5, 1, all);
      random_channels(all, 20);
      cpich_noise = 1;
      noise_amp = 2;
      data_mode = DATA_STTD;
      sym_amp = 1;
      decode_limit_deg = 5.0;
      latency_check = 1;
      reg_write(DPCH_CFG, 32'h0000_1008);
      settle();
      start_codes(16'hFFFF);
      n = 0;

      // the filter over a few slots, three pairs of one pattern phase and two of the other
      for (int slot = 0; slot < 4; slot++) begin
        case (slot)
          0: estimate_slot(3, 2);
          1: estimate_slot(2, 3);
          2: estimate_slot(4, 3, 1 << (nf - 1));
          default: estimate_slot(1, 0);
        endcase
        send_rows(all, 16'hFFFF, n, 5);
        n += 5;
        wait_idle();
      end

      // slot means over other pair counts, unfiltered, with strong channels; single noisy pairs
      // give rough estimates, so only the bit-exact comparison applies from here on
      reg_write(CTRL, 32'h0000_0061);
      settle();
      random_channels(all, 28);
      cpich_noise = 3;
      decode_limit_deg = 0.0;
      counts = '{'{1, 0}, '{1, 1}, '{2, 1}, '{2, 2}, '{3, 2}, '{3, 3}, '{4, 3}, '{4, 4}, '{5, 4}, '{5, 5},
                 '{6, 5}, '{6, 6}, '{7, 6}, '{7, 7}, '{8, 7}, '{0, 15}, '{0, 1}, '{2, 9}, '{3, 2}, '{2, 3},
                 '{3, 2}, '{3, 2}};
      foreach (counts[k]) begin
        estimate_slot(counts[k][0], counts[k][1]);
        send_rows(all, 16'hFFFF, n, 2);
        n += 2;
        wait_idle();
      end

      // the other filter constants, on new channels
      for (int shift = 2; shift < 4; shift++) begin
        reg_write(CTRL, (shift << 8) | 32'h61);
        settle();
        random_channels(all, 28);
        for (int k = 0; k < 2; k++) begin
          estimate_slot(3, 2);
          send_rows(all, 16'hFFFF, n, 2);
          n += 2;
          wait_idle();
        end
      end

      // estimates of a finger enabled during the update
      reg_write(CTRL, 32'h0000_0061);
      settle();
      random_channels(all, 28);
      rejoin_during_update(n, 25);
      check_all_delivered("sttd");
      check_counters("sttd");
      check(decode_checked >= 300, $sformatf("only %0d rows checked for coherent decoding", decode_checked));
      $display("NOTE: worst decoding error %0.2f degrees over %0d rows", decode_worst_deg, decode_checked);
    endtask

    task test_nodiv();
      real rate;
      longint n;
      longint buffered_mark;
      configure(0, 3, 0, 3);
      random_channels(3, 20);
      data_mode = DATA_NODIV;
      sym_amp = 2;
      noise_amp = 1;
      decode_limit_deg = 6.0;
      latency_check = 1;
      estimate_slot(3, 2);
      start_codes(16'hFFFF);

      // two fingers at one pair per cycle
      send_rows(3, 16'hFFFF, 0, 64);
      while (accepted_buffered < 128)
        @(posedge vif.clk);
      measure_start();
      while (txq.size() > 0)
        @(posedge vif.clk);
      rate = measure_rate();
      wait_idle();
      check(rate >= 0.99, $sformatf("two fingers without diversity: %0.4f pairs per cycle over the %0d cycles before cycle %0d, expected 1",
                                    rate, measure_cycles, cycle));
      $display("NOTE: two fingers without diversity, %0.4f pairs per cycle, desp_ready low in %0d of %0d cycles",
               rate, measure_cycles - measure_accepted, measure_cycles);

      // one finger: min(1, F/2)
      reg_write(FINGER_EN, 1);
      settle();
      send_rows(1, 16'hFFFF, 64, 40);
      // the window opens once the backlog hold-off has filled, four rows a code
      while (accepted_buffered < 2048 + 256)
        @(posedge vif.clk);
      measure_start();
      while (txq.size() > 0)
        @(posedge vif.clk);
      rate = measure_rate();
      wait_idle();
      check(rate >= 0.49 && rate <= 0.51, $sformatf("one finger without diversity: %0.4f pairs per cycle, expected 0.5", rate));
      $display("NOTE: one finger without diversity, %0.4f pairs per cycle", rate);

      // one code past the 1024 wrap of the pair numbers
      reg_write(FINGER_EN, 3);
      reg_write(CODE_STOP, 16'hFFFE);
      settle();
      reg_write(CODE_START, 16'h0001);
      settle();
      estimate_slot(3, 2);
      data_mode = DATA_RANDOM;
      rand_amp = 60;
      send_rows(3, 16'h0001, 0, 1100);
      wait_idle();
      check(next_row[0] == 1100, $sformatf("code 0 delivered %0d of 1100 rows across the pair number wrap", next_row[0]));

      // DIV_MODE 3 acts as 0, also in the release rate: two fingers at one pair per cycle
      reg_write(CTRL, 32'h0000_0033);
      settle();
      estimate_slot(3, 2);
      buffered_mark = accepted_buffered;
      send_rows(3, 16'h0001, 1100, 200);
      while (accepted_buffered < buffered_mark + 100)
        @(posedge vif.clk);
      measure_start();
      while (txq.size() > 0)
        @(posedge vif.clk);
      rate = measure_rate();
      wait_idle();
      check(next_row[0] == 1300, $sformatf("code 0 delivered %0d of 1300 rows with DIV_MODE 3", next_row[0]));
      check(rate >= 0.99, $sformatf("two fingers with DIV_MODE 3: %0.4f pairs per cycle, expected 1", rate));
      $display("NOTE: two fingers with DIV_MODE 3, %0.4f pairs per cycle", rate);
      check_all_delivered("nodiv");
      check_counters("nodiv");
      join_below_pointer();
      backlog_after_read();
      last_lanes_without_diversity();
      dpch_join_below_pointer();
    endtask

    // Finger 2 joins the DPCH eight pairs below its read pointer, while fingers 0 and 1 have
    // the next eight rows waiting. Its late pairs are discarded, and every waiting row must
    // still be combined with its pair.
    task dpch_join_below_pointer();
      longint join_number;
      longint first;
      longint discarded_before;
      stop_codes(16'hFFFF);
      wait_cycles(60);
      configure(0, 3, 0, 3);
      random_channels(7, 20);
      estimate_slot(3, 2);
      start_codes(16'h8000);
      send_rows(3, 16'h8000, 0, 40);
      wait_idle();
      discarded_before = discard_sure;
      for (int trial = 0; trial < 4; trial++) begin
        first = next_row[15];
        join_number = first - 8;
        reg_write(FINGER_JOIN + 8, 32'(join_number << 16));
        reg_write(FINGER_EN, 7);
        settle();
        estimate_slot(3, 2);
        send_rows(3, 16'h8000, first, 8);
        wait_sent();
        wait_cycles(trial);
        for (longint n = join_number; n < first + 8; n++)
          send_pair(2, 15, n, 0);
        wait_idle();
        check(next_row[15] == first + 8, $sformatf("DPCH delivered row %0d, expected %0d", next_row[15], first + 8));
        reg_write(FINGER_EN, 3);
        wait_cycles(LAND_CLK + 10);
        wait_idle();
      end
      check(discard_sure - discarded_before == 32, $sformatf("bench: %0d late pairs of finger 2, expected 32", discard_sure - discarded_before));
      check_all_delivered("finger 2 joined below the DPCH pointer");
      check_counters("finger 2 joined below the DPCH pointer");
    endtask

    // the two highest fingers, whose lanes no other part runs without diversity
    task last_lanes_without_diversity();
      int unsigned fingers;
      fingers = (32'h3 << (nf - 2));
      stop_codes(16'hFFFF);
      wait_cycles(60);
      configure(0, 3, 0, fingers);
      random_channels(fingers, 20);
      estimate_slot(3, 2);
      start_codes(16'h0003);
      rand_amp = 60;
      send_rows(fingers, 16'h0003, 0, 24);
      wait_idle();
      check(next_row[0] == 24 && next_row[1] == 24,
            $sformatf("codes 0 and 1 delivered %0d and %0d of 24 rows from fingers %0d and %0d", next_row[0], next_row[1], nf - 2, nf - 1));
      check_all_delivered("last lanes without diversity");
      check_counters("last lanes without diversity");
    endtask

    // Finger 4 alone completes one row of every other code, codes 0 to 7 first, then five rows
    // of code 8 in a burst, so that code 8 is read between code 7 and code 9 while its burst
    // is still arriving. Four rows of code 8 then wait behind codes 9 to 15, and desp_ready
    // must stay low until code 8 is read again. The burst moves a cycle a trial.
    task backlog_after_read();
      longint base;
      reg_write(FINGER_EN, 16);
      reg_write(CODE_STOP, 16'h1084);
      settle();
      start_codes(16'hFFFF);
      backlog_watch = 1;
      backlog_checks = 0;
      fork
        watch_backlog(4, 16'hFFFF);
      join_none
      for (int trial = 0; trial < 8; trial++) begin
        base = cycle + 4;
        for (int c = 0; c < 16; c++)
          if (c != 8)
            send_pair(4, c, pn[4][c], base + (c < 8 ? c : c - 1));
        for (int k = 0; k < 5; k++)
          send_pair(4, 8, pn[4][8] + k, base + 15 + trial % 4 + k);
        wait_idle();
      end
      backlog_watch = 0;
      check(backlog_checks >= 20, $sformatf("bench: desp_ready checked against four waiting rows in only %0d cycles", backlog_checks));
      check_all_delivered("backlog after a read");
      check_counters("backlog after a read");
    endtask

    // desp_ready against the complete rows of the codes in mask, taken from the east port.
    // Rows r to r + 3 of a code are complete once the pair of row r + 3 has been looked up,
    // and desp_ready falls within five cycles of that lookup. Row r is unread until 16 cycles
    // before its pair is taken, with comb_ready high and reads two cycles apart or more. The
    // codes must be started with this watch, and finger is their only sender.
    task watch_backlog(int unsigned finger, int unsigned mask);
      longint accepted_at [16][$];
      longint taken [16];
      bit     ready_at [longint];
      int     code;
      longint last_pair;
      longint row;
      for (int c = 0; c < 16; c++)
        taken[c] = 0;
      while (backlog_watch) begin
        @(posedge vif.clk);
        ready_at[cycle] = vif.desp_ready;
        if (vif.desp_valid && vif.desp_ready && vif.desp_finger == finger && mask[vif.desp_code])
          accepted_at[vif.desp_code].push_back(cycle);
        if (vif.comb_valid && vif.comb_ready && mask[vif.comb_code]) begin
          code = int'(vif.comb_code);
          row = taken[code];
          if (accepted_at[code].size() > row + 3) begin
            last_pair = accepted_at[code][row + 3];
            for (longint t = last_pair + 6; t <= cycle - 17; t++) begin
              backlog_checks++;
              if (ready_at.exists(t) && ready_at[t]) begin
                fail($sformatf("desp_ready high at cycle %0d while code %0d held rows %0d to %0d complete and unread",
                               t, code, row, row + 3));
                break;
              end
            end
          end
          taken[code]++;
        end
      end
    endtask

    // Complete rows are read round-robin between codes. A finger that joins at or below the
    // read pointers makes every row incomplete from the cycle its enable lands, so no code
    // may be read out of turn then. The codes first run past pair 512, where the signed
    // 10-bit distance from pair 0 changes sign.
    task join_below_pointer();
      int unsigned codes;
      longint join_number;
      codes = 16'h1084;
      reg_write(FINGER_EN, 2);
      reg_write(CODE_STOP, 16'h0001);
      settle();
      start_codes(codes);
      turn_watch = 1;
      turn_checks = 0;
      fork
        watch_turns(1, codes);
      join_none
      send_rows(2, codes, 0, 540);
      wait_sent();

      // finger 0 joins below the pointers with rows of finger 1 waiting, then leaves again
      for (int trial = 0; trial < 6; trial++) begin
        send_rows(2, codes, pn[1][2], 12);
        wait_sent();
        join_number = next_row[2] < next_row[7] ? next_row[2] : next_row[7];
        join_number = (join_number < next_row[12] ? join_number : next_row[12]) - 8;
        reg_write(FINGER_JOIN, 32'((join_number << 16) | join_number));
        wait_cycles(trial);
        reg_write(FINGER_EN, 3);
        send_rows(2, codes, pn[1][2], 8);
        wait_cycles(LAND_CLK + 10);
        reg_write(FINGER_EN, 2);
        wait_cycles(LAND_CLK + 10);
        wait_idle();
      end
      turn_watch = 0;
      check(turn_checks >= 200, $sformatf("bench: round-robin order checked at only %0d reads", turn_checks));
      check(next_row[2] > 600 && next_row[2] < 1000, $sformatf("bench: code 2 ended at row %0d", next_row[2]));
      check_all_delivered("join below the pointers");
      check_counters("join below the pointers");
    endtask

    // Reads of the codes in mask, taken from the east port. A row counts as complete at a
    // grant when its pair was accepted 20 cycles or more before the pair read at that grant
    // is taken: the pair completes its row within three edges, with comb_ready high and reads
    // two cycles apart the read pair is offered within 16 cycles, and one cycle covers the
    // sampling. The codes must be started with this watch, and finger is their only sender.
    task watch_turns(int unsigned finger, int unsigned mask);
      longint accepted_at [16][$];
      longint taken [16];
      int     last;
      int     code;
      bit     choice;
      last = -1;
      for (int c = 0; c < 16; c++)
        taken[c] = 0;
      while (turn_watch) begin
        @(posedge vif.clk);
        if (vif.desp_valid && vif.desp_ready && vif.desp_finger == finger && mask[vif.desp_code])
          accepted_at[vif.desp_code].push_back(cycle);
        if (vif.comb_valid && vif.comb_ready && mask[vif.comb_code]) begin
          code = int'(vif.comb_code);
          choice = 0;
          // no code between the last one read and this one may hold a complete row
          for (int m = 0; m < 16; m++) begin
            if (last >= 0 && m != code && mask[m] && taken[m] < accepted_at[m].size()
                && accepted_at[m][taken[m]] <= cycle - 20) begin
              choice = 1;
              if ((m - last + 15) % 16 < (code - last + 15) % 16)
                fail($sformatf("code %0d read out of turn after code %0d: code %0d held row %0d, accepted at cycle %0d",
                               code, last, m, taken[m], accepted_at[m][taken[m]]));
            end
          end
          if (choice)
            turn_checks++;
          last = code;
          taken[code]++;
        end
      end
    endtask

    task test_skew510();
      longint base;
      longint period;
      longint lag_b;
      longint lag_c;
      longint lag;
      int row_count;
      int turn_row;
      int middle [4];
      int missing;
      logic [31:0] value;
      configure(1, 6, 0, 32'h7);
      random_channels(7, 20);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      data_mode = DATA_RANDOM;
      no_drop_expected = 1;
      latency_check = 1;
      period = 1152;
      lag_b = 510 * 36;
      lag_c = 255 * 36;
      row_count = 20;
      base = cycle + 20;
      for (int n = 0; n < row_count; n++)
        for (int c = 0; c < 16; c++) begin
          send_pair(0, c, n, base + n * period + c);
          send_pair(2, c, n, base + n * period + lag_c + c);
          send_pair(1, c, n, base + n * period + lag_b + c);
        end
      ready_low_cycles = 0;
      wait_sent();
      wait_idle();
      check(ready_low_cycles == 0, $sformatf("desp_ready fell for %0d cycles with one finger 510 chips ahead", ready_low_cycles));
      check(next_row[0] == row_count && next_row[15] == row_count, "not every row was delivered");
      check(rows_all_fingers == 16 * row_count, $sformatf("%0d of %0d row_count combined from all three fingers", rows_all_fingers, 16 * row_count));
      check(drop_maybe == 0 && drop_sure == 0, "bench: drops predicted");
      check_all_delivered("skew510");
      check_counters("skew510");

      // six fingers, finger 0 leading finger 5 by 511 chips up to finger 5's pair 7, by 512 chips from its pair 8
      reg_write(FINGER_EN, 32'h3F);
      settle();
      random_channels(32'h3F, 20);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      rows_all_fingers = 0;
      row_count = 32;
      turn_row = 8;
      middle = '{104, 204, 304, 404};
      base = cycle + 20;
      // At 512 chips finger 5's pair n and finger 0's pair n + 16 of a code fall due in the same
      // cycle. Finger 5's pair is queued first and so is offered first. Finger 0's pair is held
      // only for a complete row, and offered the other way round it would be an overrun.
      for (int n = 0; n < row_count; n++) begin
        lag = (n < turn_row ? 511 : 512) * 36;
        for (int c = 0; c < 16; c++) begin
          send_pair(0, c, n, base + n * period + c);
          for (int f = 1; f < 5; f++)
            send_pair(f, c, n, base + n * period + middle[f - 1] * 36 + c);
          send_pair(5, c, n, base + n * period + lag + c);
        end
      end
      hold_watch = 1;
      hold_pairs = 0;
      ready_low_cycles = 0;
      ready_low_run = 0;
      ready_low_longest = 0;
      ready_low_flagged = 0;

      // 511 chips, up to finger 0's pair turn_row + 15
      // The last of the 16 reads comes at least 60 cycles after the first, while finger 0's pairs
      // follow finger 5's by 36 cycles, so some pairs must be held.
      wait_until(base + (turn_row + 16) * period - period / 2);
      reg_read(DROP_COUNT, value);
      check(value == 0, $sformatf("DROP_COUNT %0d with finger 0 leading finger 5 by 511 chips", value));
      check(ready_low_cycles > 0, "desp_ready never fell with finger 0 leading finger 5 by 511 chips");
      $display("NOTE: 511 chips: DROP_COUNT %0d, %0d pairs 16 rows ahead of an undelivered row, desp_ready low for %0d cycles, at most %0d in a row",
               value, hold_pairs, ready_low_cycles, ready_low_longest);
      hold_pairs = 0;
      ready_low_cycles = 0;
      ready_low_longest = 0;

      // 512 chips, to the end
      wait_sent();
      wait_idle();
      hold_watch = 0;
      settle();
      reg_read(DROP_COUNT, value);
      check(value == 0, $sformatf("DROP_COUNT %0d after finger 0 led finger 5 by 512 chips", value));
      check(ready_low_cycles > 0, "desp_ready never fell with finger 0 leading finger 5 by 512 chips");
      $display("NOTE: 512 chips: DROP_COUNT %0d, %0d pairs 16 rows ahead of an undelivered row, desp_ready low for %0d cycles, at most %0d in a row",
               value, hold_pairs, ready_low_cycles, ready_low_longest);
      missing = 0;
      for (int c = 0; c < 16; c++)
        if (next_row[c] != row_count)
          missing++;
      check(missing == 0, $sformatf("%0d codes delivered other than %0d rows at 511 and 512 chips", missing, row_count));
      check(rows_all_fingers == 16 * row_count,
            $sformatf("%0d of %0d rows combined from all six fingers at 511 and 512 chips", rows_all_fingers, 16 * row_count));
      check(drop_maybe == 0 && drop_sure == 0, "bench: drops predicted at 511 or 512 chips");
      check_all_delivered("skew 511 and 512 chips");
      check_counters("skew 511 and 512 chips");

      // finger 7 pairs behind the held pairs
      // Every pair of finger 0 is followed in the next cycle by a pair tagged for finger 7,
      // which is past NUM_FINGERS. A held pair of finger 0 must still be written and its row
      // combined from all six fingers, whatever waits behind it. Each finger sends a pair every
      // three cycles, and finger 5 trails by 13 cycles less than 512 chips, in the slot that
      // fingers 0 and 7 leave free. Finger 0's pairs of the later codes are then held, and no
      // other pair comes between a pair of finger 0 and the one of finger 7.
      start_codes(16'hFFFF);
      rows_all_fingers = 0;
      row_count = 20;
      lag = 512 * 36 - 13;
      base = cycle + 20;
      for (int n = 0; n < row_count; n++) begin
        for (int c = 0; c < 16; c++) begin
          send_pair(0, c, n, base + n * period + 3 * c);
          send_raw(7, c, prng(), base + n * period + 3 * c + 1);
          for (int f = 1; f < 5; f++)
            send_pair(f, c, n, base + n * period + middle[f - 1] * 36 + 3 * c);
          send_pair(5, c, n, base + n * period + lag + 3 * c);
        end
      end
      hold_watch = 1;
      hold_pairs = 0;
      ready_low_cycles = 0;
      ready_low_run = 0;
      ready_low_flagged = 0;
      wait_sent();
      wait_idle();
      hold_watch = 0;
      check(hold_pairs > 0 && ready_low_cycles > 0,
            $sformatf("finger 7 behind finger 0: %0d pairs 16 rows ahead, desp_ready low for %0d cycles, expected holds",
                      hold_pairs, ready_low_cycles));
      $display("NOTE: finger 7 behind finger 0: %0d pairs 16 rows ahead of an undelivered row, desp_ready low for %0d cycles",
               hold_pairs, ready_low_cycles);
      missing = 0;
      for (int c = 0; c < 16; c++)
        if (next_row[c] != row_count)
          missing++;
      check(missing == 0, $sformatf("%0d codes delivered other than %0d rows with finger 7 behind finger 0", missing, row_count));
      check(rows_all_fingers == 16 * row_count,
            $sformatf("%0d of %0d rows combined from all six fingers with finger 7 behind finger 0", rows_all_fingers, 16 * row_count));
      check_all_delivered("finger 7 behind finger 0");
      check_counters("finger 7 behind finger 0");
    endtask

    task test_skew_drop();
      longint base;
      longint period;
      longint t;
      longint last_b;
      int row_count;
      logic [31:0] value;
      configure(1, 6, 0, 32'h3);
      random_channels(3, 20);
      estimate_slot(3, 2);
      start_codes(16'h000F);
      data_mode = DATA_RANDOM;
      period = 1152;
      row_count = 50;
      base = cycle + 20;
      last_b = 0;
      for (int n = 0; n < row_count; n++) begin
        // finger B lags 600 chips, then 300 chips from pair 20 on
        t = base + n * period + (n < 20 ? 600 * 36 : 300 * 36);
        if (t < last_b + 8)
          t = last_b + 8;
        last_b = t;
        for (int c = 0; c < 4; c++) begin
          send_pair(0, c, n, base + n * period + 2 * c);
          send_pair(1, c, n, t + 2 * c);
        end
      end
      wait_sent();
      wait_idle();
      check_all_delivered("skew_drop");
      check(drop_sure >= 4 * 16, $sformatf("bench: only %0d sure drops in the skew past the window", drop_sure));
      check(next_row[0] == row_count, $sformatf("code 0 delivered %0d of %0d row_count", next_row[0], row_count));
      check_counters("skew_drop");
      reg_read(DROP_COUNT, value);
      $display("NOTE: DROP_COUNT %0d, bench expects %0d sure and %0d possible drops", value, drop_sure, drop_maybe);
      check(rows_all_fingers >= 4 * 10, $sformatf("only %0d row_count realigned with both fingers after the skew returned", rows_all_fingers));
    endtask

    task test_finger_toggle();
      longint period;
      longint base;
      longint join_time;
      int     round;
      int     join_round;
      int     dpch_offset;
      int     lead [3];
      int     spacing [3];
      int     skip [3];
      int     late_sure;
      int     late_maybe;
      int     in_row;
      int unsigned senders;
      configure(1, 6, 0, 32'h5);
      random_channels(7, 20);
      estimate_slot(3, 2);
      start_codes(16'h7FFF);
      data_mode = DATA_RANDOM;
      period = 320;
      dpch_offset = 4;

      // B runs while disabled, its pairs are discarded
      base = cycle + 20;
      for (int r = 0; r < dpch_offset; r++)
        send_round(3'b111, r, base + r * period, dpch_offset, 0);
      wait_idle();
      start_codes(16'h8000);
      round = dpch_offset;

      // the enable lands at different points of A's round, before B's first pair of it
      spacing = '{1, 2, 3};
      lead = '{3, 3, 6};
      skip = '{0, 0, 2};
      for (int trial = 0; trial < 3; trial++) begin
        join_round = round + 2 + skip[trial];
        round_spacing = spacing[trial];
        reg_write(FINGER_JOIN + 4, ((join_round - dpch_offset) << 16) | join_round);
        settle();
        base = cycle + 40;
        for (int r = round; r <= join_round + 2; r++) begin
          senders = (r >= join_round - skip[trial] && r < join_round) ? 3'b101 : 3'b111;
          send_round(senders, r, base + (r - round) * period, dpch_offset, 1);
        end
        join_time = base + (join_round - round) * period;
        watch_finger = 1;
        for (int c = 0; c < 16; c++) begin
          watch_pair[c] = (c == 15) ? join_round - dpch_offset : join_round;
          watch_class[c] = 3;
        end
        // a write lands within 20 hclk cycles (34.6 clk cycles), so B's first pair, one chip after A's, finds it
        wait_until(join_time + 36 - lead[trial] - 4);
        reg_write(FINGER_EN, 32'h7);
        fen_unsure_until[1] = ahb_ops[0].done_cycle + 36;
        check(fen_unsure_until[1] < join_time + 72,
              $sformatf("bench: B's enable may land at %0d, after its first pair at %0d", fen_unsure_until[1], join_time + 72));
        wait_idle();
        watch_finger = -1;
        late_sure = 0;
        late_maybe = 0;
        in_row = 0;
        for (int c = 0; c < 15; c++) begin
          if (watch_class[c] == 0)
            late_sure++;
          else if (watch_class[c] == 1)
            late_maybe++;
          else if (watch_class[c] == 2)
            in_row++;
        end
        $display("NOTE: trial %0d: B joined at pair %0d; its pair came after the row was read in %0d codes, maybe in %0d, was awaited in %0d",
                 trial, join_round, late_sure, late_maybe, in_row);
        round = join_round + 3;

        // B's estimates restart at zero: give it a slot, then check that every code is aligned
        estimate_slot(3, 2);
        base = cycle + 20;
        for (int r = 0; r < 6; r++)
          send_round(3'b111, round + r, base + r * period, dpch_offset, 1);
        // B leaves between rounds, where every count is exact, and in the last trial in mid-round
        wait_until(base + 2 * period + ((trial < 2) ? 130 : 50));
        reg_write(FINGER_EN, 32'h5);
        round += 6;
        wait_idle();
        check_all_delivered($sformatf("finger_toggle trial %0d", trial));
        check_counters($sformatf("finger_toggle trial %0d", trial));
      end
      check(rows_all_fingers > 0, "no row combined from all three fingers");
      check_status("finger_toggle");
    endtask

    // desp_ready watch, from a disable or from the start of a run-ahead
    task watch_start();
      ready_watch = 1;
      watch_low_run = 0;
      watch_low_longest = 0;
      watch_low_total = 0;
    endtask

    task watch_end(string where);
      ready_watch = 0;
      $display("NOTE: %s: desp_ready low for %0d cycles, longest stretch %0d cycles (bound %0d)",
               where, watch_low_total, watch_low_longest, ready_bound);
      check(watch_low_longest <= ready_bound,
            $sformatf("%s: desp_ready low for %0d cycles in a row, bound %0d", where, watch_low_longest, ready_bound));
    endtask

    // rows that the release must have skipped by now, taken off the head of every code
    function void settle_skips();
      for (int c = 0; c < 16; c++) begin
        refresh_read_bound(c);
        while (code_run[c] && next_row[c] < rp_high[c] && row_writers(c, next_row[c]) == 0) begin
          skip_sure[c]++;
          settled_skips[c]++;
          if (div_mode == 2)
            model.skip_row(c, next_row[c], hs_pairs);
          rows.delete(row_key(c, next_row[c]));
          next_row[c]++;
        end
      end
    endfunction

    task check_skips(string where);
      logic [31:0] value;
      string       table_line;
      int          wrong;
      longint      modulus;
      bit          fits;
      settle();
      wrong = 0;
      table_line = "";
      modulus = longint'(1) << skip_bits;
      for (int c = 0; c < 16; c++) begin
        reg_read(SKIP_COUNT + 12'(4 * c), value);
        table_line = {table_line, $sformatf(" %0d/%0d", value, skip_sure[c])};
        fits = longint'(value) < modulus
               && (inside_range(longint'(value), skip_sure[c] % modulus, skip_sure[c] % modulus + skip_maybe[c])
                   || inside_range(longint'(value) + modulus, skip_sure[c] % modulus, skip_sure[c] % modulus + skip_maybe[c]));
        if (!fits)
          wrong++;
        check(fits, $sformatf("%s: SKIP_COUNT[%0d] %0d, expected %0d to %0d", where, c, value, skip_sure[c], skip_sure[c] + skip_maybe[c]));
      end
      $display("NOTE: %s: SKIP_COUNT read/expected per code:%s; %0d codes wrong", where, table_line, wrong);
    endtask

    // Fingers run ahead of a silent finger on the given codes at line rate. The release counts
    // pairs, not time, so a lead of a frame needs the pairs of a frame but not its duration.
    // The traffic pauses after the first row retire_lead ahead of the silent finger, and the
    // rows read and skipped there are settled before more pairs come.
    task run_ahead(int unsigned fingers, int unsigned codes, longint first, longint count, longint silent_row);
      longint cut;
      cut = silent_row + retire_lead + 1;
      if (first < cut && first + count > cut) begin
        send_rows(fingers, codes, first, cut - first);
        wait_sent();
        wait_cycles(2 * int'(ready_bound) + 2000);
        settle_skips();
        check_all_delivered($sformatf("lead of %0d pairs", retire_lead));
        send_rows(fingers, codes, cut, first + count - cut);
      end
      else begin
        send_rows(fingers, codes, first, count);
      end
      wait_sent();
    endtask

    // disable of the silent finger: longest desp_ready low time, zero pairs read out and rows skipped
    task late_disable(int unsigned remaining, string where);
      longint zero_mark;
      longint output_mark;
      longint empty_mark;
      longint skip_mark;
      zero_mark = zero_outputs;
      output_mark = outputs;
      empty_mark = empty_total;
      skip_mark = 0;
      for (int c = 0; c < 16; c++)
        skip_mark += skip_sure[c];
      watch_start();
      reg_write(FINGER_EN, remaining);
      wait_cycles(2 * int'(ready_bound) + 2000);
      while (vif.comb_valid || !vif.desp_ready)
        @(posedge vif.clk);
      settle_skips();
      watch_end(where);
      for (int c = 0; c < 16; c++)
        skip_mark -= skip_sure[c];
      $display("NOTE: %s: %0d pairs out, %0d of them zero, %0d rows read out that no remaining finger wrote, %0d rows to skip",
               where, outputs - output_mark, zero_outputs - zero_mark, empty_total - empty_mark, -skip_mark);
    endtask

    // Closed-loop mode 1 with estimates that keep the requested weight. The weight is 0 up to
    // here, so every row has used weight 0 whichever border latched it.
    task closed_loop_on();
      reg_write(CTRL, 32'h0000_0062);
      settle();
      data_mode = DATA_CLOSED;
      sym_amp = 2;
      noise_amp = 0;
      decode_limit_deg = 0.0;
      for (int f = 0; f < 16; f++)
        ch2[f] = cmul(ch1[f], model.requested() == 0 ? cx(1, -1) : cx(-1, 1));
      estimate_slot(3, 2);
      check(model.requested() == 0, "bench: closed-loop mode started with another weight than 0");
      applied_weight = model.requested();
    endtask

    // A feedback decision in the middle of an HS-PDSCH slot changes the weight that the code
    // takes at its next border. A border counted off by any number of pairs then shows in the
    // combined data of the rows between the two, which run a whole slot past the border.
    task border_check(int c, inout longint n, input int unsigned fingers);
      longint border;
      int     old_weight;
      bit     bit_now;
      longint mismatch_mark;
      mismatch_mark = mismatches;
      border = ((n + 40 + hs_pairs) / hs_pairs) * hs_pairs;
      send_rows(fingers, 1 << c, n, border - 40 - n);
      wait_idle();
      old_weight = model.requested();
      bit_now = (model.slot_number % 15 + 1) % 15 % 2 == 0 ? model.w_even : model.w_odd;
      for (int f = 0; f < 16; f++)
        ch2[f] = cmul(ch1[f], bit_now ? cx(1, -1) : cx(-1, 1));
      estimate_slot(3, 2);
      check(model.requested() != old_weight, $sformatf("bench: the feedback decision left weight %0d unchanged", old_weight));
      applied_weight = model.requested();
      send_rows(fingers, 1 << c, border - 40, 40 + hs_pairs);
      wait_idle();
      $display("NOTE: code %0d: weight %0d to %0d at the border of pair %0d, rows %0d to %0d compared, %0d differ",
               c, old_weight, model.requested(), border, n, border + hs_pairs - 1, mismatches - mismatch_mark);
      n = border + hs_pairs;
    endtask

    // Finger 5 stops delivering. The specification allowed the disable up to a lag of 511
    // pairs, where 511 rows a code completed at once; past retire_lead the finger is retired.
    // The second run lags 479 pairs, just short of retirement, on all 16 codes, the worst case
    // of the disable: 16 rows a code to read and 463 to skip.
    task test_disable_lag511();
      int unsigned all;
      int unsigned rest;
      longint silent_row;
      longint n0;
      longint n14;
      all = 32'h3F;
      rest = 32'h1F;
      silent_row = 8;
      configure(1, 6, 0, all);
      reg_write(SLOT_LOAD, 0);
      settle();
      random_channels(all, 20);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      data_mode = DATA_RANDOM;
      send_rows(all, 16'hFFFF, 0, silent_row);
      wait_idle();

      // lag 511
      watch_start();
      run_ahead(rest, 16'hFFFF, silent_row, 511, silent_row);
      watch_end("lag 511, before the disable");
      late_disable(rest, "disable at lag 511");
      send_rows(rest, 16'hFFFF, silent_row + 511, 4);
      wait_idle(40000);
      check_all_delivered("disable at lag 511");
      check_counters("disable at lag 511");
      check_skips("disable at lag 511");

      // lag 479, after a restart with all six fingers
      start_codes(16'hFFFF);
      reg_write(FINGER_EN, all);
      settle();
      estimate_slot(3, 2);
      send_rows(all, 16'hFFFF, 0, silent_row);
      wait_idle();
      watch_start();
      run_ahead(rest, 16'hFFFF, silent_row, 479, silent_row);
      watch_end("lag 479, before the disable");
      late_disable(rest, "disable at lag 479");
      send_rows(rest, 16'hFFFF, silent_row + 479, 4);
      wait_idle(40000);
      check_all_delivered("disable at lag 479");
      check_counters("disable at lag 479");
      check_skips("disable at lag 479");

      // slot borders of two codes past the 463 skipped rows
      n0 = silent_row + 479 + 4;
      n14 = n0;
      closed_loop_on();
      border_check(0, n0, rest);
      border_check(14, n14, rest);
      check_all_delivered("disable_lag511");
      check_counters("disable_lag511");
      check_skips("disable_lag511");
      check(empty_total == 0, $sformatf("%0d rows read out as zero pairs that no remaining finger wrote", empty_total));
    endtask

    // STTD at spreading factor 16 with 15 HS-PDSCH codes and six fingers. Finger 5 stops
    // delivering and is disabled a frame (10 ms, 2,400 pairs a code) later. To fit the run
    // time, the other fingers go on for the whole frame on codes 0, 7 and 14 only, and stop
    // 40 pairs ahead on the other twelve, which keeps a lag of more than two wraps of the
    // 10-bit pair numbers on three codes and a backlog of rows to read and skip on all.
    task test_finger_silent();
      int unsigned all;
      int unsigned rest;
      int unsigned codes;
      int unsigned far_codes;
      longint silent_row;
      longint far_lag;
      longint near_lag;
      longint n0;
      longint n3;
      all = 32'h3F;
      rest = 32'h1F;
      codes = 16'h7FFF;
      far_codes = 16'h4081;
      silent_row = 8;
      far_lag = 2400;
      near_lag = 40;
      configure(1, 6, 0, all);
      reg_write(SLOT_LOAD, 0);
      settle();
      random_channels(all, 20);
      estimate_slot(3, 2);
      start_codes(codes);
      data_mode = DATA_RANDOM;
      send_rows(all, codes, 0, silent_row);
      wait_idle();

      watch_start();
      run_ahead(rest, codes, silent_row, near_lag, silent_row);
      run_ahead(rest, far_codes, silent_row + near_lag, far_lag - near_lag, silent_row);
      watch_end("finger 5 silent for 2,400 pairs");
      late_disable(rest, "disable after 2,400 pairs");
      send_rows(rest, codes & ~far_codes, silent_row + near_lag, 4);
      send_rows(rest, far_codes, silent_row + far_lag, 4);
      wait_idle(40000);
      check_all_delivered("finger_silent");
      check_counters("finger_silent");
      check_skips("finger_silent");

      // slot borders of a code that ran the frame ahead and of one that did not
      n0 = silent_row + far_lag + 4;
      n3 = silent_row + near_lag + 4;
      closed_loop_on();
      border_check(0, n0, rest);
      border_check(3, n3, rest);
      check_all_delivered("finger_silent, closed loop");
      check_counters("finger_silent, closed loop");
      check(empty_total == 0, $sformatf("%0d rows read out as zero pairs that no remaining finger wrote", empty_total));
    endtask

    // rows first to last of every code combined from the fingers in mask alone
    function int rows_missing(int unsigned mask, longint first, longint last, string where);
      int missing;
      missing = 0;
      for (int c = 0; c < 16; c++)
        for (longint n = first; n <= last; n++)
          if (!combined_from.exists(row_key(c, n)) || combined_from[row_key(c, n)] != mask) begin
            missing++;
            if (missing <= 4)
              fail($sformatf("%s: code %0d row %0d not combined from fingers %0h", where, c, n, mask));
          end
      return missing;
    endfunction

    task read_skips(output longint counts [16]);
      logic [31:0] value;
      settle();
      for (int c = 0; c < 16; c++) begin
        reg_read(SKIP_COUNT + 12'(4 * c), value);
        counts[c] = value;
      end
    endtask

    task check_skip_step(longint earlier [16], longint step, string where);
      longint later [16];
      read_skips(later);
      for (int c = 0; c < 16; c++)
        check((later[c] - earlier[c] + 4096) % 4096 == step,
              $sformatf("%s: SKIP_COUNT[%0d] went from %0d to %0d, expected %0d more", where, c, earlier[c], later[c], step));
    endtask

    task test_retire_codes();
      longint skips [16];
      longint retired_before;
      configure(0, 3, 0, 32'h3F);
      random_channels(32'h3F, 20);
      estimate_slot(3, 2);
      data_mode = DATA_RANDOM;
      rand_amp = 60;
      log_combined = 1;

      // Fingers 0 and 3 deliver rows 0 to 19 of every code. Finger 3 then falls silent and
      // finger 0 runs on, round-robin over the codes, while comb_ready is high in one cycle
      // of five. Pair 500 of each code retires finger 3 at once, rows 36 to 500 are skipped,
      // and pair 501 must be written and combined.
      reg_write(FINGER_EN, 32'h9);
      settle();
      start_codes(16'hFFFF);
      read_skips(skips);
      ready_mode = READY_RANDOM;
      ready_percent = 20;
      send_rows(32'h9, 16'hFFFF, 0, 20);
      send_rows(32'h1, 16'hFFFF, 20, 511);
      wait_sent();
      ready_mode = READY_HIGH;
      wait_idle();
      check(rows_missing(1, 20, 35, "finger 3 silent") == 0 && rows_missing(1, 501, 530, "finger 3 silent") == 0,
            "rows of finger 0 missing around the retirement of finger 3");
      check(retirements == 16, $sformatf("bench: %0d retirements, expected one a code", retirements));
      check_skip_step(skips, 465, "finger 3 silent");
      check_all_delivered("finger 3 silent");
      check_counters("finger 3 silent");

      // Fingers 1 to 5 stop one row apart, finger f after row 18 + f, and finger 0 joins
      // 480 rows ahead of them. Each of its pairs then retires one finger from its code and
      // completes one row, so desp_ready stays up and the 16 pairs of a step are looked up
      // in 16 cycles in a row. Every step waits for the rows of the one before, so that the
      // read pointers are known when its pairs are looked up. The order of the codes changes
      // from step to step, so that the pairs meet the reads of the other codes at many phases.
      ready_mode = READY_HIGH;
      retired_before = retirements;
      for (int round = 0; round < 8 && errors == 0; round++)
        staggered_retirements(round);
      check(retirements == retired_before + 8 * 4 * 16,
            $sformatf("bench: %0d retirements of fingers 1 to 4", retirements - retired_before));
      check_all_delivered("retire_codes");
      check_counters("retire_codes");
      check_skips("retire_codes");
    endtask

    task staggered_retirements(int round);
      int order;
      int stride;
      stop_codes(16'hFFFF);
      reg_write(FINGER_EN, 32'h3E);
      settle();
      start_codes(16'hFFFF);
      estimate_slot(3, 2);
      send_rows(32'h3E, 16'hFFFF, 0, 20);
      for (int f = 2; f < 6; f++)
        send_rows(1 << f, 16'hFFFF, 20, f - 1);
      wait_idle();
      reg_write(FINGER_JOIN, 32'h01F4_01F4);
      reg_write(FINGER_EN, 32'h3F);
      settle();
      for (int step = 0; step < 4; step++) begin
        stride = 2 * ((round * 4 + step) % 8) + 1;
        for (int j = 0; j < 16; j++) begin
          order = (stride * j + 5 * step + round) % 16;
          send_pair(0, order, 500 + step, 0);
        end
        wait_sent();
        wait_cycles(200);
        for (int c = 0; c < 16; c++)
          check(next_row[c] == 21 + step,
                $sformatf("round %0d step %0d: code %0d delivered %0d rows, expected %0d once finger %0d retired",
                          round, step, c, next_row[c], 21 + step, step + 1));
        if (errors > 0)
          return;
        wait_idle();
      end
    endtask

    task test_bursts();
      int unsigned all;
      real rate;
      longint n;
      all = (1 << nf) - 1;
      configure(1, 6, 0, all);
      random_channels(all, 20);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      data_mode = DATA_RANDOM;
      no_drop_expected = 1;
      n = 0;
      for (int r = 0; r < 6; r++) begin
        send_bursts(all, 16'hFFFF, n, 4);
        n += 4;
      end
      wait_idle();
      check_all_delivered("bursts, all fingers");

      // two fingers at full rate settle to min(1, F/4)
      reg_write(FINGER_EN, 3);
      settle();
      send_rows(3, 16'hFFFF, n, 48);
      n += 48;
      while (txq.size() > 1200)
        @(posedge vif.clk);
      measure_start();
      while (txq.size() > 0)
        @(posedge vif.clk);
      rate = measure_rate();
      wait_idle();
      $display("NOTE: two fingers in STTD, %0.4f pairs per cycle", rate);
      check(rate >= 0.49 && rate <= 0.51, $sformatf("two fingers in STTD: %0.4f pairs per cycle, expected 0.5", rate));
      for (int r = 0; r < 6; r++) begin
        send_bursts(3, 16'hFFFF, n, 6);
        n += 6;
      end
      wait_idle();
      check_all_delivered("bursts, two fingers");
      check(next_row[7] == n, $sformatf("code 7 delivered %0d of %0d rows", next_row[7], n));
      check_counters("bursts");
    endtask

    task test_stall();
      longint stall_start;
      longint accepted_at;
      longint stop_outputs;
      int     unread;
      configure(1, 6, 0, 32'hF);
      random_channels(32'hF, 20);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      data_mode = DATA_RANDOM;
      no_drop_expected = 1;
      send_rows(32'hF, 16'hFFFF, 0, 40);
      wait_cycles(600);
      ready_mode = READY_LOW;
      stall_start = cycle;
      wait_cycles(2000);
      accepted_at = accepted;
      ready_low_cycles = 0;
      wait_cycles(3000);
      check(accepted == accepted_at, $sformatf("%0d pairs accepted while the east port was stalled with a full queue", accepted - accepted_at));
      check(ready_low_cycles == 3000, "desp_ready did not stay low through the stall");
      check(vif.comb_valid == 1, "no pair offered during the stall");
      $display("NOTE: stall of %0d cycles, %0d rows delivered before it ended", cycle - stall_start, outputs);
      ready_mode = READY_RANDOM;
      ready_percent = 40;
      wait_cycles(1500);
      ready_mode = READY_HIGH;
      wait_idle();
      check(next_row[0] == 40 && next_row[15] == 40, "rows missing after the stall");
      check_all_delivered("stall");
      check_counters("stall");

      // stops landing among backlogged reads
      // Finger 3 completes two rows of codes 1 to 15 in a burst while the east port is held, so
      // that complete rows still wait for reads when the stop lands. Code 0 keeps running with
      // all its rows out, so any pair of code 0 from here on is an extra one.
      for (int trial = 0; trial < 16; trial++) begin
        start_codes(16'hFFFE);
        send_rows(32'h7, 16'hFFFE, 0, 2);
        wait_sent();
        ready_mode = READY_LOW;
        send_rows(32'h8, 16'hFFFE, 0, 2);
        wait_sent(400);
        ready_mode = READY_HIGH;
        wait_cycles(trial);
        reg_write(CODE_STOP, 16'hFFFE);
        stop_outputs = outputs;
        wait_cycles(LAND_CLK);
        wait_idle();
        unread = 0;
        for (int c = 1; c < 16; c++)
          if (next_row[c] < 2)
            unread++;
        check(outputs > stop_outputs && unread > 0,
              $sformatf("stop trial %0d: %0d rows out after the stop, %0d codes left unread", trial, outputs - stop_outputs, unread));
      end
      check(next_row[0] == 40, $sformatf("code 0 ended at row %0d after the stops, expected 40", next_row[0]));
      check_counters("stops among reads");
    endtask

    task test_tags_ahb();
      logic [31:0] value;
      longint low_bound;
      longint high_bound;
      longint last;
      int reads;
      int tears;
      logic [11:0] unused [$];
      logic [2:0] sizes [4];
      // reset values
      reg_expect(ID, {24'h5241_01, 8'(nf)}, 32'hFFFF_FFFF);
      reg_expect(CTRL, 0, 32'hFFFF_FFFF);
      reg_expect(FINGER_EN, 0, 32'hFFFF_FFFF);
      reg_expect(HS_CFG, 80, 32'hFFFF_FFFF);
      reg_expect(DPCH_CFG, 32'h100A, 32'hFFFF_FFFF);
      for (int f = 0; f < nf; f++)
        reg_expect(FINGER_JOIN + 4 * f, 0, 32'hFFFF_FFFF);
      for (int s = 0; s < 15; s++)
        reg_expect(PILOT2 + 4 * s, 0, 32'hFFFF_FFFF);
      reg_expect(STATUS, 32'h0001_0000, 32'hF0FF_FFFF);
      reg_expect(DROP_COUNT, 0, 32'hFFFF_FFFF);
      reg_expect(INVALID_COUNT, 0, 32'hFFFF_FFFF);
      reg_expect(DISCARD_COUNT, 0, 32'hFFFF_FFFF);
      reg_expect(FRAME, 0, 32'hFFFF_FFFF);
      reg_expect(CODE_START, 0, 32'hFFFF_FFFF);
      reg_expect(CODE_STOP, 0, 32'hFFFF_FFFF);
      reg_expect(SLOT_LOAD, 0, 32'hFFFF_FFFF);

      // read-write registers: all ones, a pattern, zero
      reg_write(CTRL, 32'hFFFF_FFFF);
      reg_expect(CTRL, 32'h0000_03F3, 32'hFFFF_FFFF);
      reg_write(FINGER_EN, 32'hFFFF_FFFF);
      reg_expect(FINGER_EN, (1 << nf) - 1, 32'hFFFF_FFFF);
      reg_write(HS_CFG, 32'hFFFF_FFFF);
      reg_expect(HS_CFG, 32'h7F, 32'hFFFF_FFFF);
      reg_write(DPCH_CFG, 32'hFFFF_FFFF);
      reg_expect(DPCH_CFG, 32'h3F7F, 32'hFFFF_FFFF);
      for (int f = 0; f < nf; f++) begin
        reg_write(FINGER_JOIN + 4 * f, 32'hFFFF_FFFF);
        reg_expect(FINGER_JOIN + 4 * f, 32'h03FF_03FF, 32'hFFFF_FFFF);
        reg_write(FINGER_JOIN + 4 * f, 32'h0155_02AA ^ f);
        reg_expect(FINGER_JOIN + 4 * f, 32'h0155_02AA ^ f, 32'hFFFF_FFFF);
      end
      for (int s = 0; s < 15; s++) begin
        reg_write(PILOT2 + 4 * s, 32'hFFFF_FFFF);
        reg_expect(PILOT2 + 4 * s, 32'hFFFF, 32'hFFFF_FFFF);
        reg_write(PILOT2 + 4 * s, 32'h1234_A5C3 + s);
        reg_expect(PILOT2 + 4 * s, 16'hA5C3 + s, 32'hFFFF_FFFF);
      end
      reg_write(CTRL, 32'h0000_0261);
      reg_expect(CTRL, 32'h0000_0261, 32'hFFFF_FFFF);
      reg_write(HS_CFG, 32'h0000_0033);
      reg_expect(HS_CFG, 32'h33, 32'hFFFF_FFFF);
      reg_write(DPCH_CFG, 32'h0000_2305);
      reg_expect(DPCH_CFG, 32'h2305, 32'hFFFF_FFFF);

      // write-only registers read zero, read-only registers ignore writes
      reg_expect(CODE_START, 0, 32'hFFFF_FFFF);
      reg_expect(CODE_STOP, 0, 32'hFFFF_FFFF);
      reg_expect(SLOT_LOAD, 0, 32'hFFFF_FFFF);
      ahb_write_word(ID, 32'h0);
      ahb_write_word(STATUS, 32'hFFFF_FFFF);
      ahb_write_word(DROP_COUNT, 32'hFFFF_FFFF);
      ahb_write_word(INVALID_COUNT, 32'hFFFF_FFFF);
      ahb_write_word(DISCARD_COUNT, 32'hFFFF_FFFF);
      ahb_write_word(FRAME, 32'hFFFF_FFFF);
      reg_expect(ID, {24'h5241_01, 8'(nf)}, 32'hFFFF_FFFF);
      reg_expect(DROP_COUNT, 0, 32'hFFFF_FFFF);
      reg_expect(INVALID_COUNT, 0, 32'hFFFF_FFFF);
      reg_expect(DISCARD_COUNT, 0, 32'hFFFF_FFFF);
      reg_expect(FRAME, 0, 32'hFFFF_FFFF);

      // unused addresses
      unused = {12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h0BC, 12'h0C0, 12'h0FC,
                12'h114, 12'h118, 12'h1FC, 12'h200, 12'h400, 12'h800, 12'hFFC};
      for (int f = nf; f < 16; f++)
        unused.push_back(FINGER_JOIN + 4 * f);
      foreach (unused[i]) begin
        ahb_write_word(unused[i], 32'hFFFF_FFFF);
        reg_expect(unused[i], 0, 32'hFFFF_FFFF);
      end
      reg_expect(CTRL, 32'h0000_0261, 32'hFFFF_FFFF);
      reg_expect(FINGER_EN, (1 << nf) - 1, 32'hFFFF_FFFF);
      reg_expect(HS_CFG, 32'h33, 32'hFFFF_FFFF);
      reg_expect(DPCH_CFG, 32'h2305, 32'hFFFF_FFFF);
      reg_expect(PILOT2, 16'hA5C3, 32'hFFFF_FFFF);
      reg_expect(FINGER_JOIN, 32'h0155_02AA, 32'hFFFF_FFFF);

      // other sizes: two-cycle ERROR, no effect
      sizes = '{3'd0, 3'd1, 3'd3, 3'd5};
      foreach (sizes[i]) begin
        ahb_ops = {};
        ahb_ops.push_back(make_op(1, CTRL, 32'h0000_0012, sizes[i]));
        ahb_ops.push_back(make_op(0, HS_CFG, 0, sizes[i]));
        ahb_run(0);
        for (int k = 0; k < 2; k++)
          check(ahb_ops[k].waits == 1 && ahb_ops[k].resp_first == 1 && ahb_ops[k].resp == 1,
                $sformatf("size %0d transfer: %0d wait cycles, responses %0d then %0d, expected a two-cycle ERROR",
                          sizes[i], ahb_ops[k].waits, ahb_ops[k].resp_first, ahb_ops[k].resp));
      end
      reg_expect(CTRL, 32'h0000_0261, 32'hFFFF_FFFF);

      // an ERROR followed at once by a word write that must still take effect
      ahb_ops = {};
      ahb_ops.push_back(make_op(1, HS_CFG, 32'h11, 3'd1));
      ahb_ops.push_back(make_op(1, HS_CFG, 32'h2C, 3'd2));
      ahb_ops.push_back(make_op(0, HS_CFG, 0, 3'd2));
      ahb_run(0);
      check(ahb_ops[0].resp == 1 && ahb_ops[1].resp == 0 && ahb_ops[1].waits == 0 && ahb_ops[2].rdata == 32'h2C,
            $sformatf("word write right after an ERROR: response %0d, read back %08h", ahb_ops[1].resp, ahb_ops[2].rdata));

      // back-to-back transfers, reads right behind writes of the same register
      ahb_ops = {};
      ahb_ops.push_back(make_op(1, CTRL, 32'h0000_0151, 2));
      ahb_ops.push_back(make_op(0, CTRL, 0, 2));
      ahb_ops.push_back(make_op(1, PILOT2 + 12, 32'h0000_BEEF, 2));
      ahb_ops.push_back(make_op(1, PILOT2 + 16, 32'h0000_F00D, 2));
      ahb_ops.push_back(make_op(0, PILOT2 + 12, 0, 2));
      ahb_ops.push_back(make_op(0, PILOT2 + 16, 0, 2));
      ahb_ops.push_back(make_op(1, HS_CFG, 32'h0000_0050, 2));
      ahb_ops.push_back(make_op(0, HS_CFG, 0, 2));
      ahb_ops.push_back(make_op(0, ID, 0, 2));
      ahb_ops.push_back(make_op(0, 12'h024, 0, 2));
      ahb_run(0);
      foreach (ahb_ops[i])
        check(ahb_ops[i].resp == 0 && ahb_ops[i].waits == 0, $sformatf("back-to-back transfer %0d: response or wait state", i));
      check(ahb_ops[1].rdata == 32'h151, $sformatf("back-to-back: CTRL read %08h after writing 151", ahb_ops[1].rdata));
      check(ahb_ops[4].rdata == 32'hBEEF && ahb_ops[5].rdata == 32'hF00D, "back-to-back: PILOT2 read back wrong");
      check(ahb_ops[7].rdata == 32'h50, "back-to-back: HS_CFG read back wrong");
      check(ahb_ops[8].rdata == {24'h5241_01, 8'(nf)} && ahb_ops[9].rdata == 0, "back-to-back: ID or unused address wrong");

      // idle and busy transfers and a deselected slave change nothing
      ahb_ops = {};
      ahb_ops.push_back(make_op(1, CTRL, 32'h0000_0002, 2));
      ahb_ops[0].trans = 2'b00;
      ahb_ops.push_back(make_op(1, CTRL, 32'h0000_0002, 2));
      ahb_ops[1].trans = 2'b01;
      ahb_run(0);
      reg_expect(CTRL, 32'h0000_0151, 32'hFFFF_FFFF);

      // back to a known set-up; the note calls keep the bench copy in step
      for (int s = 0; s < 15; s++)
        reg_write(PILOT2 + 4 * s, 0);
      for (int f = 0; f < nf; f++)
        reg_write(FINGER_JOIN + 4 * f, 0);
      reg_write(DPCH_CFG, 32'h100A);
      reg_write(HS_CFG, 80);
      configure(1, 6, 0, 32'h3);
      for (int f = 2; f < nf; f++)
        fen_now[f] = 0;
      random_channels(3, 20);
      estimate_slot(3, 2);
      start_codes(16'h01FF);
      data_mode = DATA_RANDOM;

      // invalid code and finger tags between valid traffic
      for (int n = 0; n < 8; n++) begin
        for (int c = 0; c < 9; c++) begin
          send_pair(0, c, n, 0);
          send_raw(0, 19 + (n + c) % 13, 32'h1234_5678 * (c + 1), 0);
          send_pair(1, c, n, 0);
          send_raw(nf + (n + c) % (16 - nf), (n * 3 + c) % 19, 32'h8765_4321 + c, 0);
        end
        // disabled finger and a stopped code are discarded
        send_raw(2, 0, 32'h0101_0101, 0);
        send_raw(2, 17, 32'h0101_0101, 0);
        send_pair(0, 12, 0, 0);
      end
      wait_idle();
      check(discard_sure == 24, $sformatf("bench: %0d discards predicted", discard_sure));
      check_all_delivered("tags");
      check_counters("tags");

      // start and stop written back to back: whether they share a transfer or not, the codes end stopped
      ahb_ops = {};
      ahb_ops.push_back(make_op(1, CODE_START, 32'h0000_0408, 2));
      ahb_ops.push_back(make_op(1, CODE_STOP, 32'h0000_0408, 2));
      ahb_run(0);
      note_write(CODE_START, 32'h0000_0408, ahb_ops[0].done_cycle);
      note_write(CODE_STOP, 32'h0000_0408, ahb_ops[1].done_cycle);
      settle();
      for (int n = 0; n < 4; n++) begin
        send_pair(0, 3, 100 + n, 0);
        send_pair(1, 10, n, 0);
      end
      wait_idle();
      check_status("start and stop back to back");
      check_counters("start and stop back to back");

      // counter read while invalid tags arrive at line rate
      for (int i = 0; i < 1400; i++)
        send_raw(i % nf, 19 + i % 13, 32'h0, 0);
      reads = 0;
      tears = 0;
      last = -1;
      while (txq.size() > 0 || have_current) begin
        reg_read(INVALID_COUNT, value);
        reads++;
        high_bound = invalid_sent;
        low_bound = 0;
        for (int i = invalid_history_cycle.size() - 1; i >= 0; i--)
          if (invalid_history_cycle[i] <= cycle - 40) begin
            low_bound = invalid_history_count[i];
            break;
          end
        if (!(value >= low_bound && value <= high_bound && longint'(value) >= last)) begin
          tears++;
          fail($sformatf("INVALID_COUNT read %04h, expected %0d to %0d, previous %0d", value, low_bound, high_bound, last));
        end
        last = value;
      end
      checks++;
      $display("NOTE: %0d counter reads during line-rate invalid tags, %0d out of bounds", reads, tears);
      check(reads >= 100, "bench: too few counter reads");
      check_counters("line-rate invalid tags");
    endtask

    task test_resets();
      logic [31:0] value;
      longint period;
      longint base;
      longint t;
      int a;
      int b;
      int join_row;
      longint discarded_before;
      longint accepted_mark;
      longint period_ps;
      longint hclk_ps;
      longint phase_repeat;
      longint divisor;
      longint remainder;
      longint next_remainder;
      longint release_mark;
      longint func_edges;
      longint test_edges;
      a = 0;
      b = 1;
      configure(1, 6, 0, 32'h3);
      random_channels(3, 20);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      data_mode = DATA_RANDOM;

      // rst_n alone while A runs ten rows ahead of B
      period = 128;
      base = cycle + 20;
      for (int n = 0; n < 40; n++)
        for (int c = 0; c < 16; c++) begin
          send_pair(a, c, n, base + n * period + 2 * c);
          send_pair(b, c, n, base + (n + 10) * period + 2 * c + 1);
        end
      wait_until(base + 25 * period + 7);
      check(outputs > 100, "no rows combined before the clk reset");
      pulse_rst_n(5);
      // pairs of the old run keep coming; the one held on the port is offered from the first cycle
      check(vif.desp_ready == 0, "desp_ready high in the first cycle after clk reset");
      @(posedge vif.hclk);
      ahb_ops = {};
      ahb_ops.push_back(make_op(1, PILOT2 + 4, 32'h0000_3C3C, 2));
      ahb_run(1);
      check(ahb_ops[0].resp == 0 && ahb_ops[0].waits == 0, "AHB write in the first hclk cycle after clk reset not completed");
      note_write(PILOT2 + 4, 32'h3C3C, cycle);
      @(posedge vif.clk);
      check(vif.desp_ready == 0, "desp_ready high in the second cycle after clk reset");
      accepted_mark = accepted;
      wait_sent();
      check(accepted > accepted_mark, "no pair accepted after clk reset");
      wait_cycles(100);
      reg_expect(PILOT2 + 4, 32'h3C3C, 32'hFFFF_FFFF);
      reg_expect(CTRL, 32'h61, 32'hFFFF_FFFF);
      reg_expect(FINGER_EN, 32'h3, 32'hFFFF_FFFF);
      check_status("after rst_n");
      check_counters("after rst_n");
      check(discard_sure > 0, "bench: no discards predicted after clk reset");

      // restart with A alone, then B joins at an absolute pair number
      note("restart");
      estimate_slot(3, 2);
      rows_all_fingers = 0;
      reg_write(FINGER_EN, 1 << a);
      settle();
      start_codes(16'hFFFF);
      join_row = 14;
      reg_write(FINGER_JOIN + 4 * b, (join_row << 16) | join_row);
      settle();
      base = cycle + 20;
      for (int n = 0; n < 40; n++)
        for (int c = 0; c < 16; c++) begin
          send_pair(a, c, n, base + n * period + 2 * c);
          if (n >= join_row - 3)
            send_pair(b, c, n, base + (n + 10) * period + 2 * c + 1);
        end
      // the enable lands between B's pairs join_row - 1 and join_row
      wait_until(base + (join_row - 1 + 10) * period + 40);
      reg_write(FINGER_EN, (1 << a) | (1 << b));
      check(fen_unsure_until[b] < base + (join_row + 10) * period, "bench: B's enable lands too late");
      wait_until(base + (join_row + 14) * period);
      // B's estimates restart at zero: give it a slot, then check alignment with real weight
      estimate_slot(3, 2);
      wait_sent();
      wait_idle();
      check(next_row[3] == 40, $sformatf("code 3 delivered %0d of 40 rows after the restart", next_row[3]));
      check(rows_all_fingers > 16 * 10, $sformatf("only %0d rows combined from both fingers after the join", rows_all_fingers));
      check_all_delivered("after restart");
      check_counters("after restart");

      // hresetn alone in mid-traffic; CTRL already holds its reset value so no row sees a settings change
      note("hresetn");
      reg_write(CTRL, 0);
      settle();
      random_channels(3, 3);
      estimate_slot(3, 2);
      rand_amp = 30;
      base = cycle + 20;
      for (int n = 40; n < 80; n++)
        for (int c = 0; c < 16; c++) begin
          send_pair(a, c, n, base + (n - 40) * period + 2 * c);
          send_pair(b, c, n, base + (n - 40 + 3) * period + 2 * c + 1);
        end
      wait_until(base + 12 * period + 3);
      discarded_before = discard_sure;
      #(hclk_period * 0.29);
      vif.hresetn = 0;
      // with no finger enabled no row may be read, so a zero row beyond the complete ones fails
      zero_rows_ok = 0;
      for (int f = 0; f < nf; f++)
        if (fen_now[f]) begin
          fen_now[f] = 0;
          fen_unsure_until[f] = FAR;
        end
      for (int c = 0; c < 16; c++)
        refresh_read_bound(c);
      // a transfer during the reset is ignored
      repeat (3) @(posedge vif.hclk);
      ahb_ops = {};
      ahb_ops.push_back(make_op(1, PILOT2 + 20, 32'h0000_5A5A, 2));
      ahb_address(0);
      @(posedge vif.hclk);
      vif.ahb_wdata <= 32'h0000_5A5A;
      ahb_address(1);
      repeat (4) @(posedge vif.hclk);
      // release with a transfer in the first cycle
      vif.hresetn <= 1;
      ahb_ops = {};
      ahb_ops.push_back(make_op(1, HS_CFG, 32'h0000_0022, 2));
      ahb_ops.push_back(make_op(0, HS_CFG, 0, 2));
      ahb_run(1);
      check(ahb_ops[0].resp == 0 && ahb_ops[0].waits == 0 && ahb_ops[1].rdata == 32'h22,
            $sformatf("first transfer after hresetn: response %0d, HS_CFG reads %08h, expected 22", ahb_ops[0].resp, ahb_ops[1].rdata));
      for (int f = 0; f < nf; f++)
        fen_unsure_until[f] = cycle + LAND_CLK;
      fen_reg = 0;
      div_mode = 0;
      out_shift = 0;
      filter_shift = 0;
      hs_pairs = 32'h22;
      dpch_pairs = 10;
      dpch_start = 0;
      pilot_pairs = 2;
      for (int s = 0; s < 15; s++)
        pilot2[s] = 0;
      for (int f = 0; f < 16; f++) begin
        join_hs[f] = 0;
        join_dpch[f] = 0;
      end
      reg_expect(PILOT2 + 20, 0, 32'hFFFF_FFFF);
      reg_expect(PILOT2 + 4, 0, 32'hFFFF_FFFF);
      reg_expect(CTRL, 0, 32'hFFFF_FFFF);
      reg_expect(FINGER_EN, 0, 32'hFFFF_FFFF);
      reg_expect(DPCH_CFG, 32'h100A, 32'hFFFF_FFFF);
      reg_expect(FINGER_JOIN + 4 * b, 0, 32'hFFFF_FFFF);
      wait_sent();
      wait_cycles(100);
      check_status("after hresetn");
      check(discard_sure > discarded_before || discard_maybe > 0, "bench: nothing discarded after hresetn");
      check_counters("after hresetn");

      // software programs the block again and restarts the codes
      stop_codes(16'hFFFF);
      wait_cycles(60);
      zero_rows_ok = 0;
      reg_write(CTRL, 32'h61);
      configure(1, 6, 0, 32'h3);
      random_channels(3, 20);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      rand_amp = 127;
      send_rows(3, 16'hFFFF, 0, 12);
      wait_idle();
      check(next_row[9] == 12, $sformatf("code 9 delivered %0d of 12 rows after hresetn", next_row[9]));
      check_all_delivered("after hresetn");
      check_counters("after hresetn restart");

      // hresetn alone while INVALID_COUNT moves: once released, a read gives the reset value or
      // one at most 20 hclk cycles old, never the count from before the reset
      note("hresetn with a moving counter");
      for (int i = 0; i < 12; i++)
        send_raw(nf + i % (16 - nf), i % 19, 32'h0, 0);
      wait_sent();
      repeat (30) @(posedge vif.hclk);
      reg_expect(INVALID_COUNT, 32'(invalid_sent), 32'hFFFF_FFFF);
      #(hclk_period * 0.41);
      vif.hresetn = 0;
      for (int i = 0; i < 20; i++)
        send_raw(i % nf, 19 + i % 13, 32'h0, 0);
      wait_sent();
      repeat (40) @(posedge vif.hclk);
      vif.hresetn <= 1;
      ahb_ops = {};
      for (int i = 0; i < 32; i++)
        ahb_ops.push_back(make_op(0, INVALID_COUNT, 0, 2));
      ahb_run(1);
      foreach (ahb_ops[i]) begin
        value = ahb_ops[i].rdata;
        check(ahb_ops[i].resp == 0 && ahb_ops[i].waits == 0, $sformatf("read %0d after hresetn: response or wait state", i));
        if (i < 24)
          check(value == 0 || value == 32'(invalid_sent),
                $sformatf("INVALID_COUNT reads %0d in read %0d after hresetn, expected 0 or %0d", value, i, invalid_sent));
        else
          check(value == 32'(invalid_sent),
                $sformatf("INVALID_COUNT reads %0d in read %0d after hresetn, expected %0d", value, i, invalid_sent));
      end

      // rst_n released in functional mode, then in test mode at the same phase of both clocks
      // The phase of hclk to clk repeats after hclk's period over the periods' common divisor in
      // clk edges, so the second release meets the handshake's edges as the first did, and only
      // the synchroniser's two edges set the times apart.
      note("rst_n release through the synchroniser");
      wait_idle();
      period_ps = longint'(clk_period * 1000.0 + 0.5);
      hclk_ps = longint'(hclk_period * 1000.0 + 0.5);
      divisor = period_ps;
      remainder = hclk_ps % period_ps;
      while (remainder != 0) begin
        next_remainder = divisor % remainder;
        divisor = remainder;
        remainder = next_remainder;
      end
      phase_repeat = hclk_ps / divisor;
      @(posedge vif.clk);
      release_mark = cycle;
      release_edges(func_edges);
      wait_cycles(100);
      vif.test_mode = 1;
      wait_until(release_mark + phase_repeat - 1);
      @(posedge vif.clk);
      check(cycle == release_mark + phase_repeat, $sformatf("bench: second release %0d edges after the first, expected %0d",
                                                             cycle - release_mark, phase_repeat));
      release_edges(test_edges);
      wait_cycles(20);
      vif.test_mode = 0;
      $display("NOTE: desp_ready %0d edges after the release of rst_n, %0d in test mode", func_edges, test_edges);
      check(func_edges > test_edges,
            $sformatf("desp_ready rose %0d edges after the release of rst_n, and %0d with the synchroniser bypassed in test mode",
                      func_edges, test_edges));
      wait_cycles(20);
      check(vif.desp_ready == 1, "desp_ready fell when test_mode returned to 0");

      hresetn_phases();
    endtask

    // bench copy of the registers after hresetn, once the next settings transfer has landed
    function void registers_after_hresetn();
      for (int f = 0; f < nf; f++)
        if (fen_now[f]) begin
          fen_now[f] = 0;
          fen_unsure_until[f] = cycle + LAND_CLK;
        end
      fen_reg = 0;
      div_mode = 0;
      out_shift = 0;
      filter_shift = 0;
      hs_pairs = 80;
      dpch_pairs = 10;
      dpch_start = 0;
      pilot_pairs = 2;
      for (int s = 0; s < 15; s++)
        pilot2[s] = 0;
      for (int f = 0; f < 16; f++) begin
        join_hs[f] = 0;
        join_dpch[f] = 0;
      end
      for (int c = 0; c < 16; c++)
        refresh_read_bound(c);
    endfunction

    // rst_n falls at 40 phases spread over 120 ns, more than a round trip of the status
    // handshake, and the status registers are read 25 to 45 hclk cycles later while it is
    // still low. Every read must give the snapshot from before the reset. Then hresetn falls
    // at 32 phases while pairs arrive, and the clk side must keep the settings it holds, with
    // both fingers enabled, until the settings transfer after the release.
    task test_reset_hold();
      logic [31:0] status_before;
      logic [31:0] invalid_before;
      logic [31:0] discard_before;
      logic [31:0] value;
      int wrong;
      configure(1, 6, 0, 32'h3);
      wrong = 0;
      for (int k = 0; k < 40; k++) begin
        start_codes(16'hFFFF);
        for (int i = 0; i < 5 + k % 9; i++)
          send_raw(i % nf, 19 + (i + k) % 13, 32'h0, 0);
        send_raw(2, 3, 32'h0, 0);
        wait_sent();
        settle();
        reg_read(STATUS, status_before);
        reg_read(INVALID_COUNT, invalid_before);
        reg_read(DISCARD_COUNT, discard_before);
        check(status_before == 32'h0001_FFFF && invalid_before == 32'(invalid_sent) && discard_before == 1,
              $sformatf("reset %0d: STATUS %08h, INVALID_COUNT %0d, DISCARD_COUNT %0d before rst_n, expected 0001ffff, %0d and 1",
                        k, status_before, invalid_before, discard_before, invalid_sent));

        @(posedge vif.hclk);
        #(1.0 + 3.0 * k);
        vif.rst_n = 0;
        clear_bench_state();
        repeat (25 + k % 21) @(posedge vif.hclk);
        ahb_ops = {};
        ahb_ops.push_back(make_op(0, STATUS, 0, 2));
        ahb_ops.push_back(make_op(0, INVALID_COUNT, 0, 2));
        ahb_ops.push_back(make_op(0, DISCARD_COUNT, 0, 2));
        ahb_run(1);
        check(vif.rst_n == 0, "bench: the reads ended after the release of rst_n");
        if (ahb_ops[0].rdata != status_before || ahb_ops[1].rdata != invalid_before || ahb_ops[2].rdata != discard_before) begin
          wrong++;
          fail($sformatf("rst_n %0d, %0.1f ns after an hclk edge: STATUS %08h, INVALID_COUNT %0d, DISCARD_COUNT %0d while rst_n is low, snapshot %08h, %0d, %0d",
                         k, 1.0 + 3.0 * k, ahb_ops[0].rdata, ahb_ops[1].rdata, ahb_ops[2].rdata,
                         status_before, invalid_before, discard_before));
        end
        #(clk_period * 0.43);
        vif.rst_n = 1;
        wait_settings_loaded();
      end
      $display("NOTE: %0d of 40 clk resets lost the status snapshot", wrong);

      // hresetn under traffic
      wrong = 0;
      for (int k = 0; k < 32; k++) begin
        stop_codes(16'hFFFF);
        configure(0, 0, 0, 32'h3);
        random_channels(3, 20);
        estimate_slot(3, 2);
        start_codes(16'hFFFF);
        data_mode = DATA_RANDOM;
        send_rows(3, 16'hFFFF, 0, 2);
        wait_idle();

        @(posedge vif.hclk);
        #(1.0 + 3.3 * k);
        vif.hresetn = 0;
        send_rows(3, 16'hFFFF, 2, 4);
        wait_sent(2000);
        wait_cycles(80);
        check(vif.hresetn == 0, "bench: the rows ended after the release of hresetn");
        for (int c = 0; c < 16; c++)
          if (next_row[c] != 6) begin
            wrong++;
            fail($sformatf("hresetn %0d, %0.1f ns after an hclk edge: code %0d delivered %0d of 6 rows while hresetn was low",
                           k, 1.0 + 3.3 * k, c, next_row[c]));
            break;
          end
        @(posedge vif.hclk);
        vif.hresetn <= 1;
        @(posedge vif.hclk);
        registers_after_hresetn();
        wait_cycles(LAND_CLK + 10);
        reg_expect(FINGER_EN, 0, 32'hFFFF_FFFF);
        check_status($sformatf("hresetn %0d", k));
      end
      $display("NOTE: %0d of 32 hclk resets changed the clk side's settings before the release", wrong);
      check_counters("reset_hold");
    endtask

    // hresetn pulses at each hclk cycle of the settings loop, one and three cycles long
    // After its reset the hclk side holds the status acknowledge through seven edges of its
    // settle count, so the first status copy lands at the ninth edge at the earliest and the
    // first eight reads after the release give the reset value of STATUS.
    task hresetn_phases();
      logic [31:0] settled;
      logic [31:0] value;
      int first_loaded;
      note("hresetn at each phase of the handshakes");
      reg_read(STATUS, settled);
      check(settled[16] == 1, $sformatf("bench: STATUS %08h before the hresetn pulses, SETTINGS_LOADED expected", settled));
      for (int k = 0; k < 16; k++) begin
        repeat (k % 8) @(posedge vif.hclk);
        #(hclk_period * 0.29);
        vif.hresetn = 0;
        repeat (k < 8 ? 1 : 3) @(posedge vif.hclk);
        vif.hresetn <= 1;
        ahb_ops = {};
        for (int i = 0; i < 28; i++)
          ahb_ops.push_back(make_op(0, STATUS, 0, 2));
        ahb_run(1);
        first_loaded = -1;
        foreach (ahb_ops[i]) begin
          value = ahb_ops[i].rdata;
          check(ahb_ops[i].resp == 0 && ahb_ops[i].waits == 0,
                $sformatf("pulse %0d: read %0d after hresetn: response or wait state", k, i));
          if (first_loaded < 0 && value != 0)
            first_loaded = i;
          if (i < 8)
            check(value == 0, $sformatf("pulse %0d: STATUS reads %08h in read %0d after hresetn, expected 0", k, value, i));
          else if (i >= 24)
            check(value == settled, $sformatf("pulse %0d: STATUS reads %08h in read %0d after hresetn, expected %08h", k, value, i, settled));
          else
            check(value == 0 || value == settled,
                  $sformatf("pulse %0d: STATUS reads %08h in read %0d after hresetn, expected 0 or %08h", k, value, i, settled));
        end
        $display("NOTE: pulse %0d: STATUS first loaded in read %0d after hresetn", k, first_loaded);
      end
    endtask

    task test_closed_loop();
      int unsigned fingers;
      longint dpch_n;
      longint hs_n;
      int requested;
      longint checked_before;
      fingers = 32'hF;
      configure(2, 6, 0, fingers);
      reg_write(HS_CFG, 6);
      reg_write(DPCH_CFG, 32'h0000_100A);
      for (int s = 0; s < 15; s++)
        reg_write(PILOT2 + 4 * s, mix(s, 7, 3) & 16'hFFFF);
      reg_write(SLOT_LOAD, 0);
      settle();
      random_channels(fingers, 20);
      data_mode = DATA_CLOSED;
      sym_amp = 2;
      noise_amp = 1;
      decode_limit_deg = 8.0;
      estimate_slot(3, 2);
      start_codes(16'h800F);
      dpch_n = 0;
      hs_n = 0;
      for (int slot = 1; slot <= 10; slot++) begin
        // slots 1-3 applied as requested, 4-6 a different weight, 7-10 equal channels
        if (slot == 7) begin
          for (int f = 0; f < 16; f++) begin
            ch1[f] = cx(rand_range(-20, 20), rand_range(-20, 20));
            ch2[f] = ch1[f];
          end
          noise_amp = 0;
        end
        estimate_slot(3, 2);
        requested = model.requested();
        applied_weight = (slot >= 4 && slot <= 6) ? (requested ^ (slot - 3)) : requested;
        // from slot 8 on both feedback bits come from equal channels; leaving out the antenna-1 weight
        // would rotate these outputs by 4.1 degrees
        if (slot == 8) begin
          decode_limit_deg = 1.5;
          decode_worst_deg = 0.0;
          checked_before = decode_checked;
        end
        // the HS-PDSCH slot first, then the DPCH alone at full rate: pilots of the last DPCH slot and data of this one
        send_rows(fingers, 16'h000F, hs_n, 6);
        hs_n += 6;
        wait_idle();
        send_rows(fingers, 16'h8000, dpch_n, (slot == 1) ? 8 : 10);
        dpch_n += (slot == 1) ? 8 : 10;
        wait_idle();
        check_status($sformatf("closed loop slot %0d", slot), 1);
        if (slot >= 2)
          check(model.verified() == applied_weight,
                $sformatf("bench: slot %0d: the pilots verify weight %0d, applied %0d", slot, model.verified(), applied_weight));
        $display("NOTE: slot %0d requested %0d applied %0d verified %0d", slot, requested, applied_weight, model.verified());
      end
      check(model.fields_done >= 9, $sformatf("only %0d pilot fields verified", model.fields_done));
      check(decode_checked - checked_before >= 50,
            $sformatf("only %0d rows with equal channels checked for an unrotated output", decode_checked - checked_before));
      $display("NOTE: equal channels: worst rotation %0.2f degrees over %0d rows", decode_worst_deg, decode_checked - checked_before);
      check_all_delivered("closed_loop");
      check_counters("closed_loop");
      split_field(fingers, dpch_n, hs_n);
      mode_inside_field(fingers, dpch_n);
      load_inside_field(fingers);
      mode_drop_stream(fingers);
      edge_decisions(fingers);
      fields_near_zero(fingers);
    endtask

    // A pilot field whose first pair alone points to the opposite weight: Z of the whole
    // field decides. A code started afterwards and not yet read must leave the DPCH's slot
    // count and its verified weight alone.
    task split_field(int unsigned fingers, inout longint dpch_n, inout longint hs_n);
      int requested;
      int field_weight;
      int first_weight;
      int first_index;
      requested = model.requested();
      field_weight = requested ^ 1;
      first_weight = field_weight ^ 3;
      check(dpch_is_pilot(dpch_n) && dpch_is_pilot(dpch_n + 1) && pilot_position(dpch_n) == 0 && pilot_pairs == 2,
            "bench: the split field does not start at the first of two pilot pairs");

      // first pilot pair, weak and with the opposite weight
      sym_amp = 1;
      applied_weight = first_weight;
      send_rows(fingers, 16'h8000, dpch_n, 1);
      dpch_n++;
      wait_idle();
      first_index = {30'd0, model.field_sum.re < 0, model.field_sum.im < 0};
      check(model.field_pairs == 1 && first_index == first_weight,
            $sformatf("bench: the first pilot pair alone gives weight %0d, sent %0d", first_index, first_weight));

      // second pilot pair and the data of the next slot
      sym_amp = 2;
      applied_weight = field_weight;
      send_rows(fingers, 16'h8000, dpch_n, 5);
      dpch_n += 5;
      wait_idle();
      check(model.verified() == field_weight && model.verified() != requested,
            $sformatf("bench: the split field verifies weight %0d, applied %0d", model.verified(), field_weight));
      check_status("split pilot field", 1);

      // code 8 started and left without pairs while the others run
      start_codes(16'h0100);
      send_rows(fingers, 16'h000F, hs_n, 6);
      hs_n += 6;
      send_rows(fingers, 16'h8000, dpch_n, 10);
      dpch_n += 10;
      wait_idle();
      check_status("code 8 started", 1);
      check(model.verified() == field_weight, $sformatf("bench: verified weight %0d after the start of code 8, applied %0d",
                                                          model.verified(), field_weight));
      check_all_delivered("split field");
      check_counters("split field");
    endtask

    // The first pilot pair of a field combined in DIV_MODE 0 and the second in closed-loop
    // mode 1, pointing to another weight than the verified one. The field decides nothing.
    task mode_inside_field(int unsigned fingers, inout longint dpch_n);
      int verified_before;
      verified_before = model.verified();
      check(pilot_position(dpch_n + 4) == 0 && dpch_is_pilot(dpch_n + 4) && !dpch_is_pilot(dpch_n + 3),
            "bench: the field does not start five pairs ahead");

      // data and the first pilot pair without diversity
      reg_write(CTRL, 32'h0000_0060);
      settle();
      decode_limit_deg = 0.0;
      applied_weight = verified_before ^ 3;
      send_rows(fingers, 16'h8000, dpch_n, 5);
      dpch_n += 5;
      wait_idle();

      // second pilot pair and the next data in closed loop
      reg_write(CTRL, 32'h0000_0062);
      settle();
      send_rows(fingers, 16'h8000, dpch_n, 5);
      dpch_n += 5;
      wait_idle();
      check(model.fields_void == 1 && model.void_index != verified_before,
            $sformatf("bench: the mixed field would verify weight %0d, verified %0d", model.void_index, verified_before));
      check(model.verified() == verified_before, "bench: the mixed field changed the verified weight");
      check_status("field begun in DIV_MODE 0", 1);
    endtask

    // A field whose first pilot pair is combined before the strobe that loads the slot
    // number, and its second after it, decides nothing. The verified index stays the
    // requested one, although both pairs point to the opposite weight.
    task load_inside_field(int unsigned fingers);
      pulse_rst_n(4);
      wait_settings_loaded();
      estimate_slot(3, 2);
      start_codes(16'h8000);
      reg_write(SLOT_LOAD, 3);
      settle();
      applied_weight = model.requested() ^ 3;
      send_rows(fingers, 16'h8000, 0, 9);
      wait_idle();

      // the loading strobe, then the second pilot pair and the data of the next slot
      estimate_slot(3, 2);
      applied_weight = model.requested() ^ 3;
      send_rows(fingers, 16'h8000, 9, 7);
      wait_idle();
      check(model.fields_void == 1 && model.void_index != model.verified(),
            $sformatf("bench: the field across the load would verify weight %0d, requested %0d",
                      model.void_index, model.requested()));
      check_status("field across the slot load", 1);
      check_all_delivered("slot load inside a field");
      check_counters("slot load inside a field");
    endtask

    // DIV_MODE drops to 0 while the DPCH streams five pairs a slot, four of them pilots, so
    // the change cuts a pilot field. Every pilot of the stream points to the verified weight,
    // so the cut field leaves it as it is whether it decides or not. A later field begun
    // without diversity and ended in closed loop must then decide nothing.
    task mode_drop_stream(int unsigned fingers);
      int     verified_before;
      longint n;
      bit     cut_late;
      reg_write(DPCH_CFG, 32'h0000_3005);
      start_codes(16'h8000);
      sym_amp = 1;
      applied_weight = model.requested();
      send_rows(fingers, 16'h8000, 0, 10);
      wait_idle();
      verified_before = model.verified();
      check(model.verified_known, "bench: no field verified before the mode change");

      // The drop is repeated, a little later each time, until it shows after the second pilot
      // pair of a field. A drop that shows earlier can reach the verification together with
      // the field's first pair, and the field is then never opened.
      n = 10;
      cut_late = 0;
      for (int attempt = 0; attempt < 8 && !cut_late; attempt++) begin
        if (attempt > 0) begin
          reg_write(CTRL, 32'h0000_0062);
          settle();
        end
        send_rows(fingers, 16'h8000, n, 40);
        n += 40;
        wait_cycles(40 + 7 * attempt);
        reg_write(CTRL, 32'h0000_0060);
        mode_before = 2;
        mode_change_open = 1;
        closed_pilot_edge = -1;
        wait_idle();
        check(!mode_change_open && closed_pilot_edge >= 0 && mode_change_gap <= 8,
              $sformatf("bench: DIV_MODE 0 showed %0d cycles after the last closed-loop pilot pair", mode_change_gap));
        mode_change_open = 0;
        cut_late = !dpch_is_pilot(closed_row) || pilot_position(closed_row) >= 2;
        $display("NOTE: DIV_MODE 0 from DPCH row %0d, %0d cycles after the last closed-loop pilot pair",
                 closed_row + 1, mode_change_gap);
      end
      check(cut_late, "bench: every DIV_MODE change landed before the second pilot pair of a field");
      check(model.verified() == verified_before, "bench: the stream changed the verified weight");

      // first pilot pair without diversity, the rest in closed loop
      send_rows(fingers, 16'h8000, n, 2);
      n += 2;
      wait_idle();
      reg_write(CTRL, 32'h0000_0062);
      settle();
      sym_amp = 3;
      applied_weight = verified_before ^ 3;
      send_rows(fingers, 16'h8000, n, 4);
      wait_idle();
      check(model.void_index != verified_before && model.verified() == verified_before,
            $sformatf("bench: the field would verify weight %0d, verified %0d", model.void_index, verified_before));
      check_status("field ended in closed loop after the mode change", 1);
      check_all_delivered("mode change in a pilot stream");
      check_counters("mode change in a pilot stream");
    endtask

    // Feedback decisions on the edge of their sign, carried by finger 0 while the other fingers
    // have h2 = 0: Re X = 0 in an even slot, which gives 0, Im X = 256 in an odd slot,
    // Re X = 24 in an even slot from h1 = -12 and h2 = -2, whose lowest Booth digit is -2, and
    // Re X = -1 in an even slot. Estimates of a filter shift of 0 are multiples of 4, so the
    // last two cases filter with a shift of 1 or 2, the last one from estimates of zero.
    task edge_decisions(int unsigned fingers);
      longint expected;
      cplx_t x;
      bit odd;
      configure(2, 6, 0, fingers);
      for (int f = 0; f < 16; f++) begin
        ch1[f] = cx(5 + f, 3 - f);
        ch2[f] = cx(0, 0);
      end
      for (int k = 0; k < 4; k++) begin
        if (k == 3) begin
          ch1[0] = cx(0, 0);
          ch2[0] = cx(0, 0);
          configure(2, 6, 0, fingers);
          estimate_slot(3, 2);
        end
        odd = model.slot_number != 14 && model.slot_number % 2 == 0;
        if (odd != (k == 1))
          estimate_slot(3, 2);
        case (k)
          0: begin
            ch1[0] = cx(3, -2);
            ch2[0] = cx(0, 0);
            expected = 0;
          end
          1: begin
            ch1[0] = cx(4, 0);
            ch2[0] = cx(0, 4);
            expected = 256;
          end
          2: begin
            ch1[0] = cx(-10, 0);
            ch2[0] = cx(-1, 0);
            expected = 24;
            configure(2, 6, 1, fingers);
          end
          default: begin
            ch1[0] = cx(1, 0);
            ch2[0] = cx(-1, 0);
            expected = -1;
            configure(2, 6, 2, fingers);
          end
        endcase
        estimate_slot(3, 2);
        x = model.cross_sum(enabled_mask());
        check(model.slot_loaded && (k == 1 ? x.im : x.re) == expected && model.slot_number % 2 == (k == 1),
              $sformatf("bench: edge decision %0d taken from X = (%0d, %0d) in slot %0d", k, x.re, x.im, model.slot_number));
      end
      check_status("decisions on the edge of their sign", 1);
    endtask

    // Pilot fields of one pair whose Z lies within a few units of zero: pairs of random data
    // of amplitude 1 and h2 = 1 on finger 0 alone, so that some fields give Im Z = -1 exactly.
    // The estimate takes a filter shift of 2 from h2 = 0 to reach 1. The output is not shifted,
    // so that the verified weight shows in the data rows after each field.
    task fields_near_zero(int unsigned fingers);
      int fields_before;
      for (int f = 0; f < 16; f++) begin
        ch1[f] = cx(1, 0);
        ch2[f] = cx(0, 0);
      end
      configure(2, 0, 0, fingers);
      estimate_slot(3, 2);
      ch2[0] = cx(1, 0);
      configure(2, 0, 2, fingers);
      estimate_slot(3, 2);
      check(model.h2[0].re == 1 && model.h2[0].im == 0, $sformatf("bench: h2 of finger 0 is %0d, %0d", model.h2[0].re, model.h2[0].im));
      stop_codes(16'h8000);
      reg_write(DPCH_CFG, 32'h0000_0005);
      start_codes(16'h8000);
      data_mode = DATA_RANDOM;
      rand_amp = 1;
      fields_before = model.fields_q_minus_one;
      send_rows(fingers, 16'h8000, 0, 150);
      wait_idle();
      check(model.fields_q_minus_one - fields_before >= 2,
            $sformatf("bench: %0d pilot fields with Im Z = -1", model.fields_q_minus_one - fields_before));
      check_status("pilot fields near zero", 1);
      check_all_delivered("pilot fields near zero");
      check_counters("pilot fields near zero");
    endtask

    task test_field_mix();
      int unsigned fingers;
      fingers = 32'hF;
      configure(2, 6, 0, fingers);
      reg_write(DPCH_CFG, 32'h0000_3005);
      for (int s = 0; s < 15; s++)
        reg_write(PILOT2 + 4 * s, mix(s, 7, 3) & 16'hFFFF);
      reg_write(SLOT_LOAD, 0);
      settle();
      random_channels(fingers, 20);
      data_mode = DATA_CLOSED;
      sym_amp = 2;
      noise_amp = 1;
      decode_limit_deg = 0.0;
      estimate_slot(3, 2);
      start_codes(16'h8000);
      mode_across_fields(fingers);
      check_all_delivered("field_mix");
      check_counters("field_mix");
    endtask

    // DIV_MODE drops to 0 after the second of four pilot pairs and returns to closed loop
    // after the second pair of the next field. Neither field decides. The closed-loop pairs
    // of both fields point to another weight than the verified one, so a sum carried over
    // from the first field into the second shows in the verified index.
    task mode_across_fields(int unsigned fingers);
      int    verified_before;
      cplx_t cut_sum;
      cplx_t carried;
      int    carried_index;

      // two slots in closed loop
      applied_weight = model.requested();
      send_rows(fingers, 16'h8000, 0, 10);
      wait_idle();
      check(model.verified_known && model.fields_done == 2, "bench: no field verified before the mode changes");
      verified_before = model.verified();
      check_status("field_mix before the mode changes", 1);

      // data pair and two pilot pairs in closed loop
      applied_weight = verified_before ^ 3;
      send_rows(fingers, 16'h8000, 10, 3);
      wait_idle();
      check(model.field_pairs == 2 && !model.field_void, "bench: the field was not opened in closed loop");
      cut_sum = model.field_sum;

      // last two pilot pairs, the data pair and two pilot pairs of the next field in DIV_MODE 0
      reg_write(CTRL, 32'h0000_0060);
      settle();
      send_rows(fingers, 16'h8000, 13, 5);
      wait_idle();
      check(model.fields_void == 1 && model.field_pairs == 2 && model.field_void,
            "bench: the next field did not begin in DIV_MODE 0");
      check(model.verified() == verified_before, "bench: the cut field changed the verified weight");

      // last two pilot pairs and the data pair in closed loop
      reg_write(CTRL, 32'h0000_0062);
      settle();
      send_rows(fingers, 16'h8000, 18, 3);
      wait_idle();
      carried = cadd(cut_sum, model.void_sum);
      carried_index = {30'd0, carried.re < 0, carried.im < 0};
      check(model.fields_void == 2 && carried_index != verified_before,
            $sformatf("bench: the closed-loop pairs of both fields give weight %0d, verified %0d", carried_index, verified_before));
      check(model.verified() == verified_before, "bench: the field ended in closed loop changed the verified weight");
      $display("NOTE: field_mix: verified %0d, closed-loop pairs of both fields give %0d", model.verified(), carried_index);
      check_status("field begun in DIV_MODE 0 after a cut field", 1);

      // a whole field in closed loop decides again
      send_rows(fingers, 16'h8000, 21, 10);
      wait_idle();
      check(model.fields_done == 4 && model.verified() == (verified_before ^ 3),
            $sformatf("bench: the closed-loop field after the mode changes verifies weight %0d, applied %0d",
                      model.verified(), verified_before ^ 3));
      check_status("field_mix after the mode changes", 1);
    endtask

    function int z_index(cplx_t z);
      return {30'd0, z.re < 0, z.im < 0};
    endfunction

    // Z of four pilot pairs of finger 0 under a given pattern
    function cplx_t field_z(logic [31:0] pairs [4], logic [15:0] pattern);
      logic [31:0] data [MAX_FINGERS];
      sums_t       s;
      cplx_t       z;
      for (int f = 0; f < MAX_FINGERS; f++)
        data[f] = 0;
      z = cx(0, 0);
      for (int p = 0; p < 4; p++) begin
        data[0] = pairs[p];
        s = model.sums(2, 1, data);
        z = cadd(z, cmul(cconj(pilot_symbol(pattern, 2 * p)), s.b0));
        z = cadd(z, cmul(cconj(pilot_symbol(pattern, 2 * p + 1)), s.b1));
      end
      return z;
    endfunction

    // DPCH data pair with no zero component, so that every weight index combines it differently
    function logic [31:0] data_pair();
      return pack_pair(cx(rand_range(4, 20), -rand_range(4, 20)), cx(-rand_range(4, 20), rand_range(4, 20)));
    endfunction

    // Every PILOT2 bit decides a field. Finger 0 alone has h2 = 4, and each field of four
    // pilot pairs is built from seven symbols that add 12 d to Z and one that adds -72 d,
    // d being the direction of the field's index, so Z = 12 d. An inverted pattern bit of
    // one of the seven turns that symbol's share by 90 degrees and moves Z to 12 jd or
    // -12 jd, across an axis. Each entry serves two fields with the odd symbol in different
    // places.
    task test_pilot_bits();
      logic [31:0] pairs [4];
      logic [15:0] deciding [15];
      cplx_t       d;
      cplx_t       q;
      cplx_t       r [8];
      int          slot;
      int          target;
      int          odd_symbol;
      configure(2, 0, 0, 32'h1);
      reg_write(DPCH_CFG, 32'h0000_3005);
      for (int s = 0; s < 15; s++) begin
        reg_write(PILOT2 + 4 * s, mix(s, 13, 2) & 16'hFFFF);
        deciding[s] = 0;
      end
      reg_write(SLOT_LOAD, 0);
      settle();
      for (int f = 0; f < 16; f++) begin
        ch1[f] = cx(0, 0);
        ch2[f] = cx(0, 0);
      end
      ch1[0] = cx(5, -2);
      ch2[0] = cx(1, 0);
      estimate_slot(3, 2);
      estimate_slot(3, 2);
      check(model.h2[0].re == 4 && model.h2[0].im == 0,
            $sformatf("bench: h2 of finger 0 is %0d, %0d", model.h2[0].re, model.h2[0].im));
      start_codes(16'h8000);

      for (int field = 0; field < 30; field++) begin
        slot = field % 15;
        target = (slot + field / 15) % 4;
        odd_symbol = (slot + 4 * (field / 15)) % 8;
        d = weight2x(target);
        for (int k = 0; k < 8; k++) begin
          q = cmul(pilot_symbol(pilot2[slot], k), d);
          r[k] = (k == odd_symbol) ? cx(-9 * q.re, -9 * q.im) : cx(3 * q.re / 2, 3 * q.im / 2);
        end
        for (int p = 0; p < 4; p++)
          pairs[p] = pack_pair(r[2 * p], r[2 * p + 1]);

        // bits that decide this field
        check(z_index(field_z(pairs, pilot2[slot])) == target,
              $sformatf("bench: the field of slot %0d gives index %0d, built for %0d",
                        slot, z_index(field_z(pairs, pilot2[slot])), target));
        for (int b = 0; b < 16; b++)
          if (z_index(field_z(pairs, pilot2[slot] ^ (16'd1 << b))) != target)
            deciding[slot][b] = 1;

        // data pair, then the field
        send_raw(0, 15, data_pair(), 0);
        for (int p = 0; p < 4; p++)
          send_raw(0, 16, pairs[p], 0);
        wait_idle();
        check(model.verified_known && model.verified() == target,
              $sformatf("bench: the model verifies index %0d for slot %0d, built for %0d", model.verified(), slot, target));
        check_status($sformatf("pilot field %0d of slot %0d", field / 15, slot), 1);
      end

      // the last index shows in one more data pair
      send_raw(0, 15, data_pair(), 0);
      wait_idle();
      for (int s = 0; s < 15; s++)
        check(deciding[s] == 16'hFFFF, $sformatf("bench: PILOT2 bits %04h of slot %0d decide no field", ~deciding[s], s));
      check(model.fields_done == 30, $sformatf("bench: %0d of 30 pilot fields verified", model.fields_done));
      check_all_delivered("pilot_bits");
      check_counters("pilot_bits");
    endtask

    // The pilot fields verify the opposite of the requested index, and the DPCH is then
    // started again alone while code 0 runs on. The verified index must return to the
    // requested one as the start lands, before any pair of the new DPCH run, so that row 8
    // of code 0, which opens an HS-PDSCH slot, is combined with the requested index.
    task test_dpch_restart();
      int unsigned fingers;
      int opposite;
      fingers = 32'h1;
      configure(2, 6, 0, fingers);
      reg_write(HS_CFG, 4);
      reg_write(DPCH_CFG, 32'h0000_100A);
      for (int s = 0; s < 15; s++)
        reg_write(PILOT2 + 4 * s, mix(s, 5, 9) & 16'hFFFF);
      reg_write(SLOT_LOAD, 0);
      settle();
      random_channels(fingers, 20);
      data_mode = DATA_CLOSED;
      sym_amp = 2;
      noise_amp = 1;
      estimate_slot(3, 2);
      estimate_slot(3, 2);
      start_codes(16'h8001);

      // a field that verifies the opposite index
      opposite = model.requested() ^ 3;
      applied_weight = opposite;
      send_rows(fingers, 16'h8000, 0, 10);
      wait_idle();
      send_rows(fingers, 16'h0001, 0, 5);
      wait_idle();
      check(model.verified_known && model.verified() == opposite,
            $sformatf("bench: the field verifies index %0d, sent %0d", model.verified(), opposite));
      check_status("field verified", 1);

      // DPCH started alone, code 0 on to the border at row 8
      start_codes(16'h8000);
      check_status("DPCH started", 1);
      check(model.verified() == model.requested() && model.verified() != opposite,
            "bench: the start left the verified index");
      applied_weight = model.requested();
      send_rows(fingers, 16'h0001, 5, 4);
      wait_idle();
      check(model.hs_index[0] == model.requested(),
            $sformatf("bench: code 0 row 8 takes index %0d, requested %0d", model.hs_index[0], model.requested()));
      check_status("code 0 past its slot border", 1);

      // the new run verifies again, and code 0 takes that index at its next border
      applied_weight = opposite;
      send_rows(fingers, 16'h8000, 0, 10);
      wait_idle();
      check(model.verified() == opposite, "bench: the new run's field did not verify the opposite index");
      check_status("field of the new run", 1);
      send_rows(fingers, 16'h0001, 9, 4);
      wait_idle();
      check(model.hs_index[0] == opposite, "bench: code 0 row 12 did not take the verified index");
      check_all_delivered("dpch_restart");
      check_counters("dpch_restart");
    endtask

    // OUT_SHIFT changes while every finger sends every code at full rate in STTD. Each
    // symbol offered from the write until 80 cycles after it may be scaled with the old or
    // the new value, both rounded and shifted with that one value, and every other symbol
    // with the value in force.
    task test_shift_change();
      int unsigned all;
      int shifts [16];
      longint n;
      all = (1 << nf) - 1;
      configure(1, 8, 0, all);
      random_channels(all, 24);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      data_mode = DATA_RANDOM;
      shifts = '{12, 9, 5, 12, 4, 10, 6, 11, 7, 3, 9, 1, 8, 2, 11, 8};
      n = 0;
      send_rows(all, 16'hFFFF, n, 56);
      n += 56;
      wait_cycles(300);
      foreach (shifts[i]) begin
        shift_before = out_shift;
        reg_write(CTRL, (shifts[i] << 4) | 1);
        shift_window_end = ahb_ops[0].done_cycle + LAND_CLK + 40;
        wait_cycles(260 + 7 * i);
      end
      wait_idle();
      check(next_row[0] == n && next_row[15] == n, $sformatf("code 0 delivered %0d of %0d rows", next_row[0], n));
      check(shift_window_symbols >= 16 * 8,
            $sformatf("bench: only %0d symbols offered while an OUT_SHIFT change landed", shift_window_symbols));
      $display("NOTE: %0d symbols offered while an OUT_SHIFT change landed, %0d of them with the old value",
               shift_window_symbols, shift_old_symbols);
      check_all_delivered("shift_change");
      check_counters("shift_change");
    endtask

    // DIV_MODE changes while finger 0 alone sends every code at one pair a cycle, so that
    // complete rows always wait and are read two cycles apart without diversity and four
    // apart with it. A pair offered from the write until 80 cycles after it may be combined
    // in the old or the new mode, but both of its symbols in the same one.
    task test_div_switch();
      int     modes [16];
      int     held [4];
      longint rows_per_code;
      longint window_mark;
      longint changes;
      configure(0, 8, 0, 1);
      random_channels(1, 24);
      estimate_slot(3, 2);
      start_codes(16'hFFFF);
      data_mode = DATA_RANDOM;

      // The slot number is never loaded, so closed loop takes no feedback decision and
      // combines every pair with weight 0, which check_status confirms at the end.
      rows_per_code = 100;
      send_rows(1, 16'hFFFF, 0, rows_per_code);
      wait_cycles(200);
      changes = 0;

      // comb_ready high, the write a few cycles later each time
      modes = '{1, 0, 2, 0, 1, 0, 2, 0, 3, 1, 3, 2, 0, 1, 0, 2};
      foreach (modes[i]) begin
        window_mark = div_window_pairs;
        switch_div(modes[i]);
        wait_cycles(150 + 5 * i);
        check(div_window_pairs - window_mark >= 10,
              $sformatf("bench: only %0d pairs offered while DIV_MODE %0d landed", div_window_pairs - window_mark, modes[i]));
        changes++;
      end

      // rows held back by comb_ready, released just ahead of the write
      held = '{0, 1, 0, 2};
      foreach (held[i]) begin
        ready_mode = READY_LOW;
        wait_cycles(60 + 9 * i);
        ready_mode = READY_HIGH;
        wait_cycles(2 * i);
        window_mark = div_window_pairs;
        switch_div(held[i]);
        wait_cycles(150 + 5 * i);
        check(div_window_pairs - window_mark >= 10,
              $sformatf("bench: only %0d pairs offered while DIV_MODE %0d landed after a stall",
                        div_window_pairs - window_mark, held[i]));
        changes++;
      end

      wait_idle();
      for (int c = 0; c < 16; c++)
        check(next_row[c] == rows_per_code, $sformatf("code %0d delivered %0d of %0d rows", c, next_row[c], rows_per_code));
      check(div_window_pairs >= 20 * changes,
            $sformatf("bench: only %0d pairs offered while %0d DIV_MODE changes landed", div_window_pairs, changes));
      check(div_old_pairs >= changes / 2,
            $sformatf("bench: only %0d pairs combined in the mode before a change", div_old_pairs));
      $display("NOTE: %0d pairs offered while %0d DIV_MODE changes landed, %0d of them in the mode before the change",
               div_window_pairs, changes, div_old_pairs);
      check_all_delivered("div_switch");
      check_counters("div_switch");
      check_status("div_switch", 1);
    endtask

    // the write only while rows are still queued, so that reads run through the landing
    task switch_div(int mode);
      check(txq.size() > 16, $sformatf("bench: traffic ran out before the change to DIV_MODE %0d", mode));
      div_before = div_mode;
      reg_write(CTRL, 32'h80 | mode);
      div_window_end = ahb_ops[0].done_cycle + LAND_CLK + 40;
    endtask

    task strobes_without_feedback(int count, string where);
      longint pulses;
      pulses = fbi_pulses;
      for (int i = 0; i < count; i++)
        estimate_slot(3, 2);
      check(fbi_pulses == pulses, $sformatf("%s: fbi_valid pulsed before the slot number was loaded", where));
    endtask

    task test_slots();
      int unsigned fingers;
      logic [31:0] frame_before;
      logic [31:0] value;
      longint hs0;
      longint hs2;
      longint dpch_n;
      int expected_slot;
      fingers = 32'h7;
      configure(2, 6, 0, fingers);
      reg_write(HS_CFG, 4);
      reg_write(DPCH_CFG, 32'h0000_1306);
      for (int s = 0; s < 15; s++)
        reg_write(PILOT2 + 4 * s, mix(s, 11, 5) & 16'hFFFF);
      settle();
      // X = sum conj(h1) h2 with a negative real and a negative imaginary part
      for (int f = 0; f < 16; f++) begin
        ch1[f] = cx(rand_range(4, 18), rand_range(-10, 10));
        ch2[f] = cmul(ch1[f], cx(-1, -1));
      end
      data_mode = DATA_CLOSED;
      sym_amp = 2;
      noise_amp = 1;

      // feedback held off until the slot number is loaded
      strobes_without_feedback(3, "after clk reset");
      check_status("before SLOT_LOAD", 1);

      // load 12, then run across the frame border 14 -> 0
      reg_write(SLOT_LOAD, 12);
      settle();
      estimate_slot(3, 2);
      check_status("slot 12 loaded", 1);
      reg_read(FRAME, frame_before);
      for (int i = 0; i < 4; i++) begin
        estimate_slot(3, 2);
        check_status($sformatf("slot %0d", model.slot_number), 1);
        reg_read(FRAME, value);
        check(value == ((frame_before + model.frame) & 32'hFF),
              $sformatf("FRAME %0d in slot %0d, was %0d in slot 12", value, model.slot_number, frame_before));
      end
      // the other sign of X: the bits of both axes flip
      for (int f = 0; f < 16; f++)
        ch2[f] = cmul(ch1[f], cx(1, 1));
      for (int i = 0; i < 2; i++) begin
        estimate_slot(3, 2);
        check_status($sformatf("slot %0d", model.slot_number), 1);
      end

      // HS-PDSCH codes switch weight only at their own slot border
      start_codes(16'h8003);
      weight_trace = 1;
      hs0 = 0;
      hs2 = 0;
      dpch_n = 0;
      applied_weight = model.requested();
      send_rows(fingers, 16'h0003, hs0, 2);
      hs0 += 2;
      wait_idle();
      // a pilot field verifies another weight in the middle of the HS-PDSCH slot
      applied_weight = model.requested() ^ 2;
      send_rows(fingers, 16'h8000, dpch_n, 6);
      dpch_n += 6;
      wait_idle();
      check_status("first field verified", 1);
      check(model.verified() == applied_weight, "first field: the model verified another weight");
      start_codes(16'h0004);
      send_rows(fingers, 16'h0003, hs0, 2);
      hs0 += 2;
      send_rows(fingers, 16'h0004, hs2, 2);
      hs2 += 2;
      send_rows(fingers, 16'h0003, hs0, 2);
      hs0 += 2;
      wait_idle();
      applied_weight = applied_weight ^ 3;
      send_rows(fingers, 16'h8000, dpch_n, 6);
      dpch_n += 6;
      wait_idle();
      check_status("second field verified", 1);
      send_rows(fingers, 16'h0004, hs2, 2);
      hs2 += 2;
      send_rows(fingers, 16'h0003, hs0, 2);
      hs0 += 2;
      wait_idle();
      send_rows(fingers, 16'h0004, hs2, 4);
      hs2 += 4;
      send_rows(fingers, 16'h0003, hs0, 4);
      hs0 += 4;
      wait_idle();
      // a field cut short by a data pair
      short_field_slot = dpch_n / dpch_pairs;
      applied_weight = applied_weight ^ 1;
      send_rows(fingers, 16'h8000, dpch_n, 9);
      dpch_n += 9;
      wait_idle();
      send_rows(fingers, 16'h8000, dpch_n, 6);
      dpch_n += 6;
      wait_idle();
      check_status("short field verified", 1);
      weight_trace = 0;
      for (int c = 0; c < 3; c++)
        $display("NOTE: weights used by code %0d, one digit a pair: %s", c, weight_log[c]);
      $display("NOTE: weights used by the DPCH: %s", weight_log[15]);
      // the scenario must make the slot border matter: code 0 changes weight at its border,
      // and code 2, one HS-PDSCH slot later, starts with another weight than code 0 did
      check(weight_log[0].len() >= 8 && weight_log[0].substr(3, 3) != weight_log[0].substr(4, 4)
            && weight_log[2].len() >= 1 && weight_log[2].substr(0, 0) != weight_log[0].substr(0, 0),
            "bench: the weight of the HS-PDSCH codes never changed at a slot border");
      check(model.fields_done >= 3, $sformatf("only %0d fields verified", model.fields_done));

      // clk reset: slot number lost, feedback held off until it is loaded again
      pulse_rst_n(4);
      wait_settings_loaded();
      strobes_without_feedback(2, "after the second clk reset");
      check_status("after rst_n", 1);
      reg_write(SLOT_LOAD, 7);
      settle();
      estimate_slot(3, 2);
      estimate_slot(3, 2);
      estimate_slot(3, 2);
      check_status("slot 9 after reload", 1);
      check_counters("slots");
    endtask

    task run();
      if (test_name == "skew510" || test_name == "skew_drop")
        watchdog_cycles = 300000;
      if (test_name == "disable_lag511" || test_name == "finger_silent")
        watchdog_cycles = 600000;
      bring_up();
      case (test_name)
        "sttd": test_sttd();
        "closed_loop": test_closed_loop();
        "field_mix": test_field_mix();
        "pilot_bits": test_pilot_bits();
        "nodiv": test_nodiv();
        "skew510": test_skew510();
        "skew_drop": test_skew_drop();
        "finger_toggle": test_finger_toggle();
        "bursts": test_bursts();
        "stall": test_stall();
        "tags_ahb": test_tags_ahb();
        "resets": test_resets();
        "slots": test_slots();
        "workload": test_workload();
        "disable_lag511": test_disable_lag511();
        "finger_silent": test_finger_silent();
        "retire_codes": test_retire_codes();
        "dpch_restart": test_dpch_restart();
        "reset_hold": test_reset_hold();
        "shift_change": test_shift_change();
        "div_switch": test_div_switch();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask
  endclass

endpackage

module rake_tb;
  import rake_model_pkg::*;
  import rake_bench_pkg::*;

  rake_tb_if ports ();
  rake_bench bench;
  real       clk_period = 7.233;
  real       clk_high;
  real       clk_low;

  // ahb request, passed on at the falling edge of hclk
  // The bench writes the request through the virtual interface, and in the gate-level build the
  // simulator (Verilator 5.046) evaluated the netlist's size decode, which reads nothing else, only
  // at time zero. Copies written here are scheduled normally and settle half a cycle before the
  // dut samples them.
  logic        ahb_sel = 0;
  logic [11:0] ahb_addr = 0;
  logic [1:0]  ahb_trans = 0;
  logic        ahb_write = 0;
  logic [2:0]  ahb_size = 2;
  logic [31:0] ahb_wdata = 0;

  always @(negedge ports.hclk) begin
    ahb_sel <= ports.ahb_sel;
    ahb_addr <= ports.ahb_addr;
    ahb_trans <= ports.ahb_trans;
    ahb_write <= ports.ahb_write;
    ahb_size <= ports.ahb_size;
    ahb_wdata <= ports.ahb_wdata;
  end

  // hresetn, passed on in the same time step
  // With the pin driven straight through the virtual interface, the simulator (Verilator 5.046)
  // saw no falling edge on a net that a netlist derives from it, such as hresetn | on[69] of a
  // lost-reset mutant.
  logic hresetn = 1;

  always @(posedge ports.hresetn or negedge ports.hresetn)
    hresetn = ports.hresetn;

  rake dut (
    .clk(ports.clk),
    .rst_n(ports.rst_n),
    .hclk(ports.hclk),
    .hresetn(hresetn),
    .desp_valid(ports.desp_valid),
    .desp_data(ports.desp_data),
    .desp_finger(ports.desp_finger),
    .desp_code(ports.desp_code),
    .desp_ready(ports.desp_ready),
    .comb_valid(ports.comb_valid),
    .comb_data(ports.comb_data),
    .comb_code(ports.comb_code),
    .comb_ready(ports.comb_ready),
    .slot_strobe(ports.slot_strobe),
    .fbi_bit(ports.fbi_bit),
    .fbi_valid(ports.fbi_valid),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_ready(ports.ahb_ready),
    .ahb_wdata(ahb_wdata),
    .ahb_rdata(ports.ahb_rdata),
    .ahb_readyout(ports.ahb_readyout),
    .ahb_resp(ports.ahb_resp),
    .scan_en(ports.scan_en),
    .test_mode(ports.test_mode),
    .scan_in(ports.scan_in),
    .scan_out(ports.scan_out)
  );

  // single slave on the bus
  assign ports.ahb_ready = ports.ahb_readyout;

  initial begin
    longint period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.233;
    period_ps = longint'(clk_period * 1000.0 + 0.5);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low) ports.clk = 1;
      #(clk_high) ports.clk = 0;
    end
  end

  // hclk runs free of clk, 80 MHz
  initial begin
    #(1.13);
    forever begin
      #(6.25) ports.hclk = ~ports.hclk;
    end
  end

  always @(posedge ports.clk) begin
    if (bench != null) begin
      bench.clock_edge();
      ports.desp_valid <= bench.have_current;
      if (bench.have_current) begin
        ports.desp_finger <= bench.current.finger[3:0];
        ports.desp_code <= bench.current.tag[4:0];
        ports.desp_data <= bench.current.data;
      end
      ports.comb_ready <= bench.ready_now;
      if (bench.cycle == bench.watchdog_cycles) begin
        bench.fail($sformatf("watchdog: test %s still running after %0d cycles", bench.test_name, bench.watchdog_cycles));
        void'(bench.report());
        $finish;
      end
    end
  end

  // +test=a,b runs the tests one after the other, each from both resets with a new bench
  initial begin
    string names;
    string tests [$];
    int    start;
    bit    passed;
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        tests.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    passed = 1;
    foreach (tests[i]) begin
      bench = new(ports);
      if (!$value$plusargs("period_ns=%f", bench.clk_period))
        bench.clk_period = 7.233;
      bench.test_name = tests[i];
      bench.run();
      if (!bench.report())
        passed = 0;
    end
    if (passed)
      $display("BENCH PASS");
    $finish;
  end

endmodule

package rake_model_pkg;

  localparam int MAX_FINGERS = 16;

  typedef struct {
    longint re;
    longint im;
  } cplx_t;

  typedef struct {
    cplx_t a0;
    cplx_t a1;
    cplx_t b0;
    cplx_t b1;
  } sums_t;

  // complex helpers
  function automatic cplx_t cx(longint re, longint im);
    cplx_t z;
    z.re = re;
    z.im = im;
    return z;
  endfunction

  function automatic cplx_t cadd(cplx_t a, cplx_t b);
    return cx(a.re + b.re, a.im + b.im);
  endfunction

  function automatic cplx_t csub(cplx_t a, cplx_t b);
    return cx(a.re - b.re, a.im - b.im);
  endfunction

  function automatic cplx_t cneg(cplx_t a);
    return cx(-a.re, -a.im);
  endfunction

  function automatic cplx_t cconj(cplx_t a);
    return cx(a.re, -a.im);
  endfunction

  function automatic cplx_t cmul(cplx_t a, cplx_t b);
    return cx(a.re * b.re - a.im * b.im, a.re * b.im + a.im * b.re);
  endfunction

  function automatic cplx_t casr(cplx_t a, int shift);
    return cx(a.re >>> shift, a.im >>> shift);
  endfunction

  function automatic longint clip(longint x, longint low, longint high);
    if (x < low)
      return low;
    if (x > high)
      return high;
    return x;
  endfunction

  function automatic cplx_t csat12(cplx_t a);
    return cx(clip(a.re, -2048, 2047), clip(a.im, -2048, 2047));
  endfunction

  // port formats
  function automatic cplx_t sym8(logic [15:0] s);
    longint re;
    longint im;
    re = $signed(s[7:0]);
    im = $signed(s[15:8]);
    return cx(re, im);
  endfunction

  function automatic logic [15:0] pack8(cplx_t z);
    longint re;
    longint im;
    logic [15:0] v;
    re = clip(z.re, -128, 127);
    im = clip(z.im, -128, 127);
    v[7:0] = re[7:0];
    v[15:8] = im[7:0];
    return v;
  endfunction

  function automatic logic [31:0] pack_pair(cplx_t s0, cplx_t s1);
    return {pack8(s1), pack8(s0)};
  endfunction

  function automatic cplx_t sym12(logic [23:0] v);
    longint re;
    longint im;
    re = $signed(v[11:0]);
    im = $signed(v[23:12]);
    return cx(re, im);
  endfunction

  function automatic logic [23:0] pack12(cplx_t z);
    return {z.im[11:0], z.re[11:0]};
  endfunction

  // estimator normalisation, round(4096 / n)
  function automatic longint recip(int n);
    case (n)
      1: return 4096;
      2: return 2048;
      3: return 1365;
      4: return 1024;
      5: return 819;
      6: return 683;
      7: return 585;
      8: return 512;
      9: return 455;
      10: return 410;
      11: return 372;
      12: return 341;
      13: return 315;
      14: return 293;
      default: return 273;
    endcase
  endfunction

  function automatic cplx_t slot_mean(cplx_t sum, int n);
    longint r;
    r = recip(n);
    return cx((sum.re * r + 2048) >>> 12, (sum.im * r + 2048) >>> 12);
  endfunction

  // weights
  function automatic cplx_t weight2x(int index);
    return cx(index[1] ? -1 : 1, index[0] ? -1 : 1);
  endfunction

  function automatic cplx_t pilot_symbol(logic [15:0] pattern, int k);
    return cx(pattern[2 * k] ? -1 : 1, pattern[2 * k + 1] ? -1 : 1);
  endfunction

  function automatic longint w1_scale(longint x);
    return (181 * x) >>> 8;
  endfunction

  // output scaling
  function automatic longint scale_out(longint y, int out_shift);
    if (out_shift == 0)
      return clip(y, -2048, 2047);
    return clip((y + (longint'(1) <<< (out_shift - 1))) >>> out_shift, -2048, 2047);
  endfunction

  function automatic logic [23:0] scale_symbol(cplx_t y, int out_shift);
    return pack12(cx(scale_out(y.re, out_shift), scale_out(y.im, out_shift)));
  endfunction

  function automatic logic [47:0] combine(int div_mode, int out_shift, int windex, sums_t s);
    cplx_t y0;
    cplx_t y1;
    cplx_t wc;
    case (div_mode)
      1: begin
        y0 = cadd(s.a0, s.b0);
        y1 = cadd(s.a1, s.b1);
      end
      2: begin
        wc = cconj(weight2x(windex));
        y0 = cadd(cx(w1_scale(s.a0.re), w1_scale(s.a0.im)), casr(cmul(wc, s.b0), 1));
        y1 = cadd(cx(w1_scale(s.a1.re), w1_scale(s.a1.im)), casr(cmul(wc, s.b1), 1));
      end
      default: begin
        y0 = s.a0;
        y1 = s.a1;
      end
    endcase
    return {scale_symbol(y1, out_shift), scale_symbol(y0, out_shift)};
  endfunction

  class rake_model;
    int    num_fingers;

    // channel estimator
    cplx_t h1[MAX_FINGERS];
    cplx_t h2[MAX_FINGERS];
    cplx_t acc1[MAX_FINGERS];
    cplx_t acc2[MAX_FINGERS];
    int    count[MAX_FINGERS];

    // feedback and verification
    bit    w_even;
    bit    w_odd;
    bit    last_fbi;
    bit    verified_known;
    int    verified_index;
    int    field_pairs;
    cplx_t field_sum;
    int    fields_done;
    int    fields_q_minus_one;
    int    hs_index[15];
    bit    field_void;
    int    void_index;
    cplx_t void_sum;
    int    fields_void;

    // slot sequencer
    bit    slot_loaded;
    int    slot_number;
    bit    load_pending;
    int    load_value;
    int    frame;

    function new(int fingers);
      num_fingers = fingers;
      clear();
    endfunction

    function void clear();
      for (int f = 0; f < MAX_FINGERS; f++) begin
        h1[f] = cx(0, 0);
        h2[f] = cx(0, 0);
        acc1[f] = cx(0, 0);
        acc2[f] = cx(0, 0);
        count[f] = 0;
      end
      w_even = 0;
      w_odd = 0;
      last_fbi = 0;
      verified_known = 0;
      verified_index = 0;
      field_pairs = 0;
      field_sum = cx(0, 0);
      fields_done = 0;
      fields_q_minus_one = 0;
      field_void = 0;
      void_index = 0;
      void_sum = cx(0, 0);
      fields_void = 0;
      for (int c = 0; c < 15; c++)
        hs_index[c] = 0;
      slot_loaded = 0;
      slot_number = 0;
      load_pending = 0;
      load_value = 0;
      frame = 0;
    endfunction

    function void enable_finger(int f);
      h1[f] = cx(0, 0);
      h2[f] = cx(0, 0);
      acc1[f] = cx(0, 0);
      acc2[f] = cx(0, 0);
      count[f] = 0;
    endfunction

    // one CPICH pair; antenna 2 carries (A, -A) in phase 0 and (-A, A) in phase 1
    function void cpich(int f, bit phase, logic [31:0] d);
      cplx_t r0;
      cplx_t r1;
      cplx_t e1;
      cplx_t e2;
      r0 = sym8(d[15:0]);
      r1 = sym8(d[31:16]);
      e1 = cmul(cadd(r0, r1), cx(1, -1));
      e2 = cmul(csub(r0, r1), cx(1, -1));
      if (phase)
        e2 = cneg(e2);
      acc1[f] = cadd(acc1[f], e1);
      acc2[f] = cadd(acc2[f], e2);
      if (count[f] < 15)
        count[f]++;
    endfunction

    function void update_estimates(int filter_shift, int unsigned enabled);
      cplx_t m;
      for (int f = 0; f < num_fingers; f++) begin
        if (enabled[f] && count[f] >= 1) begin
          m = slot_mean(acc1[f], count[f]);
          h1[f] = csat12(cadd(h1[f], casr(csub(m, h1[f]), filter_shift)));
          m = slot_mean(acc2[f], count[f]);
          h2[f] = csat12(cadd(h2[f], casr(csub(m, h2[f]), filter_shift)));
        end
        acc1[f] = cx(0, 0);
        acc2[f] = cx(0, 0);
        count[f] = 0;
      end
    endfunction

    function cplx_t cross_sum(int unsigned enabled);
      cplx_t x;
      x = cx(0, 0);
      for (int f = 0; f < num_fingers; f++)
        if (enabled[f])
          x = cadd(x, cmul(cconj(h1[f]), h2[f]));
      return x;
    endfunction

    function int requested();
      return {30'd0, w_even, w_odd};
    endfunction

    function int verified();
      return verified_known ? verified_index : requested();
    endfunction

    function void load_slot(int value);
      load_pending = 1;
      load_value = value;
    endfunction

    function void dpch_started();
      verified_known = 0;
      field_pairs = 0;
      field_sum = cx(0, 0);
      field_void = 0;
    endfunction

    // Returns 0 when no decision is due, 1 when one is due and 2 when the strobe is the
    // one that loads the slot number, where a decision may or may not be taken.
    function int strobe(int div_mode, int filter_shift, int unsigned enabled, output bit decision);
      bit   loading;
      cplx_t x;
      int   kept_pairs;
      cplx_t kept_sum;
      update_estimates(filter_shift, enabled);
      loading = 0;
      kept_pairs = field_pairs;
      kept_sum = field_sum;
      if (load_pending) begin
        slot_number = load_value;
        slot_loaded = 1;
        load_pending = 0;
        loading = 1;
        verified_known = 0;
        field_pairs = 0;
        field_sum = cx(0, 0);
      end
      else if (slot_loaded) begin
        if (slot_number == 14) begin
          slot_number = 0;
          frame++;
        end
        else begin
          slot_number++;
        end
      end

      // a void field that the load cuts goes on to its end
      if (loading && field_void) begin
        field_pairs = kept_pairs;
        field_sum = kept_sum;
      end
      decision = 0;
      if (div_mode != 2 || !slot_loaded)
        return 0;
      x = cross_sum(enabled);
      if (slot_number % 2 == 0)
        decision = x.re < 0;
      else
        decision = x.im > 0;
      return loading ? 2 : 1;
    endfunction

    function void apply_fbi(bit decision);
      if (slot_number % 2 == 0)
        w_even = decision;
      else
        w_odd = decision;
      last_fbi = decision;
    endfunction

    function void finish_field();
      // a void field keeps the verified index and only notes what it would have given
      if (field_void) begin
        void_index = {30'd0, field_sum.re < 0, field_sum.im < 0};
        void_sum = field_sum;
        field_void = 0;
        field_pairs = 0;
        field_sum = cx(0, 0);
        fields_void++;
        return;
      end
      verified_index = {30'd0, field_sum.re < 0, field_sum.im < 0};
      verified_known = 1;
      if (field_sum.im == -1)
        fields_q_minus_one++;
      field_pairs = 0;
      field_sum = cx(0, 0);
      fields_done++;
    endfunction

    // weight index for a row in closed-loop mode, called once per row in output order
    function int row_weight(int code, longint n, bit pilot, int hs_pairs);
      if (code == 15) begin
        if (!pilot && field_pairs > 0)
          finish_field();
        return verified();
      end
      if (hs_pairs > 0 && n % hs_pairs == 0)
        hs_index[code] = verified();
      return hs_index[code];
    endfunction

    // A skipped row counts towards the slot borders like a read one. It carries no pilot
    // mark, because no remaining finger wrote it, so on the DPCH it closes an open field.
    function void skip_row(int code, longint n, int hs_pairs);
      void'(row_weight(code, n, 0, hs_pairs));
    endfunction

    function void pilot_row(longint n, sums_t s, int dpch_pairs, int start_slot, int pilot_pairs,
                            logic [15:0] pattern_of_slot[15]);
      int          slot;
      logic [15:0] pattern;
      cplx_t       q0;
      cplx_t       q1;
      slot = int'((start_slot + n / dpch_pairs) % 15);
      pattern = pattern_of_slot[slot];
      q0 = pilot_symbol(pattern, 2 * field_pairs);
      q1 = pilot_symbol(pattern, 2 * field_pairs + 1);
      field_sum = cadd(field_sum, cadd(cmul(cconj(q0), s.b0), cmul(cconj(q1), s.b1)));
      field_pairs++;
      if (field_pairs >= pilot_pairs)
        finish_field();
    endfunction

    // pilot pair combined in another DIV_MODE or before the slot load: its field decides nothing
    function void void_pilot_row(longint n, sums_t s, int dpch_pairs, int start_slot, int pilot_pairs,
                                 logic [15:0] pattern_of_slot[15]);
      field_void = 1;
      pilot_row(n, s, dpch_pairs, start_slot, pilot_pairs, pattern_of_slot);
    endfunction

    // lane products summed over the fingers in mask
    function sums_t sums(int div_mode, int unsigned mask, logic [31:0] data[MAX_FINGERS]);
      sums_t s;
      cplx_t r0;
      cplx_t r1;
      s.a0 = cx(0, 0);
      s.a1 = cx(0, 0);
      s.b0 = cx(0, 0);
      s.b1 = cx(0, 0);
      for (int f = 0; f < num_fingers; f++) begin
        if (mask[f]) begin
          r0 = sym8(data[f][15:0]);
          r1 = sym8(data[f][31:16]);
          s.a0 = cadd(s.a0, cmul(cconj(h1[f]), r0));
          s.a1 = cadd(s.a1, cmul(cconj(h1[f]), r1));
          if (div_mode == 1) begin
            s.b0 = cadd(s.b0, cmul(h2[f], cconj(r1)));
            s.b1 = csub(s.b1, cmul(h2[f], cconj(r0)));
          end
          else if (div_mode == 2) begin
            s.b0 = cadd(s.b0, cmul(cconj(h2[f]), r0));
            s.b1 = cadd(s.b1, cmul(cconj(h2[f]), r1));
          end
        end
      end
      return s;
    endfunction
  endclass

endpackage

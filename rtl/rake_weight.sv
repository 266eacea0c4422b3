module rake_weight #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [NUM_FINGERS*24-1:0] est_h1,
  input  logic [NUM_FINGERS*24-1:0] est_h2,
  input  logic                      est_done,
  input  logic [NUM_FINGERS-1:0]    finger_en,
  // only the parity of the slot number is used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                slot_number,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      slot_loaded,
  input  logic                      slot_load,
  // the start command of the DPCH (code 15), as it arrives at the clk side
  input  logic                      dpch_start,
  input  logic [1:0]                div_mode,
  input  logic [47:0]               ver_sum,
  input  logic                      ver_acc,
  input  logic                      ver_start,
  input  logic                      ver_decide,
  input  logic                      ver_close,
  input  logic                      ver_void,
  input  logic [1:0]                ver_pattern,
  output logic                      fbi_bit,
  output logic                      fbi_valid,
  output logic [1:0]                w2_req,
  output logic [1:0]                w2_ver,
  output logic                      fbi_last
);

  localparam int STEPS = 2 * NUM_FINGERS;
  localparam int FW = $clog2(NUM_FINGERS);

  logic                     closed_loop;

  // feedback decision, two real products per finger
  logic                     busy;
  logic                     odd_slot;
  logic [FW:0]              step;
  logic [FW-1:0]            step_finger;
  logic                     negate;
  logic [11:0]              factor_a [0:NUM_FINGERS-1];
  logic [11:0]              factor_b [0:NUM_FINGERS-1];
  logic [11:0]              select_a;
  logic [11:0]              select_b;
  logic [17:0]              digits;
  logic                     operand_last;
  logic [11:0]              operand_a;
  logic [17:0]              operand_digits;
  logic                     partial_last;
  logic signed [27:0]       partial;
  logic                     sum_last;
  logic signed [27:0]       cross_sum;
  logic                     decision;

  // verification of the antenna-2 weight
  logic signed [23:0]       pilot_i;
  logic signed [23:0]       pilot_q;
  logic                     pattern_b;
  logic                     pattern_c;
  logic signed [27:0]       field_i;
  logic signed [27:0]       field_q;
  logic signed [27:0]       base_i;
  logic signed [27:0]       base_q;
  logic signed [27:0]       next_i;
  logic signed [27:0]       next_q;
  logic                     active;
  logic                     field_good;
  logic                     conclude;
  logic                     verified;
  logic [1:0]               verified_index;
  logic                     verified_next;
  logic [1:0]               verified_index_next;
  logic [1:0]               request_next;

  assign closed_loop = (div_mode == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      odd_slot <= 1'b0;
      step <= '0;
    end else if (est_done && closed_loop && slot_loaded) begin
      busy <= 1'b1;
      odd_slot <= slot_number[0];
      step <= '0;
    end else if (busy) begin
      busy <= (step != (FW+1)'(STEPS - 1));
      step <= (step == (FW+1)'(STEPS - 1)) ? '0 : step + 1'b1;
    end
  end

  // Re X = h1I h2I + h1Q h2Q in an even slot, Im X = h1I h2Q - h1Q h2I in an odd one
  // each finger picks its components first and the step then picks the finger; the minus
  // sign of the odd slot goes into the Booth digits
  assign step_finger = step[FW:1];
  assign negate = step[0] & odd_slot;

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      factor_a[f] = step[0] ? est_h1[f*24+12 +: 12] : est_h1[f*24 +: 12];
      factor_b[f] = (step[0] ^ odd_slot) ? est_h2[f*24+12 +: 12] : est_h2[f*24 +: 12];
    end
  end

  assign select_a = factor_a[step_finger];
  assign select_b = factor_b[step_finger];

  // radix-4 Booth digits {two, one, neg} of the h2 component, digit k at bits 3k+2:3k
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [2:0] bits;
      bits = {select_b[2*k+1], select_b[2*k], (k == 0) ? 1'b0 : select_b[2*k-1]};
      digits[3*k] = bits[2] ^ negate;
      digits[3*k+1] = bits[1] ^ bits[0];
      digits[3*k+2] = (bits == 3'b011) || (bits == 3'b100);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_last <= 1'b0;
      operand_a <= '0;
      operand_digits <= '0;
    end else begin
      operand_last <= busy & (step == (FW+1)'(STEPS - 1));
      operand_a <= select_a;
      operand_digits <= digits & {18{busy & finger_en[step_finger]}};
    end
  end

  // each row is the digit times h1 with its sign bit inverted; the constant removes the 2^12
  // that every inverted sign bit adds, so all-zero digits of a skipped finger give zero
  function automatic logic [27:0] booth_product(input logic [11:0] x, input logic [17:0] code);
    localparam logic [27:0] OFFSET = 28'(-(1 << 12) * ((1 << 12) - 1) / 3);
    logic [27:0] total;
    logic [12:0] multiple;
    total = OFFSET;
    for (int k = 0; k < 6; k++) begin
      multiple = ({13{code[3*k+1]}} & {x[11], x}) | ({13{code[3*k+2]}} & {x, 1'b0});
      multiple = multiple ^ {13{code[3*k]}};
      total = total + (28'({~multiple[12], multiple[11:0]}) << (2 * k)) + (28'(code[3*k]) << (2 * k));
    end
    return total;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_last <= 1'b0;
      partial <= '0;
    end else begin
      partial_last <= operand_last;
      partial <= booth_product(operand_a, operand_digits);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_last <= 1'b0;
      cross_sum <= '0;
    end else begin
      sum_last <= partial_last;
      cross_sum <= est_done ? 28'sd0 : cross_sum + partial;
    end
  end

  assign decision = odd_slot ? (cross_sum > 28'sd0) : (cross_sum < 28'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fbi_bit <= 1'b0;
      fbi_valid <= 1'b0;
      w2_req <= '0;
    end else begin
      fbi_valid <= sum_last;
      if (sum_last) begin
        fbi_bit <= decision;
        if (odd_slot) begin
          w2_req[0] <= decision;
        end else begin
          w2_req[1] <= decision;
        end
      end
    end
  end

  assign fbi_last = fbi_bit;

  // Z = sum of conj(q) SB over the pilot field
  assign pilot_i = ver_sum[23:0];
  assign pilot_q = ver_sum[47:24];
  assign pattern_b = ver_pattern[0];
  assign pattern_c = ver_pattern[1];
  assign base_i = ver_start ? 28'sd0 : field_i;
  assign base_q = ver_start ? 28'sd0 : field_q;
  assign next_i = base_i + (ver_acc ? ((28'(pilot_i) ^ {28{pattern_b}}) + (28'(pilot_q) ^ {28{pattern_c}})
                                       + 28'(pattern_b) + 28'(pattern_c)) : 28'sd0);
  assign next_q = base_q + (ver_acc ? ((28'(pilot_q) ^ {28{pattern_b}}) + (28'(pilot_i) ^ {28{!pattern_c}})
                                       + 28'(pattern_b) + 28'(!pattern_c)) : 28'sd0);

  assign active = slot_loaded & closed_loop;
  assign conclude = (ver_decide | ver_close) & field_good & active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_i <= '0;
      field_q <= '0;
      field_good <= 1'b0;
    end else begin
      field_i <= next_i;
      field_q <= next_q;
      if (ver_void || slot_load || dpch_start || conclude) begin
        field_good <= 1'b0;
      end else if (ver_start) begin
        field_good <= active;
      end else if (!active) begin
        field_good <= 1'b0;
      end
    end
  end

  // The verified index gives way to the requested one from the arrival of a slot load or
  // of the DPCH's start, which win over a decision, until a field concludes after it. A
  // void lands with the first pair of the restarted DPCH and clears it again.
  assign verified_next = (ver_void | slot_load | dpch_start) ? 1'b0 : (conclude | verified);
  assign verified_index_next = conclude ? {next_i < 28'sd0, next_q < 28'sd0} : verified_index;
  assign request_next = !sum_last ? w2_req : (odd_slot ? {w2_req[1], decision} : {decision, w2_req[0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verified <= 1'b0;
      verified_index <= '0;
      w2_ver <= '0;
    end else begin
      verified <= verified_next;
      verified_index <= verified_index_next;
      w2_ver <= verified_next ? verified_index_next : request_next;
    end
  end

endmodule

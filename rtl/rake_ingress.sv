module rake_ingress #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   desp_valid,
  input  logic [31:0]            desp_data,
  input  logic [3:0]             desp_finger,
  input  logic [4:0]             desp_code,
  output logic                   desp_ready,

  input  logic                   settings_loaded,
  input  logic [NUM_FINGERS-1:0] finger_en,
  input  logic [15:0]            code_start,
  input  logic                   release_ready,
  input  logic                   release_hold,

  output logic                   pair_valid,
  output logic [3:0]             pair_finger,
  output logic [3:0]             pair_code,
  output logic                   pair_pilot,
  output logic [31:0]            pair_data,
  output logic [NUM_FINGERS-1:0] pair_finger_select,
  output logic [15:0]            pair_code_select,

  output logic                   cpich_valid,
  output logic [3:0]             cpich_finger,
  output logic                   cpich_phase,
  output logic [31:0]            cpich_data,

  output logic                   discard_pulse,
  output logic [15:0]            invalid_count
);

  // port register and skid
  // The release classifies the pair in the port register. While it holds a pair the
  // port register keeps its own and the one pair still accepted behind it waits in the
  // skid, so desp_ready is low until the skid has drained. The tags are decoded ahead
  // of the flops to take the decoders off the classification path, and the sources
  // are selected from registered state so that the pins pass a single multiplexer.
  // A waiting pair whose code is started or whose finger is enabled meanwhile was
  // accepted for the old run or while its finger was off. It is marked stale and
  // discarded, because counting it from the new start or join would misalign the
  // finger for good.
  logic                   taken;
  logic                   refill;
  logic [NUM_FINGERS-1:0] enable_q;
  logic [NUM_FINGERS-1:0] joining;
  logic                   port_stale;
  logic                   skid_stale;
  logic                   port_restart;
  logic                   skid_restart;
  logic [15:0]            code_class;
  logic [NUM_FINGERS-1:0] finger_class;

  logic                   port_valid;
  logic [3:0]             finger;
  logic [4:0]             code;
  logic [31:0]            data;
  logic [NUM_FINGERS-1:0] finger_hot;
  logic [15:0]            code_hot;

  logic                   skid_valid;
  logic [3:0]             skid_finger;
  logic [4:0]             skid_code;
  logic [31:0]            skid_data;
  logic [NUM_FINGERS-1:0] skid_finger_hot;
  logic [15:0]            skid_code_hot;

  always_comb begin
    for (int c = 0; c < 15; c++) begin
      code_class[c] = desp_code == 5'(c);
    end
    code_class[15] = desp_code == 5'd15 || desp_code == 5'd16;
    for (int f = 0; f < NUM_FINGERS; f++) begin
      finger_class[f] = desp_finger == 4'(f);
    end
  end

  assign taken = desp_valid & desp_ready;
  assign refill = release_hold | skid_valid;
  assign joining = finger_en & ~enable_q;
  assign port_restart = (code_hot & code_start) != '0 || (finger_hot & joining) != '0;
  assign skid_restart = (skid_code_hot & code_start) != '0 || (skid_finger_hot & joining) != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_stale <= 1'b0;
      skid_stale <= 1'b0;
      finger <= '0;
      code <= '0;
      finger_hot <= '0;
      code_hot <= '0;
      skid_valid <= 1'b0;
      skid_finger <= '0;
      skid_code <= '0;
      skid_finger_hot <= '0;
      skid_code_hot <= '0;
      desp_ready <= 1'b0;
    end else begin
      if (!refill) begin
        port_valid <= taken;
        port_stale <= 1'b0;
        finger <= desp_finger;
        code <= desp_code;
        finger_hot <= finger_class;
        code_hot <= code_class;
      end else if (!release_hold) begin
        port_valid <= skid_valid;
        port_stale <= skid_stale | skid_restart;
        finger <= skid_finger;
        code <= skid_code;
        finger_hot <= skid_finger_hot;
        code_hot <= skid_code_hot;
      end else begin
        port_stale <= port_stale | port_restart;
      end
      if (refill && !(release_hold && skid_valid)) begin
        skid_valid <= taken;
        skid_stale <= 1'b0;
        skid_finger <= desp_finger;
        skid_code <= desp_code;
        skid_finger_hot <= finger_class;
        skid_code_hot <= code_class;
      end else begin
        skid_stale <= skid_stale | skid_restart;
      end
      desp_ready <= settings_loaded & release_ready & ~refill;
    end
  end

  always_ff @(posedge clk) begin
    if (!refill) begin
      data <= desp_data;
    end else if (!release_hold) begin
      data <= skid_data;
    end
    if (refill && !(release_hold && skid_valid)) begin
      skid_data <= desp_data;
    end
  end

  // finger enables
  // A finger counts as enabled one cycle after its enable rises, because the
  // release loads the finger's join numbers in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= finger_en;
    end
  end

  // tag decode
  logic        accepted;
  logic        finger_known;
  logic        code_known;
  logic        tag_valid;
  logic        enabled;
  logic        buffered;
  logic [15:0] enable_padded;

  assign accepted = port_valid & ~release_hold;
  assign finger_known = finger < 4'(NUM_FINGERS);
  assign code_known = code < 5'd19;
  assign tag_valid = finger_known & code_known;
  assign enable_padded = 16'(finger_en & enable_q);
  assign enabled = enable_padded[finger];
  assign buffered = code < 5'd17;

  assign pair_valid = accepted & tag_valid & enabled & ~port_stale & buffered;
  assign pair_finger = finger;
  assign pair_code = code[4] ? 4'd15 : code[3:0];
  assign pair_pilot = code[4];
  assign pair_data = data;
  assign pair_finger_select = finger_hot;
  assign pair_code_select = code_hot;

  assign cpich_valid = accepted & tag_valid & enabled & ~port_stale & ~buffered;
  assign cpich_finger = finger;
  assign cpich_phase = code[1];
  assign cpich_data = data;

  assign discard_pulse = accepted & tag_valid & (~enabled | port_stale);

  // invalid tags
  logic invalid;

  assign invalid = accepted & ~tag_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_count <= '0;
    end else if (invalid) begin
      invalid_count <= invalid_count + 16'd1;
    end
  end

  // internal checks
  assert property (@(posedge clk) (pair_finger_select & (pair_finger_select - 1'b1)) == '0);

endmodule

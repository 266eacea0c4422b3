module rake_release_frame #(
  parameter int NUM_FINGERS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      pair_valid,
  input  logic [3:0]                pair_finger,
  input  logic [3:0]                pair_code,
  input  logic                      pair_pilot,
  input  logic [31:0]               pair_data,
  input  logic [3:0]                pair_pick,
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

  output logic                      release_ready,
  output logic                      release_hold,
  output logic [15:0]               code_run,
  output logic [15:0]               drop_count,
  output logic [15:0]               discard_count
);

  // The finger select is decoded from a free index, so that it takes every one-hot
  // value and zero, and nothing else.
  logic [NUM_FINGERS-1:0] pair_finger_select;

  // skip outputs, which the frozen release does not have
`ifdef RELEASE_SKIP
  logic                   rd_skip;
  logic [16*12-1:0]       skip_count;
`endif

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_select
    assign pair_finger_select[f] = pair_pick == 4'(f);
  end

  `RELEASE_MODULE #(.NUM_FINGERS(NUM_FINGERS)) u_release (.*);

endmodule

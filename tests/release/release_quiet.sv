module release_quiet #(
  parameter int NF = 6
) (
  input logic                clk,
  input logic                rst_n,
  input logic [NF-1:0]       finger_en,
  input logic [NF-1:0]       enable_q,
  input logic [15:0]         far_new,
  input logic                left,
  input logic [15:0]         far_pending,
  input logic [15:0]         skipping,
  input logic [NF-1:0][15:0] finger_retired,
  input logic                rd_skip,
  input logic                rd_valid,
  input logic                read_step
);

  // first cycle in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // no finger disabled, no pair 480 or more ahead of its code's read pointer
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume ((enable_q & ~finger_en) == '0);
    assume (far_new == '0);
  end

  // skip and retirement state at its reset value
  always_comb begin
    assert (!left);
    assert (far_pending == '0);
    assert (skipping == '0);
    assert (finger_retired == '0);
    assert (!rd_skip);
    assert (read_step == rd_valid);
  end

endmodule

bind rake_release release_quiet #(.NF(NUM_FINGERS)) u_quiet (.*);

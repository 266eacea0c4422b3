module ingress_start (
  input logic clk,
  input logic rst_n
);

  // first cycle in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

endmodule

bind rake_ingress ingress_start u_start (.clk, .rst_n);

module product_hold (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        run,
  input logic [23:0] chan,
  input logic [23:0] digits,
  input logic [20:0] product_i,
  input logic [20:0] product_q
);

  // first step in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // functional mode throughout
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // operands at the last edge at which the product gate was open
  logic [47:0] loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= '0;
    end else if (run) begin
      loaded <= {chan, digits};
    end
  end

  // the operands stay at those values over every edge at which the gate is closed
  always_ff @(posedge clk) begin
    if (rst_n && !run) begin
      assert ({chan, digits} == loaded);
    end
  end

  // zero operands, as after reset, give the product register's reset value
  always_comb begin
    if (chan == '0 && digits == '0) begin
      assert ({product_q, product_i} == '0);
    end
  end

endmodule

bind rake_lane product_hold u_hold (.*);

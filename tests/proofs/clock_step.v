module clock_step;
  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  sampling_miter u_miter (.clk(clk));
endmodule

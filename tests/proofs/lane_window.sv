module lane_window #(
  parameter bit EVERY_EDGE = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cap_valid,
  input  logic [31:0] cap_data,
  input  logic        cap_mask,
  input  logic [23:0] est_h1,
  input  logic [23:0] est_h2,
  input  logic [1:0]  div_mode
);

  // first step in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // edges since the last capture, and whether that capture ran four products
  logic [2:0] since = 3'd7;
  logic       four = 1'b0;
  logic       cap_last = 1'b0;
  logic       in_window;

  // The next edge lies in the window when it is at most four edges after a capture with
  // diversity, or two after one without. A capture edge counts for the capture before it,
  // whose products the lane is still forming.
  assign in_window = 4'(since) + 4'd1 <= (four ? 4'd4 : 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 3'd7;
      four <= 1'b0;
      cap_last <= 1'b0;
    end else begin
      cap_last <= cap_valid;
      if (cap_valid) begin
        since <= 3'd0;
        four <= div_mode == 2'd1 || div_mode == 2'd2;
      end else if (since != 3'd7) begin
        since <= since + 3'd1;
      end
    end
  end

  // functional mode, grants at least two cycles apart
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    assume (!scan_en);
    assume (!(cap_valid && cap_last));
  end

  logic [41:0] product_rtl;
  logic [41:0] product_mutant;

  rake_lane u_rtl (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cap_valid    (cap_valid),
    .cap_data     (cap_data),
    .cap_mask     (cap_mask),
    .est_h1       (est_h1),
    .est_h2       (est_h2),
    .div_mode     (div_mode),
    .lane_product (product_rtl)
  );

  rake_lane_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cap_valid    (cap_valid),
    .cap_data     (cap_data),
    .cap_mask     (cap_mask),
    .est_h1       (est_h1),
    .est_h2       (est_h2),
    .div_mode     (div_mode),
    .lane_product (product_mutant)
  );

  // product gates and operands ahead of each edge
  logic        open_rtl;
  logic        open_mutant;
  logic [47:0] operands_rtl;
  logic [47:0] operands_mutant;

  assign open_rtl = u_rtl.run;
  assign open_mutant = u_mutant.run;
  assign operands_rtl = {u_rtl.chan, u_rtl.digits};
  assign operands_mutant = {u_mutant.chan, u_mutant.digits};

  // Both product registers load at every edge of the window, from equal operands, and with
  // EVERY_EDGE at every edge at which either loads. The product logic is the same text in
  // both lanes, so equal operands give equal products.
  always_comb begin
    if (started && rst_n && in_window) begin
      assert (open_rtl && open_mutant);
      assert (operands_rtl == operands_mutant);
    end
    if (started && rst_n && EVERY_EDGE) begin
      assert (open_rtl == open_mutant);
      assert (!open_rtl || operands_rtl == operands_mutant);
    end
  end

endmodule

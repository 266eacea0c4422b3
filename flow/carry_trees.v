// carry trees of the synthesised adders
// Adders of 20 bits or more keep the Kogge-Stone tree: the lanes' 21-bit product sums and
// the weight unit's 28-bit verification sums, three in series, set the cycle. Narrower
// adders take the Han-Carlson tree, which has one more level and about half the prefix cells.
(* techmap_celltype = "$lcu" *)
module _80_lcu_mixed (P, G, CI, CO);
  parameter WIDTH = 2;
  localparam WIDE = 20;

  (* force_downto *)
  input [WIDTH-1:0] P, G;
  input CI;

  (* force_downto *)
  output [WIDTH-1:0] CO;

  integer i, j;
  (* force_downto *)
  reg [WIDTH-1:0] p, g;

  wire [1023:0] _TECHMAP_DO_ = "proc; opt -fast";

  always @* begin
    p = P;
    g = G;
    g[0] = g[0] | (p[0] & CI);

    if (WIDTH >= WIDE) begin
      // kogge-stone
      for (i = 0; i < $clog2(WIDTH); i = i + 1) begin
        for (j = WIDTH - 1; j >= 2**i; j = j - 1) begin
          g[j] = g[j] | p[j] & g[j - 2**i];
          p[j] = p[j] & p[j - 2**i];
        end
      end
    end else if (WIDTH > 1) begin
      // han-carlson: odd positions, kogge-stone among them, then even positions
      for (j = WIDTH - 1; j >= 1; j = j - 1) begin
        if (j % 2 == 1) begin
          g[j] = g[j] | p[j] & g[j - 1];
          p[j] = p[j] & p[j - 1];
        end
      end
      for (i = 1; i < $clog2(WIDTH); i = i + 1) begin
        for (j = WIDTH - 1; j >= 2**i; j = j - 1) begin
          if (j % 2 == 1) begin
            g[j] = g[j] | p[j] & g[j - 2**i];
            p[j] = p[j] & p[j - 2**i];
          end
        end
      end
      for (j = WIDTH - 1; j >= 2; j = j - 1) begin
        if (j % 2 == 0) begin
          g[j] = g[j] | p[j] & g[j - 1];
          p[j] = p[j] & p[j - 1];
        end
      end
    end
  end

  assign CO = g;
endmodule

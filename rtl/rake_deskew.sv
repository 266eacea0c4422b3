module rake_deskew #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      wr_valid,
  input  logic [3:0]                wr_finger,
  input  logic [7:0]                wr_addr,
  input  logic [31:0]               wr_data,

  input  logic                      rd_valid,
  input  logic [7:0]                rd_addr,
  input  logic [NUM_FINGERS-1:0]    rd_mask,
  input  logic [3:0]                rd_code,
  input  logic                      rd_pilot,
  input  logic                      rd_first,
  input  logic                      rd_skip,
  input  logic [1:0]                div_mode,

  output logic                      cap_valid,
  output logic [NUM_FINGERS*32-1:0] cap_data,
  output logic [NUM_FINGERS-1:0]    cap_mask,
  output logic [3:0]                cap_code,
  output logic                      cap_pilot,
  output logic                      cap_first,
  output logic                      cap_skip,
  output logic [1:0]                cap_div
);

  localparam int NF = NUM_FINGERS;
  localparam int CHANNELS = (NUM_FINGERS + 1) / 2;

  // Every channel serves the two SRAMs on either side of it and has its own copy of
  // the address and data registers. Write copies load only for its own fingers and
  // read addresses load with every read. The copies stand at the channel mouths and
  // keep the fanout of each register to two macros.
  logic [NF-1:0]               write_enable;
  logic [NF-1:0]               read_enable;
  logic [CHANNELS-1:0][7:0]    write_addr;
  logic [CHANNELS-1:0][31:0]   write_data;
  logic [CHANNELS-1:0][7:0]    read_addr;
  logic [NF-1:0][31:0]         read_data;

  // channel write registers, edge 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int f = 0; f < NF; f++) begin
        write_enable[f] <= wr_valid && wr_finger == 4'(f);
      end
    end
  end

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic write_here;

    assign write_here = wr_valid && wr_finger[3:1] == 3'(ch);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_addr[ch] <= '0;
        read_addr[ch] <= '0;
      end else begin
        if (write_here) begin
          write_addr[ch] <= wr_addr;
        end
        if (rd_valid) begin
          read_addr[ch] <= rd_addr;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        write_data[ch] <= wr_data;
      end
    end
  end

  // pair mode, edge 3
  // The pair keeps the DIV_MODE of its grant cycle, from which the release spaced the
  // next read. A mode taken later could give a pair four phases with two cycles of room.
  logic [1:0] div_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_3 <= '0;
    end else begin
      div_3 <= div_mode;
    end
  end

  // channel read registers, edge 4
  // The mask, pilot and first marks come one edge after the read command, so the
  // mask register of the release, not a channel copy, enables the macros at edge 5.
  logic       valid_4;
  logic       skip_4;
  logic [3:0] code_4;
  logic [1:0] div_4;

  assign read_enable = rd_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      skip_4 <= 1'b0;
      code_4 <= '0;
      div_4 <= '0;
    end else begin
      valid_4 <= rd_valid;
      skip_4 <= rd_skip;
      code_4 <= rd_code;
      div_4 <= div_3;
    end
  end

  // SRAMs: port A written at edge 3, port B read at edge 5
  for (genvar f = 0; f < NF; f++) begin : g_finger
    rake_sram u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (write_enable[f]),
      .wr_addr (write_addr[f/2]),
      .wr_data (write_data[f/2]),
      .rd_en   (read_enable[f]),
      .rd_addr (read_addr[f/2]),
      .rd_data (read_data[f])
    );
  end

  // read command delay, edge 5
  logic          valid_5;
  logic          skip_5;
  logic [NF-1:0] mask_5;
  logic [3:0]    code_5;
  logic          pilot_5;
  logic          first_5;
  logic [1:0]    div_5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      skip_5 <= 1'b0;
      mask_5 <= '0;
      code_5 <= '0;
      pilot_5 <= 1'b0;
      first_5 <= 1'b0;
      div_5 <= '0;
    end else begin
      valid_5 <= valid_4;
      skip_5 <= skip_4;
      mask_5 <= rd_mask;
      code_5 <= code_4;
      pilot_5 <= rd_pilot;
      first_5 <= rd_first;
      div_5 <= div_4;
    end
  end

  // capture registers, edge 6
  // Read data is taken every cycle without an enable or reset, so nothing stands
  // between B_DOUT and the flop. Lanes use a finger's word only under its cap_mask bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_skip <= 1'b0;
      cap_mask <= '0;
      cap_code <= '0;
      cap_pilot <= 1'b0;
      cap_first <= 1'b0;
      cap_div <= '0;
    end else begin
      cap_valid <= valid_5;
      cap_skip <= skip_5;
      cap_mask <= mask_5;
      cap_code <= code_5;
      cap_pilot <= pilot_5;
      cap_first <= first_5;
      cap_div <= div_5;
    end
  end

  always_ff @(posedge clk) begin
    for (int f = 0; f < NF; f++) begin
      cap_data[f*32 +: 32] <= read_data[f];
    end
  end

endmodule

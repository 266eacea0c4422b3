module rake_regs #(
  parameter int NUM_FINGERS = 8
) (
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      ahb_sel,
  // byte lane, sequential flag and upper data bits are not needed
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]               ahb_addr,
  input  logic [1:0]                ahb_trans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      ahb_write,
  input  logic [2:0]                ahb_size,
  input  logic                      ahb_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]               ahb_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]               ahb_rdata,
  output logic                      ahb_readyout,
  output logic                      ahb_resp,

  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  output logic                      settings_loaded,
  output logic [1:0]                div_mode,
  output logic [3:0]                out_shift,
  output logic [1:0]                filter_shift,
  output logic [NUM_FINGERS-1:0]    finger_en,
  output logic [6:0]                hs_pairs,
  output logic [6:0]                dpch_pairs,
  output logic [3:0]                dpch_start_slot,
  output logic [1:0]                pilot_pairs_m1,
  output logic [NUM_FINGERS*10-1:0] join_hs,
  output logic [NUM_FINGERS*10-1:0] join_dpch,
  output logic [15*16-1:0]          pilot2,
  output logic [15:0]               code_start,
  output logic [15:0]               code_stop,
  output logic                      slot_load,
  output logic [3:0]                slot_load_value,

  input  logic [15:0]               code_run,
  input  logic                      slot_loaded,
  input  logic [1:0]                w2_req,
  input  logic [1:0]                w2_ver,
  input  logic                      fbi_last,
  input  logic [3:0]                slot_number,
  input  logic [15:0]               drop_count,
  input  logic [15:0]               invalid_count,
  input  logic [15:0]               discard_count,
  input  logic [16*12-1:0]          skip_count,
  input  logic [7:0]                frame_count
);

  typedef struct packed {
    logic [14:0][15:0]            pilot2;
    logic [NUM_FINGERS-1:0][9:0]  join_dpch;
    logic [NUM_FINGERS-1:0][9:0]  join_hs;
    logic [1:0]                   pilot_pairs_m1;
    logic [3:0]                   dpch_start_slot;
    logic [6:0]                   dpch_pairs;
    logic [6:0]                   hs_pairs;
    logic [NUM_FINGERS-1:0]       finger_en;
    logic [1:0]                   filter_shift;
    logic [3:0]                   out_shift;
    logic [1:0]                   div_mode;
  } settings_t;

  typedef struct packed {
    logic [3:0]  slot_load_value;
    logic        slot_load;
    logic [15:0] code_stop;
    logic [15:0] code_start;
  } commands_t;

  typedef struct packed {
    logic [16*12-1:0] skip_count;
    logic [7:0]  frame_count;
    logic [15:0] discard_count;
    logic [15:0] invalid_count;
    logic [15:0] drop_count;
    logic [3:0]  slot_number;
    logic        fbi_last;
    logic [1:0]  w2_ver;
    logic [1:0]  w2_req;
    logic        slot_loaded;
    logic        settings_loaded;
    logic [15:0] code_run;
  } status_t;

  localparam logic [9:0] ID_INDEX            = 10'h000;
  localparam logic [9:0] CTRL_INDEX          = 10'h001;
  localparam logic [9:0] FINGER_EN_INDEX     = 10'h002;
  localparam logic [9:0] CODE_START_INDEX    = 10'h003;
  localparam logic [9:0] CODE_STOP_INDEX     = 10'h004;
  localparam logic [9:0] SLOT_LOAD_INDEX     = 10'h005;
  localparam logic [9:0] HS_CFG_INDEX        = 10'h006;
  localparam logic [9:0] DPCH_CFG_INDEX      = 10'h007;
  localparam logic [9:0] JOIN_INDEX          = 10'h010;
  localparam logic [9:0] PILOT2_INDEX        = 10'h020;
  localparam logic [9:0] STATUS_INDEX        = 10'h040;
  localparam logic [9:0] DROP_COUNT_INDEX    = 10'h041;
  localparam logic [9:0] INVALID_COUNT_INDEX = 10'h042;
  localparam logic [9:0] DISCARD_COUNT_INDEX = 10'h043;
  localparam logic [9:0] FRAME_INDEX         = 10'h044;
  localparam logic [9:0] SKIP_INDEX          = 10'h050;

  localparam logic [31:0] ID_VALUE = {24'h5241_01, 8'(NUM_FINGERS)};

  localparam logic [6:0] HS_PAIRS_RESET       = 7'd80;
  localparam logic [6:0] DPCH_PAIRS_RESET     = 7'd10;
  localparam logic [1:0] PILOT_PAIRS_M1_RESET = 2'd1;

  // positional, because Icarus rejects member names in a struct pattern
  localparam settings_t SETTINGS_RESET = '{
    '0,
    '0,
    '0,
    PILOT_PAIRS_M1_RESET,
    '0,
    DPCH_PAIRS_RESET,
    HS_PAIRS_RESET,
    '0,
    '0,
    '0,
    '0
  };

  // address phase
  logic       transfer;
  logic       word_size;
  logic       write_phase;
  logic [9:0] phase_addr;

  assign transfer = ahb_sel & ahb_ready & ahb_trans[1];
  assign word_size = ahb_size == 3'd2;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_phase <= 1'b0;
      phase_addr <= '0;
    end else begin
      write_phase <= transfer & word_size & ahb_write;
      phase_addr <= ahb_addr[11:2];
    end
  end

  // two-cycle error response for sizes other than word
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end else if (!ahb_readyout) begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b1;
    end else if (transfer && !word_size) begin
      ahb_readyout <= 1'b0;
      ahb_resp <= 1'b1;
    end else begin
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
    end
  end

  // data phase decode
  logic                   ctrl_write;
  logic                   finger_en_write;
  logic                   hs_cfg_write;
  logic                   dpch_cfg_write;
  logic [NUM_FINGERS-1:0] join_write;
  logic [14:0]            pilot2_write;
  logic [NUM_FINGERS-1:0] join_hit;
  logic [14:0]            pilot2_hit;
  logic                   code_start_write;
  logic                   code_stop_write;
  logic                   slot_load_write;

  always_comb begin
    for (int f = 0; f < NUM_FINGERS; f++) begin
      join_hit[f] = phase_addr == JOIN_INDEX + 10'(f);
    end
    for (int s = 0; s < 15; s++) begin
      pilot2_hit[s] = phase_addr == PILOT2_INDEX + 10'(s);
    end
  end

  assign ctrl_write = write_phase & phase_addr == CTRL_INDEX;
  assign finger_en_write = write_phase & phase_addr == FINGER_EN_INDEX;
  assign hs_cfg_write = write_phase & phase_addr == HS_CFG_INDEX;
  assign dpch_cfg_write = write_phase & phase_addr == DPCH_CFG_INDEX;
  assign join_write = {NUM_FINGERS{write_phase}} & join_hit;
  assign pilot2_write = {15{write_phase}} & pilot2_hit;
  assign code_start_write = write_phase & phase_addr == CODE_START_INDEX;
  assign code_stop_write = write_phase & phase_addr == CODE_STOP_INDEX;
  assign slot_load_write = write_phase & phase_addr == SLOT_LOAD_INDEX;

  // register file
  // Every register has its own clock gate, so its flops need no load enable.
  logic                        ctrl_clk;
  logic                        finger_en_clk;
  logic                        hs_cfg_clk;
  logic                        dpch_cfg_clk;
  logic [1:0]                  div_mode_reg;
  logic [3:0]                  out_shift_reg;
  logic [1:0]                  filter_shift_reg;
  logic [NUM_FINGERS-1:0]      finger_en_reg;
  logic [6:0]                  hs_pairs_reg;
  logic [6:0]                  dpch_pairs_reg;
  logic [3:0]                  dpch_start_slot_reg;
  logic [1:0]                  pilot_pairs_m1_reg;
  logic [NUM_FINGERS-1:0][9:0] join_hs_reg;
  logic [NUM_FINGERS-1:0][9:0] join_dpch_reg;
  logic [14:0][15:0]           pilot2_reg;

  rake_clock_gate u_ctrl_gate (
    .clk     (hclk),
    .enable  (ctrl_write),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge hresetn) begin
    if (!hresetn) begin
      div_mode_reg <= '0;
      out_shift_reg <= '0;
      filter_shift_reg <= '0;
    end else begin
      div_mode_reg <= ahb_wdata[1:0];
      out_shift_reg <= ahb_wdata[7:4];
      filter_shift_reg <= ahb_wdata[9:8];
    end
  end

  rake_clock_gate u_finger_en_gate (
    .clk     (hclk),
    .enable  (finger_en_write),
    .scan_en (scan_en),
    .gclk    (finger_en_clk)
  );

  always_ff @(posedge finger_en_clk or negedge hresetn) begin
    if (!hresetn) begin
      finger_en_reg <= '0;
    end else begin
      finger_en_reg <= ahb_wdata[NUM_FINGERS-1:0];
    end
  end

  rake_clock_gate u_hs_cfg_gate (
    .clk     (hclk),
    .enable  (hs_cfg_write),
    .scan_en (scan_en),
    .gclk    (hs_cfg_clk)
  );

  always_ff @(posedge hs_cfg_clk or negedge hresetn) begin
    if (!hresetn) begin
      hs_pairs_reg <= HS_PAIRS_RESET;
    end else begin
      hs_pairs_reg <= ahb_wdata[6:0];
    end
  end

  rake_clock_gate u_dpch_cfg_gate (
    .clk     (hclk),
    .enable  (dpch_cfg_write),
    .scan_en (scan_en),
    .gclk    (dpch_cfg_clk)
  );

  always_ff @(posedge dpch_cfg_clk or negedge hresetn) begin
    if (!hresetn) begin
      dpch_pairs_reg <= DPCH_PAIRS_RESET;
      dpch_start_slot_reg <= '0;
      pilot_pairs_m1_reg <= PILOT_PAIRS_M1_RESET;
    end else begin
      dpch_pairs_reg <= ahb_wdata[6:0];
      dpch_start_slot_reg <= ahb_wdata[11:8];
      pilot_pairs_m1_reg <= ahb_wdata[13:12];
    end
  end

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_join
    logic       join_clk;
    logic [9:0] hs;
    logic [9:0] dpch;

    rake_clock_gate u_gate (
      .clk     (hclk),
      .enable  (join_write[f]),
      .scan_en (scan_en),
      .gclk    (join_clk)
    );

    always_ff @(posedge join_clk or negedge hresetn) begin
      if (!hresetn) begin
        hs <= '0;
        dpch <= '0;
      end else begin
        hs <= ahb_wdata[9:0];
        dpch <= ahb_wdata[25:16];
      end
    end

    assign join_hs_reg[f] = hs;
    assign join_dpch_reg[f] = dpch;
  end

  for (genvar s = 0; s < 15; s++) begin : g_pilot2
    logic        pilot2_clk;
    logic [15:0] symbols;

    rake_clock_gate u_gate (
      .clk     (hclk),
      .enable  (pilot2_write[s]),
      .scan_en (scan_en),
      .gclk    (pilot2_clk)
    );

    always_ff @(posedge pilot2_clk or negedge hresetn) begin
      if (!hresetn) begin
        symbols <= '0;
      end else begin
        symbols <= ahb_wdata[15:0];
      end
    end

    assign pilot2_reg[s] = symbols;
  end

  settings_t register_settings;

  always_comb begin
    register_settings.pilot2 = pilot2_reg;
    register_settings.join_dpch = join_dpch_reg;
    register_settings.join_hs = join_hs_reg;
    register_settings.pilot_pairs_m1 = pilot_pairs_m1_reg;
    register_settings.dpch_start_slot = dpch_start_slot_reg;
    register_settings.dpch_pairs = dpch_pairs_reg;
    register_settings.hs_pairs = hs_pairs_reg;
    register_settings.finger_en = finger_en_reg;
    register_settings.filter_shift = filter_shift_reg;
    register_settings.out_shift = out_shift_reg;
    register_settings.div_mode = div_mode_reg;
  end

  // pending commands
  logic        settings_start;
  logic [15:0] start_pending;
  logic [15:0] stop_pending;
  logic        slot_pending;
  logic [3:0]  slot_pending_value;
  logic [15:0] start_kept;
  logic [15:0] stop_kept;

  assign start_kept = settings_start ? '0 : start_pending;
  assign stop_kept = settings_start ? '0 : stop_pending;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      start_pending <= '0;
      stop_pending <= '0;
      slot_pending <= 1'b0;
      slot_pending_value <= '0;
    end else begin
      start_pending <= code_start_write ? start_kept | ahb_wdata[15:0] : start_kept;
      stop_pending <= code_stop_write ? stop_kept | ahb_wdata[15:0] : stop_kept;
      slot_pending <= slot_load_write | (slot_pending & ~settings_start);
      if (slot_load_write) begin
        slot_pending_value <= ahb_wdata[3:0];
      end
    end
  end

  commands_t pending_commands;

  assign pending_commands.slot_load_value = slot_pending_value;
  assign pending_commands.slot_load = slot_pending;
  assign pending_commands.code_stop = stop_pending;
  assign pending_commands.code_start = start_pending;

  // handshake settling after reset
  // After a reset of its own domain each side keeps its handshake output in the state
  // that makes the other side wait (no request, acknowledge asserted) for longer than
  // a round trip, about 72 ns at the two clock rates. A request or acknowledge still in
  // flight from before the reset then dies out before it can pair with a new one and
  // let a held word change under its load.
  logic [2:0] hclk_settle_count;
  logic       hclk_settled;
  logic [3:0] clk_settle_count;
  logic       clk_settled;

  assign hclk_settled = &hclk_settle_count;
  assign clk_settled = &clk_settle_count;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hclk_settle_count <= '0;
    end else if (!hclk_settled) begin
      hclk_settle_count <= hclk_settle_count + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_settle_count <= '0;
    end else if (!clk_settled) begin
      clk_settle_count <= clk_settle_count + 4'd1;
    end
  end

  // settings transfer, hclk side
  // Request and acknowledge are active low, and each synchroniser resets to the
  // asserted level of what it carries.
  logic      settings_req_n;
  logic      settings_ack_n;
  logic      settings_ack_n_sync;
  logic      settings_snapshot_clk;
  settings_t settings_snapshot;
  commands_t commands_snapshot;

  rake_sync u_settings_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (settings_ack_n),
    .q     (settings_ack_n_sync)
  );

  assign settings_start = settings_req_n & settings_ack_n_sync & hclk_settled;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settings_req_n <= 1'b1;
    end else begin
      settings_req_n <= ~(settings_ack_n_sync & hclk_settled);
    end
  end

  rake_clock_gate u_settings_snapshot_gate (
    .clk     (hclk),
    .enable  (settings_start),
    .scan_en (scan_en),
    .gclk    (settings_snapshot_clk)
  );

  // The held words have no reset: a transfer under way when hresetn falls completes with
  // the word that it carries, and the clk side never loads a word that the reset changes.
  // After a reset they are loaded before the first request leaves.
  always_ff @(posedge settings_snapshot_clk) begin
    settings_snapshot <= register_settings;
    commands_snapshot <= pending_commands;
  end

  // settings transfer, clk side
  logic      settings_req_n_sync;
  logic      settings_load;
  logic      settings_copy_clk;
  logic      commands_apply;
  settings_t settings_copy;
  commands_t commands_copy;

  rake_sync u_settings_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_req_n),
    .q     (settings_req_n_sync)
  );

  assign settings_load = ~settings_req_n_sync & settings_ack_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_ack_n <= 1'b0;
      commands_apply <= 1'b0;
    end else begin
      settings_ack_n <= settings_req_n_sync & clk_settled;
      commands_apply <= settings_load & settings_loaded;
    end
  end

  rake_clock_gate u_settings_copy_gate (
    .clk     (clk),
    .enable  (settings_load),
    .scan_en (scan_en),
    .gclk    (settings_copy_clk)
  );

  always_ff @(posedge settings_copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_copy <= SETTINGS_RESET;
      commands_copy <= '0;
      settings_loaded <= 1'b0;
    end else begin
      settings_copy <= settings_snapshot;
      commands_copy <= commands_snapshot;
      settings_loaded <= 1'b1;
    end
  end

  assign div_mode = settings_copy.div_mode;
  assign out_shift = settings_copy.out_shift;
  assign filter_shift = settings_copy.filter_shift;
  assign finger_en = settings_copy.finger_en;
  assign hs_pairs = settings_copy.hs_pairs;
  assign dpch_pairs = settings_copy.dpch_pairs;
  assign dpch_start_slot = settings_copy.dpch_start_slot;
  assign pilot_pairs_m1 = settings_copy.pilot_pairs_m1;
  assign join_hs = settings_copy.join_hs;
  assign join_dpch = settings_copy.join_dpch;
  assign pilot2 = settings_copy.pilot2;

  // commands pulse for the one cycle after the load, except in the first load after reset
  assign code_start = commands_copy.code_start & {16{commands_apply}};
  assign code_stop = commands_copy.code_stop & {16{commands_apply}};
  assign slot_load = commands_copy.slot_load & commands_apply;
  assign slot_load_value = commands_copy.slot_load_value;

  // status transfer, clk side
  logic    status_req_n;
  logic    status_ack_n;
  logic    status_ack_n_sync;
  logic    status_start;
  logic    status_snapshot_clk;
  status_t status_current;
  status_t status_snapshot;

  assign status_current.skip_count = skip_count;
  assign status_current.frame_count = frame_count;
  assign status_current.discard_count = discard_count;
  assign status_current.invalid_count = invalid_count;
  assign status_current.drop_count = drop_count;
  assign status_current.slot_number = slot_number;
  assign status_current.fbi_last = fbi_last;
  assign status_current.w2_ver = w2_ver;
  assign status_current.w2_req = w2_req;
  assign status_current.slot_loaded = slot_loaded;
  assign status_current.settings_loaded = settings_loaded;
  assign status_current.code_run = code_run;

  rake_sync u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack_n),
    .q     (status_ack_n_sync)
  );

  assign status_start = status_req_n & status_ack_n_sync & clk_settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_req_n <= 1'b1;
    end else begin
      status_req_n <= ~(status_ack_n_sync & clk_settled);
    end
  end

  rake_clock_gate u_status_snapshot_gate (
    .clk     (clk),
    .enable  (status_start),
    .scan_en (scan_en),
    .gclk    (status_snapshot_clk)
  );

  // The held word has no reset, for the same reason as the settings words: a copy that
  // the hclk side takes while rst_n is low is the last snapshot.
  always_ff @(posedge status_snapshot_clk) begin
    status_snapshot <= status_current;
  end

  // status transfer, hclk side
  logic    status_req_n_sync;
  logic    status_load;
  logic    status_copy_clk;
  status_t status_copy;

  rake_sync u_status_req_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (status_req_n),
    .q     (status_req_n_sync)
  );

  assign status_load = ~status_req_n_sync & status_ack_n;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ack_n <= 1'b0;
    end else begin
      status_ack_n <= status_req_n_sync & hclk_settled;
    end
  end

  rake_clock_gate u_status_copy_gate (
    .clk     (hclk),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (status_copy_clk)
  );

  always_ff @(posedge status_copy_clk or negedge hresetn) begin
    if (!hresetn) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_snapshot;
    end
  end

  // read data
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic [15:0] skip_hit;
  logic [15:0][11:0] skip_copy;

  assign skip_copy = status_copy.skip_count;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      skip_hit[c] = phase_addr == SKIP_INDEX + 10'(c);
    end
  end

  assign status_word = {4'd0, status_copy.slot_number, 1'b0, status_copy.fbi_last, status_copy.w2_ver, status_copy.w2_req, status_copy.slot_loaded, status_copy.settings_loaded, status_copy.code_run};

  // and-or select keeps the read mux shallow
  always_comb begin
    read_value = '0;
    read_value |= {32{phase_addr == ID_INDEX}} & ID_VALUE;
    read_value |= {32{phase_addr == CTRL_INDEX}} & {22'd0, filter_shift_reg, out_shift_reg, 2'd0, div_mode_reg};
    read_value |= {32{phase_addr == FINGER_EN_INDEX}} & 32'(finger_en_reg);
    read_value |= {32{phase_addr == HS_CFG_INDEX}} & {25'd0, hs_pairs_reg};
    read_value |= {32{phase_addr == DPCH_CFG_INDEX}} & {18'd0, pilot_pairs_m1_reg, dpch_start_slot_reg, 1'b0, dpch_pairs_reg};
    for (int f = 0; f < NUM_FINGERS; f++) begin
      read_value |= {32{join_hit[f]}} & {6'd0, join_dpch_reg[f], 6'd0, join_hs_reg[f]};
    end
    for (int s = 0; s < 15; s++) begin
      read_value |= {32{pilot2_hit[s]}} & {16'd0, pilot2_reg[s]};
    end
    read_value |= {32{phase_addr == STATUS_INDEX}} & status_word;
    read_value |= {32{phase_addr == DROP_COUNT_INDEX}} & {16'd0, status_copy.drop_count};
    read_value |= {32{phase_addr == INVALID_COUNT_INDEX}} & {16'd0, status_copy.invalid_count};
    read_value |= {32{phase_addr == DISCARD_COUNT_INDEX}} & {16'd0, status_copy.discard_count};
    read_value |= {32{phase_addr == FRAME_INDEX}} & {24'd0, status_copy.frame_count};
    for (int c = 0; c < 16; c++) begin
      read_value |= {32{skip_hit[c]}} & {20'd0, skip_copy[c]};
    end
  end

  assign ahb_rdata = read_value;

  // assertions
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge hclk) !hresetn || ahb_readyout || ahb_resp);
  assert property (@(posedge clk) !rst_n || !commands_apply || settings_loaded);
  // verilator lint_on SYNCASYNCNET

endmodule

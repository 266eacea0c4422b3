module rake #(
  parameter int NUM_FINGERS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        desp_valid,
  input  logic [31:0] desp_data,
  input  logic [3:0]  desp_finger,
  input  logic [4:0]  desp_code,
  output logic        desp_ready,

  output logic        comb_valid,
  output logic [47:0] comb_data,
  output logic [3:0]  comb_code,
  input  logic        comb_ready,

  input  logic        slot_strobe,
  output logic        fbi_bit,
  output logic        fbi_valid,

  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,

  input  logic        scan_en,
  input  logic        test_mode,
  // chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = '0;

  // clk reset
  logic rst_sync_n;

  rake_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // settings and status
  logic                      settings_loaded;
  logic [1:0]                div_mode;
  logic [3:0]                out_shift;
  logic [1:0]                filter_shift;
  logic [NUM_FINGERS-1:0]    finger_en;
  logic [6:0]                hs_pairs;
  logic [6:0]                dpch_pairs;
  logic [3:0]                dpch_start_slot;
  logic [1:0]                pilot_pairs_m1;
  logic [NUM_FINGERS*10-1:0] join_hs;
  logic [NUM_FINGERS*10-1:0] join_dpch;
  logic [15*16-1:0]          pilot2;
  logic [15:0]               code_start;
  logic [15:0]               code_stop;
  logic                      slot_load;
  logic [3:0]                slot_load_value;
  logic [15:0]               code_run;
  logic                      slot_loaded;
  logic [1:0]                w2_req;
  logic [1:0]                w2_ver;
  logic                      fbi_last;
  logic [3:0]                slot_number;
  logic [15:0]               drop_count;
  logic [15:0]               invalid_count;
  logic [15:0]               discard_count;
  logic [16*12-1:0]          skip_count;
  logic [7:0]                frame_count;

  rake_regs #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_ready       (ahb_ready),
    .ahb_wdata       (ahb_wdata),
    .ahb_rdata       (ahb_rdata),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .settings_loaded (settings_loaded),
    .div_mode        (div_mode),
    .out_shift       (out_shift),
    .filter_shift    (filter_shift),
    .finger_en       (finger_en),
    .hs_pairs        (hs_pairs),
    .dpch_pairs      (dpch_pairs),
    .dpch_start_slot (dpch_start_slot),
    .pilot_pairs_m1  (pilot_pairs_m1),
    .join_hs         (join_hs),
    .join_dpch       (join_dpch),
    .pilot2          (pilot2),
    .code_start      (code_start),
    .code_stop       (code_stop),
    .slot_load       (slot_load),
    .slot_load_value (slot_load_value),
    .code_run        (code_run),
    .slot_loaded     (slot_loaded),
    .w2_req          (w2_req),
    .w2_ver          (w2_ver),
    .fbi_last        (fbi_last),
    .slot_number     (slot_number),
    .drop_count      (drop_count),
    .invalid_count   (invalid_count),
    .discard_count   (discard_count),
    .skip_count      (skip_count),
    .frame_count     (frame_count)
  );

  // slot sequencer
  logic slot_pulse;

  rake_slot u_slot (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .slot_strobe     (slot_strobe),
    .slot_load       (slot_load),
    .slot_load_value (slot_load_value),
    .slot_pulse      (slot_pulse),
    .slot_number     (slot_number),
    .slot_loaded     (slot_loaded),
    .frame_count     (frame_count)
  );

  // west port
  logic        release_ready;
  logic        release_hold;
  logic        pair_valid;
  logic [3:0]  pair_finger;
  logic [3:0]  pair_code;
  logic        pair_pilot;
  logic [31:0] pair_data;
  logic [NUM_FINGERS-1:0] pair_finger_select;
  logic [15:0] pair_code_select;
  logic        cpich_valid;
  logic [3:0]  cpich_finger;
  logic        cpich_phase;
  logic [31:0] cpich_data;
  logic        discard_pulse;

  rake_ingress #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_ingress (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .desp_valid      (desp_valid),
    .desp_data       (desp_data),
    .desp_finger     (desp_finger),
    .desp_code       (desp_code),
    .desp_ready      (desp_ready),
    .settings_loaded (settings_loaded),
    .finger_en       (finger_en),
    .code_start      (code_start),
    .release_ready   (release_ready),
    .release_hold    (release_hold),
    .pair_valid      (pair_valid),
    .pair_finger     (pair_finger),
    .pair_code       (pair_code),
    .pair_pilot      (pair_pilot),
    .pair_data       (pair_data),
    .pair_finger_select (pair_finger_select),
    .pair_code_select (pair_code_select),
    .cpich_valid     (cpich_valid),
    .cpich_finger    (cpich_finger),
    .cpich_phase     (cpich_phase),
    .cpich_data      (cpich_data),
    .discard_pulse   (discard_pulse),
    .invalid_count   (invalid_count)
  );

  // release
  logic                   credit_return;
  logic                   wr_valid;
  logic [3:0]             wr_finger;
  logic [7:0]             wr_addr;
  logic [31:0]            wr_data;
  logic                   rd_valid;
  logic [7:0]             rd_addr;
  logic [NUM_FINGERS-1:0] rd_mask;
  logic [3:0]             rd_code;
  logic                   rd_pilot;
  logic                   rd_first;
  logic                   rd_skip;

  rake_release #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_release (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .pair_valid    (pair_valid),
    .pair_finger   (pair_finger),
    .pair_code     (pair_code),
    .pair_pilot    (pair_pilot),
    .pair_data     (pair_data),
    .pair_finger_select (pair_finger_select),
    .pair_code_select (pair_code_select),
    .discard_pulse (discard_pulse),
    .finger_en     (finger_en),
    .join_hs       (join_hs),
    .join_dpch     (join_dpch),
    .div_mode      (div_mode),
    .code_start    (code_start),
    .code_stop     (code_stop),
    .credit_return (credit_return),
    .wr_valid      (wr_valid),
    .wr_finger     (wr_finger),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_mask       (rd_mask),
    .rd_code       (rd_code),
    .rd_pilot      (rd_pilot),
    .rd_first      (rd_first),
    .rd_skip       (rd_skip),
    .release_ready (release_ready),
    .release_hold  (release_hold),
    .code_run      (code_run),
    .drop_count    (drop_count),
    .discard_count (discard_count),
    .skip_count    (skip_count)
  );

  // deskew buffers
  logic                      cap_valid;
  logic [NUM_FINGERS*32-1:0] cap_data;
  logic [NUM_FINGERS-1:0]    cap_mask;
  logic [3:0]                cap_code;
  logic                      cap_pilot;
  logic                      cap_first;
  logic                      cap_skip;
  logic [1:0]                cap_div;

  rake_deskew #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_deskew (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid),
    .wr_finger (wr_finger),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_valid  (rd_valid),
    .rd_addr   (rd_addr),
    .rd_mask   (rd_mask),
    .rd_code   (rd_code),
    .rd_pilot  (rd_pilot),
    .rd_first  (rd_first),
    .rd_skip   (rd_skip),
    .div_mode  (div_mode),
    .cap_valid (cap_valid),
    .cap_data  (cap_data),
    .cap_mask  (cap_mask),
    .cap_code  (cap_code),
    .cap_pilot (cap_pilot),
    .cap_first (cap_first),
    .cap_skip  (cap_skip),
    .cap_div   (cap_div)
  );

  // channel estimator
  logic [NUM_FINGERS*24-1:0] est_h1;
  logic [NUM_FINGERS*24-1:0] est_h2;
  logic                      est_done;

  rake_chest #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_chest (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .cpich_valid  (cpich_valid),
    .cpich_finger (cpich_finger),
    .cpich_phase  (cpich_phase),
    .cpich_data   (cpich_data),
    .finger_en    (finger_en),
    .filter_shift (filter_shift),
    .slot_pulse   (slot_pulse),
    .est_h1       (est_h1),
    .est_h2       (est_h2),
    .est_done     (est_done)
  );

  // lanes
  logic [NUM_FINGERS*42-1:0] lane_product;

  for (genvar f = 0; f < NUM_FINGERS; f++) begin : g_lane
    rake_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_sync_n),
      .scan_en      (scan_en),
      .cap_valid    (cap_valid),
      .cap_data     (cap_data[f*32 +: 32]),
      .cap_mask     (cap_mask[f]),
      .est_h1       (est_h1[f*24 +: 24]),
      .est_h2       (est_h2[f*24 +: 24]),
      .div_mode     (cap_div),
      .lane_product (lane_product[f*42 +: 42])
    );
  end

  // combiner and east port
  logic [47:0] ver_sum;
  logic        ver_acc;
  logic        ver_start;
  logic        ver_decide;
  logic        ver_close;
  logic        ver_void;
  logic [1:0]  ver_pattern;

  rake_combiner #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_combiner (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .cap_valid       (cap_valid),
    .cap_code        (cap_code),
    .cap_pilot       (cap_pilot),
    .cap_first       (cap_first),
    .cap_skip        (cap_skip),
    .lane_product    (lane_product),
    .div_mode        (cap_div),
    .out_shift       (out_shift),
    .hs_pairs        (hs_pairs),
    .dpch_pairs      (dpch_pairs),
    .dpch_start_slot (dpch_start_slot),
    .pilot_pairs_m1  (pilot_pairs_m1),
    .pilot2          (pilot2),
    .w2_ver          (w2_ver),
    .ver_sum         (ver_sum),
    .ver_acc         (ver_acc),
    .ver_start       (ver_start),
    .ver_decide      (ver_decide),
    .ver_close       (ver_close),
    .ver_void        (ver_void),
    .ver_pattern     (ver_pattern),
    .comb_valid      (comb_valid),
    .comb_data       (comb_data),
    .comb_code       (comb_code),
    .comb_ready      (comb_ready),
    .credit_return   (credit_return)
  );

  // weight unit
  rake_weight #(
    .NUM_FINGERS (NUM_FINGERS)
  ) u_weight (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .est_h1      (est_h1),
    .est_h2      (est_h2),
    .est_done    (est_done),
    .finger_en   (finger_en),
    .slot_number (slot_number),
    .slot_loaded (slot_loaded),
    .slot_load   (slot_load),
    .dpch_start  (code_start[15]),
    .div_mode    (div_mode),
    .ver_sum     (ver_sum),
    .ver_acc     (ver_acc),
    .ver_start   (ver_start),
    .ver_decide  (ver_decide),
    .ver_close   (ver_close),
    .ver_void    (ver_void),
    .ver_pattern (ver_pattern),
    .fbi_bit     (fbi_bit),
    .fbi_valid   (fbi_valid),
    .w2_req      (w2_req),
    .w2_ver      (w2_ver),
    .fbi_last    (fbi_last)
  );

endmodule

// Ananas-TRG segment trigger

module ananas_trg #(
  parameter int CENTROID_UNITS = 4,
`ifdef ANANAS_TRG_FINAL
  parameter bit FIT_QUALITY = 1'b1
`else
  parameter bit FIT_QUALITY = 1'b0
`endif
) (
  // Clocks, resets and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // Pad frames
  input  logic [319:0] pad_data,
  input  logic [7:0]   pad_valid,
  input  logic         pad_sof,

  // Strip stream
  input  logic [7:0]   strip_valid,
  input  logic [55:0]  strip_group,
  input  logic [191:0] strip_charge,
  input  logic [95:0]  strip_bcid,

  // Candidate
  output logic         cand_valid,
  output logic [53:0]  cand_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // Core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // Configuration
  logic [7:0]  layer_enable;
  logic [7:0]  strip_enable;
  logic [5:0]  min_charge;
  logic [3:0]  min_layers;
  logic [11:0] ip_scale;
  logic [6:0]  window;
  logic [7:0]  quality_max;

  // APB handshake
  logic        req_level;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack_level;
  logic [31:0] ack_rdata;
  logic        ack_error;

  // Band map host port
  logic        bm_req;
  logic        bm_write;
  logic [7:0]  bm_addr;
  logic [63:0] bm_wdata;
  logic        bm_ack;
  logic [63:0] bm_rdata;

  // Counter events
  logic        masked_event;
  logic        parity_event;
  logic [7:0]  parity_tower;
  logic        event_cand;
  logic        event_few_layers;
  logic        event_window;
  logic        event_quality;
  logic [7:0]  strip_drop;

  // Pad receivers
  logic [95:0]  word_bcid;
  logic [7:0]   frame_end;
  logic [7:0]   pass_e1;
  logic [95:0]  bcid_e1;
  logic [767:0] hits;
  logic [7:0]   done_e1;

  for (genvar layer = 0; layer < 8; layer++) begin : u_pad
    pad_frame u_frame (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .pad_word     (pad_data[40*layer +: 40]),
      .pad_valid    (pad_valid[layer]),
      .pad_sof      (pad_sof),
      .layer_enable (layer_enable[layer]),
      .word_bcid    (word_bcid[12*layer +: 12]),
      .frame_end    (frame_end[layer]),
      .pass_e1      (pass_e1[layer]),
      .bcid_e1      (bcid_e1[12*layer +: 12]),
      .hits         (hits[96*layer +: 96]),
      .done_e1      (done_e1[layer])
    );
  end

  // BCID vote
  logic        frame_e2;
  logic        valid_e2;
  logic [11:0] bcid_e2;
  logic [7:0]  mask_e2;

  bcid_vote u_vote (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .word_bcid    (word_bcid),
    .frame_end    (frame_end[0]),
    .pass_e1      (pass_e1),
    .bcid_e1      (bcid_e1),
    .done_e1      (done_e1[0]),
    .layer_enable (layer_enable),
    .frame_e2     (frame_e2),
    .valid_e2     (valid_e2),
    .bcid_e2      (bcid_e2),
    .mask_e2      (mask_e2),
    .masked_event (masked_event)
  );

  // Majority in both quadruplets
  logic [191:0] pivot_fire;
  logic [191:0] confirm_fire;

  quad_majority u_majority_pivot (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .valid_e2 (valid_e2),
    .hits    (hits[383:0]),
    .mask    (mask_e2[3:0]),
    .fire_e3 (pivot_fire)
  );

  quad_majority u_majority_confirm (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .valid_e2 (valid_e2),
    .hits    (hits[767:384]),
    .mask    (mask_e2[7:4]),
    .fire_e3 (confirm_fire)
  );

  // Match and selection
  logic        valid_e6;
  logic [11:0] bcid_e6;
  logic        found_e6;
  logic [7:0]  tower_e6;

  tower_select u_select (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .pivot_fire   (pivot_fire),
    .confirm_fire (confirm_fire),
    .valid_e2     (valid_e2),
    .bcid_e2      (bcid_e2),
    .valid_e6     (valid_e6),
    .bcid_e6      (bcid_e6),
    .found_e6     (found_e6),
    .tower_e6     (tower_e6)
  );

  // Band map
  logic [63:0] word_e9;

  band_map u_band_map (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .read_e6   (valid_e6 & found_e6),
    .tower_e6  (tower_e6),
    .word_e9   (word_e9),
    .bm_req    (bm_req),
    .bm_write  (bm_write),
    .bm_addr   (bm_addr),
    .bm_wdata  (bm_wdata),
    .bm_ack    (bm_ack),
    .bm_rdata  (bm_rdata)
  );

  // Fetch sequencer
  logic        read_start;
  logic [47:0] first_group;
  logic [1:0]  read_slot;
  logic [7:0]  read_tag;
  logic        fetch_zero_e10;
  logic        slot_e10;
  logic        clear_valid;
  logic [1:0]  clear_slot;
  logic        clear_all;
  logic        window_s_valid;
  logic [11:0] window_s_bcid;
  logic        window_c_valid;
  logic [11:0] window_c_bcid;
  logic        go_e10;
  logic        valid_e10;
  logic [11:0] bcid_e10;
  logic [7:0]  band_e10;
  logic [5:0]  phi_e10;
  logic        go_e15;

  fetch_ctrl u_fetch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_e2       (frame_e2),
    .valid_e6       (valid_e6),
    .bcid_e6        (bcid_e6),
    .found_e6       (found_e6),
    .tower_e6       (tower_e6),
    .word_e9        (word_e9),
    .read_start     (read_start),
    .first_group    (first_group),
    .read_slot      (read_slot),
    .read_tag       (read_tag),
    .fetch_zero_e10 (fetch_zero_e10),
    .slot_e10       (slot_e10),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .clear_all      (clear_all),
    .window_s_valid (window_s_valid),
    .window_s_bcid  (window_s_bcid),
    .window_c_valid (window_c_valid),
    .window_c_bcid  (window_c_bcid),
    .go_e10         (go_e10),
    .parity_event   (parity_event),
    .parity_tower   (parity_tower),
    .bcid_e10       (bcid_e10),
    .band_e10       (band_e10),
    .phi_e10        (phi_e10),
    .valid_e10      (valid_e10),
    .go_e15         (go_e15)
  );

  // Charge buffers
  logic [575:0] strips_e15;
  logic [47:0]  first_group_e15;

  for (genvar layer = 0; layer < 8; layer++) begin : u_charge
    charge_buffer u_buffer (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .strip_valid     (strip_valid[layer]),
      .strip_group     (strip_group[7*layer +: 7]),
      .strip_charge    (strip_charge[24*layer +: 24]),
      .strip_bcid      (strip_bcid[12*layer +: 12]),
      .window_s_valid  (window_s_valid),
      .window_s_bcid   (window_s_bcid),
      .window_c_valid  (window_c_valid),
      .window_c_bcid   (window_c_bcid),
      .read_start      (read_start),
      .first_group     (first_group[6*layer +: 6]),
      .read_slot       (read_slot),
      .read_tag        (read_tag),
      .fetch_zero_e10  (fetch_zero_e10),
      .clear_valid     (clear_valid),
      .clear_slot      (clear_slot),
      .clear_all       (clear_all),
      .strips_e15      (strips_e15[72*layer +: 72]),
      .first_group_e15 (first_group_e15[6*layer +: 6]),
      .strip_drop      (strip_drop[layer])
    );
  end

  // Centroid units, the first CENTROID_UNITS layers first and the rest one cycle later
  logic [7:0]  centroid_valid;
  logic [95:0] centroid_position;
  logic [CENTROID_UNITS-1:0] centroid_go_e20;

  for (genvar unit = 0; unit < CENTROID_UNITS; unit++) begin : u_centroid
    localparam int LAYER_A = unit;
    localparam int LAYER_B = unit + CENTROID_UNITS;
    localparam bit SHARED = (LAYER_B < 8);
    localparam int SOURCE_B = SHARED ? LAYER_B : LAYER_A;

    logic        valid_b;
    logic [11:0] position_b;

    centroid #(
      .SHARED (SHARED)
    ) u_unit (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .go            (go_e15),
      .strips_a      (strips_e15[72*LAYER_A +: 72]),
      .first_group_a (first_group_e15[6*LAYER_A +: 6]),
      .enable_a      (strip_enable[LAYER_A]),
      .strips_b      (strips_e15[72*SOURCE_B +: 72]),
      .first_group_b (first_group_e15[6*SOURCE_B +: 6]),
      .enable_b      (strip_enable[SOURCE_B]),
      .min_charge    (min_charge),
      .valid_a       (centroid_valid[LAYER_A]),
      .position_a    (centroid_position[12*LAYER_A +: 12]),
      .valid_b       (valid_b),
      .position_b    (position_b),
      .go_e20        (centroid_go_e20[unit])
    );

    if (SHARED) begin : u_second
      assign centroid_valid[LAYER_B] = valid_b;
      assign centroid_position[12*LAYER_B +: 12] = position_b;
    end
  end

  // Token to the fit
  logic go_e20;

  assign go_e20 = centroid_go_e20[0];

  // Track fit
  logic        fit_ok;
  logic [11:0] position_e28;
  logic [11:0] slope_e28;
  logic        go_e28;
  logic [7:0]  used_e28;
  logic [95:0] centroid_e28;

  track_fit #(
    .FIT_QUALITY (FIT_QUALITY)
  ) u_fit (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .go_e20       (go_e20),
    .valid        (centroid_valid),
    .position     (centroid_position),
    .min_layers   (min_layers),
    .fit_ok       (fit_ok),
    .position_e28 (position_e28),
    .slope_e28    (slope_e28),
    .go_e28       (go_e28),
    .used_e28     (used_e28),
    .centroid_e28 (centroid_e28)
  );

  // IP-pointing window
  logic       window_ok;
  logic [7:0] angle_e29;
  logic       go_e29;

  ip_window u_window (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .go_e28       (go_e28),
    .position_e28 (position_e28),
    .slope_e28    (slope_e28),
    .ip_scale     (ip_scale),
    .window       (window),
    .window_ok    (window_ok),
    .angle_e29    (angle_e29),
    .go_e29       (go_e29)
  );

  // Fit quality, final revision only
  logic [7:0] quality_e31;
  logic       quality_ok;

  if (FIT_QUALITY) begin : u_quality_stage
    fit_quality u_quality (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .go_e28       (go_e28),
      .position_e28 (position_e28),
      .slope_e28    (slope_e28),
      .used_e28     (used_e28),
      .centroid_e28 (centroid_e28),
      .quality_max  (quality_max),
      .quality_e31  (quality_e31),
      .quality_ok   (quality_ok)
    );
  end else begin : u_no_quality
    assign quality_e31 = 8'd0;
    assign quality_ok = 1'b1;
  end

  // Candidate output
  cand_out #(
    .FIT_QUALITY (FIT_QUALITY)
  ) u_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .valid_e10        (valid_e10),
    .go_e10           (go_e10),
    .bcid_e10         (bcid_e10),
    .band_e10         (band_e10),
    .phi_e10          (phi_e10),
    .fit_ok           (fit_ok),
    .position_e28     (position_e28),
    .window_ok        (window_ok),
    .angle_e29        (angle_e29),
    .quality_e31      (quality_e31),
    .quality_ok       (quality_ok),
    .cand_valid       (cand_valid),
    .cand_data        (cand_data),
    .event_cand       (event_cand),
    .event_few_layers (event_few_layers),
    .event_window     (event_window),
    .event_quality    (event_quality)
  );

  // APB slave
  apb_slave #(
    .FIT_QUALITY (FIT_QUALITY)
  ) u_apb (
    .apb_clk     (apb_clk),
    .scan_en     (scan_en),
    .apb_rst_n   (apb_rst_n),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req_level   (req_level),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack_level   (ack_level),
    .ack_rdata   (ack_rdata),
    .ack_error   (ack_error)
  );

  // Configuration and counters
  cfg_regs #(
    .FIT_QUALITY (FIT_QUALITY)
  ) u_cfg (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n_raw        (rst_n),
    .test_mode        (test_mode),
    .rst_n            (core_rst_n),
    .req_level        (req_level),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .ack_level        (ack_level),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .bm_req           (bm_req),
    .bm_write         (bm_write),
    .bm_addr          (bm_addr),
    .bm_wdata         (bm_wdata),
    .bm_ack           (bm_ack),
    .bm_rdata         (bm_rdata),
    .masked_event     (masked_event),
    .parity_event     (parity_event),
    .parity_tower     (parity_tower),
    .event_cand       (event_cand),
    .event_few_layers (event_few_layers),
    .event_window     (event_window),
    .event_quality    (event_quality),
    .strip_drop       (strip_drop),
    .layer_enable     (layer_enable),
    .strip_enable     (strip_enable),
    .min_charge       (min_charge),
    .min_layers       (min_layers),
    .ip_scale         (ip_scale),
    .window           (window),
    .quality_max      (quality_max),
    .parity_flip      (),
    .tmr_mismatch     ()
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule

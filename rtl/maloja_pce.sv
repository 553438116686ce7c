// Maloja-PCE top level

module maloja_pce (
    // core clock, reset and test
    input  logic         clk_core,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // baseband timing
    output logic         bb_clk,
    output logic         bb_slot,

    // baseband uplink
    input  logic [63:0]  bb_ul_tdata,
    input  logic [1:0]   bb_ul_tdest,
    input  logic         bb_ul_tuser,
    input  logic         bb_ul_tvalid,
    output logic         bb_ul_tready,

    // baseband downlink
    output logic [63:0]  bb_dl_tdata,
    output logic [1:0]   bb_dl_tdest,
    output logic         bb_dl_tuser,
    output logic         bb_dl_tvalid,
    input  logic         bb_dl_tready,

    // configuration
    input  logic [31:0]  cfg_data,
    input  logic         cfg_last,
    input  logic         cfg_valid,
    output logic         cfg_ready,
    output logic [31:0]  cfg_rsp_data,
    output logic         cfg_rsp_valid,
    input  logic         cfg_rsp_ready,

    // RF transceiver
    input  logic         clk_rf,
    input  logic         rf_rst_n,
    input  logic [127:0] rf_dl_data,
    input  logic         rf_dl_valid,
    output logic [127:0] rf_ul_data,
    output logic         rf_ul_valid,

    // GNSS fix link
    input  logic         clk_gnss,
    input  logic         gnss_rst_n,
    input  logic [31:0]  gnss_data,
    input  logic         gnss_last,
    input  logic         gnss_valid,
    output logic         gnss_ready
);

  import maloja_pkg::*;

  // resets and divider
  logic       rst_core;
  logic       rst_port;
  logic       rst_uplink;
  logic       rst_downlink;
  logic       rst_orbit;
  logic       rst_slot;
  logic       rst_config;
  logic       rst_fifos;
  logic       rst_rf_uplink;
  logic       rst_rf_downlink;
  logic       rst_rf_fifos;
  logic       rst_rf;
  logic       rst_gnss;
  logic       rst_rf_core;
  logic       rst_core_rf;
  logic       rst_gnss_core;
  logic       rst_core_gnss;
  logic [1:0] div_phase;
  logic       en_div2;
  logic       en_div4;

  clocks_resets u_clocks (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_rf        (clk_rf),
    .rf_rst_n      (rf_rst_n),
    .clk_gnss      (clk_gnss),
    .gnss_rst_n    (gnss_rst_n),
    .test_mode     (test_mode),
    .rst_core      (rst_core),
    .rst_port      (rst_port),
    .rst_uplink    (rst_uplink),
    .rst_downlink  (rst_downlink),
    .rst_orbit     (rst_orbit),
    .rst_slot      (rst_slot),
    .rst_config    (rst_config),
    .rst_fifos     (rst_fifos),
    .rst_rf_uplink (rst_rf_uplink),
    .rst_rf_downlink (rst_rf_downlink),
    .rst_rf_fifos  (rst_rf_fifos),
    .rst_rf        (rst_rf),
    .rst_gnss      (rst_gnss),
    .rst_rf_core   (rst_rf_core),
    .rst_core_rf   (rst_core_rf),
    .rst_gnss_core (rst_gnss_core),
    .rst_core_gnss (rst_core_gnss),
    .div_phase     (div_phase),
    .en_div2       (en_div2),
    .en_div4       (en_div4),
    .bb_clk        (bb_clk)
  );

  // configuration
  config_t                 cfg;
  logic [2*CORR_TAPS-1:0]  sync_taps;
  logic [STATUS_BITS-1:0]  events;
  logic                    eph_req_toggle;
  logic                    eph_write;
  logic [8:0]              eph_address;
  logic [63:0]             eph_wdata;
  logic                    eph_ack_toggle;
  logic [63:0]             eph_rdata;
  logic [43:0]             adv_report;
  logic [31:0]             range_rate;
  corr_word_t              computed_words [4];
  logic [31:0]             gnss_fix [4];
  logic [15:0]             gnss_drops;
  logic [15:0]             resid_t [2];
  logic [15:0]             resid_f [2];
  logic [1:0]              resid_valid;
  logic [15:0]             peak_index [4];
  logic [15:0]             peak_mag [4];

  config_port u_config (
    .clk_core       (clk_core),
    .en_div2        (en_div2),
    .test_mode      (test_mode),
    .rst_core       (rst_config),
    .rst_port       (rst_port),
    .cfg_data       (cfg_data),
    .cfg_last       (cfg_last),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_rsp_data   (cfg_rsp_data),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_ready  (cfg_rsp_ready),
    .cfg            (cfg),
    .sync_taps      (sync_taps),
    .events         (events),
    .adv_report     (adv_report),
    .range_rate     (range_rate),
    .computed_words (computed_words),
    .gnss_fix       (gnss_fix),
    .gnss_drops     (gnss_drops),
    .resid_t        (resid_t),
    .resid_f        (resid_f),
    .peak_index     (peak_index),
    .peak_mag       (peak_mag),
    .eph_req_toggle (eph_req_toggle),
    .eph_write      (eph_write),
    .eph_address    (eph_address),
    .eph_wdata      (eph_wdata),
    .eph_ack_toggle (eph_ack_toggle),
    .eph_rdata      (eph_rdata)
  );

  // slot controller
  logic       strobe;
  logic       prop_start_toggle;
  logic       prop_done_toggle;
  corr_word_t prop_words [4];
  logic [15:0] prop_resid_t [2];
  logic [15:0] prop_resid_f [2];
  logic [1:0]  prop_resid_fresh;
  corr_word_t ul_word [2];
  logic [1:0] ul_word_valid;
  logic [1:0] ul_word_pop;
  corr_word_t dl_word [2];
  logic [1:0] dl_word_fresh;
  logic       ev_dl_late;
  logic       ev_prop_late;

  slot_controller u_slot (
    .clk_core         (clk_core),
    .en_div2          (en_div2),
    .test_mode        (test_mode),
    .rst_core         (rst_slot),
    .div_phase        (div_phase),
    .slot_period      (cfg.slot_period),
    .strobe           (strobe),
    .bb_slot          (bb_slot),
    .prop_start_toggle(prop_start_toggle),
    .prop_done_toggle (prop_done_toggle),
    .prop_words       (prop_words),
    .resid_t          (resid_t),
    .resid_f          (resid_f),
    .resid_valid      (resid_valid),
    .prop_resid_t     (prop_resid_t),
    .prop_resid_f     (prop_resid_f),
    .prop_resid_fresh (prop_resid_fresh),
    .ul_word          (ul_word),
    .ul_word_valid    (ul_word_valid),
    .ul_word_pop      (ul_word_pop),
    .dl_word          (dl_word),
    .dl_word_fresh    (dl_word_fresh),
    .ev_dl_late       (ev_dl_late),
    .ev_prop_late     (ev_prop_late)
  );

  // orbit propagator
  orbit_propagator u_orbit (
    .clk_core         (clk_core),
    .en_div4          (en_div4),
    .test_mode        (test_mode),
    .rst_core         (rst_orbit),
    .clk_gnss         (clk_gnss),
    .rst_gnss         (rst_gnss),
    .rst_gnss_core    (rst_gnss_core),
    .rst_core_gnss    (rst_core_gnss),
    .gnss_data        (gnss_data),
    .gnss_last        (gnss_last),
    .gnss_valid       (gnss_valid),
    .gnss_ready       (gnss_ready),
    .cfg              (cfg),
    .start_toggle     (prop_start_toggle),
    .done_toggle      (prop_done_toggle),
    .words            (prop_words),
    .resid_t          (prop_resid_t),
    .resid_f          (prop_resid_f),
    .resid_fresh      (prop_resid_fresh),
    .eph_req_toggle   (eph_req_toggle),
    .eph_write        (eph_write),
    .eph_address      (eph_address),
    .eph_wdata        (eph_wdata),
    .eph_ack_toggle   (eph_ack_toggle),
    .eph_rdata        (eph_rdata),
    .adv_report       (adv_report),
    .range_rate       (range_rate),
    .computed_words   (computed_words),
    .gnss_fix         (gnss_fix),
    .gnss_drops       (gnss_drops)
  );

  // sample FIFOs and RF side
  logic        ul_wr_valid;
  logic [1:0]  ul_wr_stream;
  logic [63:0] ul_wr_data;
  logic        ul_wr_first;
  logic [7:0]  ul_wr_advance;
  logic [7:0]  ul_level;
  logic [3:0]  dl_nonempty;
  logic        dl_rd_en;
  logic [1:0]  dl_rd_stream;
  logic [63:0] dl_rd_data;
  logic        ev_adv_clamp;
  logic        ev_ul_underrun;
  logic        ev_dl_overflow;

  sample_fifos u_fifos (
    .clk_core       (clk_core),
    .en_div2        (en_div2),
    .test_mode      (test_mode),
    .clk_rf         (clk_rf),
    .rst_core       (rst_fifos),
    .rst_rf         (rst_rf),
    .rst_rf_core    (rst_rf_fifos),
    .rst_core_rf    (rst_core_rf),
    .ul_wr_valid    (ul_wr_valid),
    .ul_wr_stream   (ul_wr_stream),
    .ul_wr_data     (ul_wr_data),
    .ul_wr_first    (ul_wr_first),
    .ul_wr_advance  (ul_wr_advance),
    .ul_level       (ul_level),
    .dl_nonempty    (dl_nonempty),
    .dl_rd_en       (dl_rd_en),
    .dl_rd_stream   (dl_rd_stream),
    .dl_rd_data     (dl_rd_data),
    .rf_dl_data     (rf_dl_data),
    .rf_dl_valid    (rf_dl_valid),
    .rf_ul_data     (rf_ul_data),
    .rf_ul_valid    (rf_ul_valid),
    .ev_adv_clamp   (ev_adv_clamp),
    .ev_ul_underrun (ev_ul_underrun),
    .ev_dl_overflow (ev_dl_overflow)
  );

  // uplink corrector
  logic [1:0] ev_ul_late;
  logic       ev_adv_range;
  logic       ev_interleave;

  ul_corrector u_uplink (
    .clk_core      (clk_core),
    .en_div2       (en_div2),
    .test_mode     (test_mode),
    .rst_core      (rst_uplink),
    .rst_port      (rst_port),
    .rst_rf_core   (rst_rf_uplink),
    .div_phase     (div_phase),
    .bb_ul_tdata   (bb_ul_tdata),
    .bb_ul_tdest   (bb_ul_tdest),
    .bb_ul_tuser   (bb_ul_tuser),
    .bb_ul_tvalid  (bb_ul_tvalid),
    .bb_ul_tready  (bb_ul_tready),
    .ul_word       (ul_word),
    .ul_word_valid (ul_word_valid),
    .ul_word_pop   (ul_word_pop),
    .ul_wr_valid   (ul_wr_valid),
    .ul_wr_stream  (ul_wr_stream),
    .ul_wr_data    (ul_wr_data),
    .ul_wr_first   (ul_wr_first),
    .ul_wr_advance (ul_wr_advance),
    .ul_level      (ul_level),
    .ev_ul_late    (ev_ul_late),
    .ev_adv_range  (ev_adv_range),
    .ev_interleave (ev_interleave)
  );

  // downlink tracker
  dl_tracker u_downlink (
    .clk_core      (clk_core),
    .en_div2       (en_div2),
    .test_mode     (test_mode),
    .rst_core      (rst_downlink),
    .rst_port      (rst_port),
    .rst_rf_core   (rst_rf_downlink),
    .div_phase     (div_phase),
    .strobe        (strobe),
    .dl_word       (dl_word),
    .dl_word_fresh (dl_word_fresh),
    .sync_taps     (sync_taps),
    .dl_nonempty   (dl_nonempty),
    .dl_rd_en      (dl_rd_en),
    .dl_rd_stream  (dl_rd_stream),
    .dl_rd_data    (dl_rd_data),
    .bb_dl_tdata   (bb_dl_tdata),
    .bb_dl_tdest   (bb_dl_tdest),
    .bb_dl_tuser   (bb_dl_tuser),
    .bb_dl_tvalid  (bb_dl_tvalid),
    .bb_dl_tready  (bb_dl_tready),
    .resid_t       (resid_t),
    .resid_f       (resid_f),
    .resid_valid   (resid_valid),
    .peak_index    (peak_index),
    .peak_mag      (peak_mag)
  );

  // status events
  assign events[ST_UL_LATE_A]   = ev_ul_late[0];
  assign events[ST_UL_LATE_B]   = ev_ul_late[1];
  assign events[ST_DL_LATE]     = ev_dl_late;
  assign events[ST_ADV_CLAMP]   = ev_adv_clamp;
  assign events[ST_ADV_RANGE]   = ev_adv_range;
  assign events[ST_DL_OVERFLOW] = ev_dl_overflow;
  assign events[ST_UL_UNDERRUN] = ev_ul_underrun;
  assign events[ST_INTERLEAVE]  = ev_interleave;
  assign events[ST_PROP_LATE]   = ev_prop_late;

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule

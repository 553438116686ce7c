// Downlink tracker

module dl_tracker
  import maloja_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   en_div2,
  input  logic                   test_mode,
  input  logic                   rst_core,
  input  logic                   rst_port,
  input  logic                   rst_rf_core,
  input  logic [1:0]             div_phase,
  input  logic                   strobe,
  input  corr_word_t             dl_word [2],
  input  logic [1:0]             dl_word_fresh,
  input  logic [2*CORR_TAPS-1:0] sync_taps,
  input  logic [3:0]             dl_nonempty,
  output logic                   dl_rd_en,
  output logic [1:0]             dl_rd_stream,
  input  logic [63:0]            dl_rd_data,
  output logic [63:0]            bb_dl_tdata,
  output logic [1:0]             bb_dl_tdest,
  output logic                   bb_dl_tuser,
  output logic                   bb_dl_tvalid,
  input  logic                   bb_dl_tready,
  output logic [15:0]            resid_t [2],
  output logic [15:0]            resid_f [2],
  output logic [1:0]             resid_valid,
  output logic [15:0]            peak_index [4],
  output logic [15:0]            peak_mag [4]
);

  localparam int HALF_WIDTH = 10 + $clog2(CORR_TAPS / 2);

  // clk_div2 at the FIFO read side and at the baseband port
  logic clk_div2_read;
  logic clk_div2_output;

  clock_gate u_div2_gate_read (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (clk_div2_read)
  );

  clock_gate u_div2_gate_output (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (clk_div2_output)
  );

  // FIFO read schedule
  logic        buffer_pop;
  logic        read_first;
  logic [1:0]  read_epoch;
  logic [1:0]  slot_epoch;
  logic        read_load;
  logic [31:0] read_frequency;
  logic [31:0] read_rate;

  dl_read_schedule u_schedule (
    .clk_core       (clk_core),
    .clk_div2       (clk_div2_read),
    .rst_core       (rst_core),
    .rst_rf_core    (rst_rf_core),
    .strobe         (strobe),
    .dl_word        (dl_word),
    .dl_word_fresh  (dl_word_fresh),
    .dl_nonempty    (dl_nonempty),
    .buffer_pop     (buffer_pop),
    .dl_rd_en       (dl_rd_en),
    .dl_rd_stream   (dl_rd_stream),
    .read_first     (read_first),
    .read_epoch     (read_epoch),
    .slot_epoch     (slot_epoch),
    .read_load      (read_load),
    .read_frequency (read_frequency),
    .read_rate      (read_rate)
  );

  // derotator
  logic               sample_valid;
  logic [1:0]         sample_stream;
  logic               sample_first;
  logic [1:0]         sample_epoch;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               beat_valid;
  logic [1:0]         beat_stream;
  logic               beat_first;
  logic [63:0]        beat_data;

  dl_derotator u_derotator (
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .rst_rf_core    (rst_rf_core),
    .div_phase      (div_phase),
    .dl_rd_en       (dl_rd_en),
    .dl_rd_stream   (dl_rd_stream),
    .read_first     (read_first),
    .read_epoch     (read_epoch),
    .read_load      (read_load),
    .read_frequency (read_frequency),
    .read_rate      (read_rate),
    .dl_rd_data     (dl_rd_data),
    .sample_valid   (sample_valid),
    .sample_stream  (sample_stream),
    .sample_first   (sample_first),
    .sample_epoch   (sample_epoch),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .beat_valid     (beat_valid),
    .beat_stream    (beat_stream),
    .beat_first     (beat_first),
    .beat_data      (beat_data)
  );

  // baseband output
  dl_output_stage u_output (
    .clk_div2     (clk_div2_output),
    .rst_core     (rst_core),
    .rst_port     (rst_port),
    .rst_rf_core  (rst_rf_core),
    .beat_valid   (beat_valid),
    .beat_stream  (beat_stream),
    .beat_first   (beat_first),
    .beat_data    (beat_data),
    .buffer_pop   (buffer_pop),
    .bb_dl_tdata  (bb_dl_tdata),
    .bb_dl_tdest  (bb_dl_tdest),
    .bb_dl_tuser  (bb_dl_tuser),
    .bb_dl_tvalid (bb_dl_tvalid),
    .bb_dl_tready (bb_dl_tready)
  );

  // correlator
  logic [3:0]                   corr_valid;
  logic [1:0]                   corr_stream;
  logic                         corr_first;
  logic [1:0]                   corr_epoch;
  logic [15:0]                  corr_magnitude;
  logic signed [HALF_WIDTH-1:0] corr_c1_i;
  logic signed [HALF_WIDTH-1:0] corr_c1_q;
  logic signed [HALF_WIDTH-1:0] corr_c2_i;
  logic signed [HALF_WIDTH-1:0] corr_c2_q;

  dl_correlator #(
    .TAPS (CORR_TAPS)
  ) u_correlator (
    .clk            (clk_core),
    .rst            (rst_core),
    .test_mode      (test_mode),
    .sample_valid   (sample_valid),
    .sample_stream  (sample_stream),
    .sample_first   (sample_first),
    .sample_epoch   (sample_epoch),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sync_taps      (sync_taps),
    .corr_valid     (corr_valid),
    .corr_stream    (corr_stream),
    .corr_first     (corr_first),
    .corr_epoch     (corr_epoch),
    .corr_magnitude (corr_magnitude),
    .corr_c1_i      (corr_c1_i),
    .corr_c1_q      (corr_c1_q),
    .corr_c2_i      (corr_c2_i),
    .corr_c2_q      (corr_c2_q)
  );

  // peak search per stream
  logic [3:0]                   close;
  logic [15:0]                  early [4];
  logic [15:0]                  late [4];
  logic signed [HALF_WIDTH-1:0] peak_c1_i [4];
  logic signed [HALF_WIDTH-1:0] peak_c1_q [4];
  logic signed [HALF_WIDTH-1:0] peak_c2_i [4];
  logic signed [HALF_WIDTH-1:0] peak_c2_q [4];

  for (genvar s = 0; s < 4; s++) begin : g_peak
    dl_peak_search #(
      .WIDTH (HALF_WIDTH)
    ) u_peak (
      .clk        (clk_core),
      .rst        (rst_core),
      .valid      (corr_valid[s]),
      .first      (corr_first),
      .magnitude  (corr_magnitude),
      .c1_i       (corr_c1_i),
      .c1_q       (corr_c1_q),
      .c2_i       (corr_c2_i),
      .c2_q       (corr_c2_q),
      .close      (close[s]),
      .early      (early[s]),
      .late       (late[s]),
      .peak_c1_i  (peak_c1_i[s]),
      .peak_c1_q  (peak_c1_q[s]),
      .peak_c2_i  (peak_c2_i[s]),
      .peak_c2_q  (peak_c2_q[s]),
      .peak_index (peak_index[s]),
      .peak_mag   (peak_mag[s])
    );
  end

  // carrier residuals
  dl_residuals #(
    .WIDTH (HALF_WIDTH)
  ) u_residuals (
    .clk         (clk_core),
    .rst         (rst_core),
    .close       (close),
    .close_epoch (corr_epoch),
    .slot_epoch  (slot_epoch),
    .early       (early),
    .late        (late),
    .peak_c1_i   (peak_c1_i),
    .peak_c1_q   (peak_c1_q),
    .peak_c2_i   (peak_c2_i),
    .peak_c2_q   (peak_c2_q),
    .resid_t     (resid_t),
    .resid_f     (resid_f),
    .resid_valid (resid_valid)
  );

endmodule

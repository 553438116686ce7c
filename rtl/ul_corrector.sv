// Uplink corrector

module ul_corrector (
  input  logic                   clk_core,
  input  logic                   en_div2,
  input  logic                   test_mode,
  input  logic                   rst_core,
  input  logic                   rst_port,
  input  logic                   rst_rf_core,
  input  logic [1:0]             div_phase,

  // baseband uplink
  input  logic [63:0]            bb_ul_tdata,
  input  logic [1:0]             bb_ul_tdest,
  input  logic                   bb_ul_tuser,
  input  logic                   bb_ul_tvalid,
  output logic                   bb_ul_tready,

  // carrier word buffers
  input  maloja_pkg::corr_word_t ul_word [2],
  input  logic [1:0]             ul_word_valid,
  output logic [1:0]             ul_word_pop,

  // uplink FIFO write side
  output logic                   ul_wr_valid,
  output logic [1:0]             ul_wr_stream,
  output logic [63:0]            ul_wr_data,
  output logic                   ul_wr_first,
  output logic [7:0]             ul_wr_advance,
  input  logic [7:0]             ul_level,

  // status events
  output logic [1:0]             ev_ul_late,
  output logic                   ev_adv_range,
  output logic                   ev_interleave
);

  import maloja_pkg::*;

  // Stage numbers count clk_core cycles from the cycle in which a sample leaves the beat
  // register. The rotator output must fall on an even stage, so that the later sample of a
  // beat ends on a clk_div2 edge.
  localparam int HISTORY_LATENCY = 3;
  localparam int FILTER_LATENCY = 13;
  localparam int STEP_LATENCY = 4;
  localparam int ROTATE_STAGE = HISTORY_LATENCY + FILTER_LATENCY;
  localparam int OUTPUT_STAGE = ROTATE_STAGE + ROTATOR_LATENCY;
  localparam int THETA_STAGE = 1 + STEP_LATENCY + 1;
  localparam int THETA_DELAY = ROTATE_STAGE - SINCOS_LATENCY - THETA_STAGE;
  localparam int TAG_DELAY = OUTPUT_STAGE - 1;

  // gate clk_div2 for ingress and FIFO write
  logic clk_div2;

  clock_gate u_div2_gate (
    .clk         (clk_core),
    .enable      (en_div2),
    .test_enable (test_mode),
    .gclk        (clk_div2)
  );

  // take beats and split them
  logic        sample_valid;
  logic [1:0]  sample_stream;
  logic        sample_tuser;
  logic        sample_first;
  logic [31:0] sample_data;
  logic        word_written;

  ul_ingress u_ingress (
    .clk_div2      (clk_div2),
    .rst_core      (rst_core),
    .rst_port      (rst_port),
    .rst_rf_core   (rst_rf_core),
    .div_phase     (div_phase),
    .bb_ul_tdata   (bb_ul_tdata),
    .bb_ul_tdest   (bb_ul_tdest),
    .bb_ul_tuser   (bb_ul_tuser),
    .bb_ul_tvalid  (bb_ul_tvalid),
    .bb_ul_tready  (bb_ul_tready),
    .ul_level      (ul_level),
    .word_written  (word_written),
    .sample_valid  (sample_valid),
    .sample_stream (sample_stream),
    .sample_tuser  (sample_tuser),
    .sample_first  (sample_first),
    .sample_data   (sample_data),
    .ev_interleave (ev_interleave)
  );

  // latch the carrier words
  logic        latched_valid;
  logic [1:0]  latched_stream;
  logic        latched_tuser;
  logic        latched_load;
  logic [15:0] latched_fraction;
  logic [7:0]  latched_advance;
  logic [8:0]  latched_retard;
  logic [31:0] latched_frequency;
  logic [31:0] latched_rate;

  ul_word_latch u_latch (
    .clk               (clk_core),
    .rst               (rst_core),
    .sample_valid      (sample_valid),
    .sample_stream     (sample_stream),
    .sample_tuser      (sample_tuser),
    .sample_first      (sample_first),
    .ul_word           (ul_word),
    .ul_word_valid     (ul_word_valid),
    .ul_word_pop       (ul_word_pop),
    .latched_valid     (latched_valid),
    .latched_stream    (latched_stream),
    .latched_tuser     (latched_tuser),
    .latched_load      (latched_load),
    .latched_fraction  (latched_fraction),
    .latched_advance   (latched_advance),
    .latched_retard    (latched_retard),
    .latched_frequency (latched_frequency),
    .latched_rate      (latched_rate),
    .ev_ul_late        (ev_ul_late),
    .ev_adv_range      (ev_adv_range)
  );

  // form the Farrow differences
  logic signed [19:0] diff3 [2];
  logic signed [19:0] diff2 [2];
  logic signed [19:0] diff1 [2];
  logic signed [18:0] centre6 [2];

  ul_farrow_history u_history (
    .clk           (clk_core),
    .rst           (rst_core),
    .sample_valid  (sample_valid),
    .sample_stream (sample_stream),
    .sample_data   (sample_data),
    .diff3         (diff3),
    .diff2         (diff2),
    .diff1         (diff1),
    .centre6       (centre6)
  );

  // interpolate I and Q
  logic [15:0]        fraction_d [1:HISTORY_LATENCY-1];
  logic signed [15:0] delayed [2];

  always_ff @(posedge clk_core) begin
    fraction_d[1] <= latched_fraction;
    for (int i = 2; i < HISTORY_LATENCY; i++) begin
      fraction_d[i] <= fraction_d[i-1];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_farrow
    ul_farrow_filter u_filter (
      .clk      (clk_core),
      .fraction (fraction_d[HISTORY_LATENCY-1]),
      .diff3    (diff3[k]),
      .diff2    (diff2[k]),
      .diff1    (diff1[k]),
      .centre6  (centre6[k]),
      .y        (delayed[k])
    );
  end

  // form adj and step
  logic        step_valid;
  logic [1:0]  step_stream;
  logic        step_load;
  logic [31:0] step_adj;
  logic [31:0] step_step;
  logic [31:0] step_frequency;
  logic [31:0] step_rate;

  ul_phase_step u_step (
    .clk           (clk_core),
    .rst           (rst_core),
    .in_valid      (latched_valid),
    .in_stream     (latched_stream),
    .in_load       (latched_load),
    .in_retard     (latched_retard),
    .in_frequency  (latched_frequency),
    .in_rate       (latched_rate),
    .out_valid     (step_valid),
    .out_stream    (step_stream),
    .out_load      (step_load),
    .out_adj       (step_adj),
    .out_step      (step_step),
    .out_frequency (step_frequency),
    .out_rate      (step_rate)
  );

  // accumulate the phase
  logic [31:0] theta;

  phase_accumulator u_accumulator (
    .clk       (clk_core),
    .rst       (rst_core),
    .valid     (step_valid),
    .stream    (step_stream),
    .load      (step_load),
    .adj       (step_adj),
    .step      (step_step),
    .frequency (step_frequency),
    .rate      (step_rate),
    .theta     (theta)
  );

  // delay the table index to meet the Farrow output
  logic [9:0] phase_index [THETA_DELAY];

  always_ff @(posedge clk_core) begin
    phase_index[0] <= theta[31:22];
    for (int i = 1; i < THETA_DELAY; i++) begin
      phase_index[i] <= phase_index[i-1];
    end
  end

  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  sine_table u_table (
    .clk    (clk_core),
    .phase  (phase_index[THETA_DELAY-1]),
    .sine   (sine),
    .cosine (cosine)
  );

  // rotate by e^(+j theta)
  logic signed [15:0] rotated_i;
  logic signed [15:0] rotated_q;

  complex_rotator #(.CONJUGATE(1'b0)) u_rotator (
    .clk    (clk_core),
    .xi     (delayed[0]),
    .xq     (delayed[1]),
    .cosine (cosine),
    .sine   (sine),
    .yi     (rotated_i),
    .yq     (rotated_q)
  );

  // carry the sample tags to the output
  logic       tag_valid [TAG_DELAY];
  logic [1:0] tag_stream [TAG_DELAY];
  logic       tag_tuser [TAG_DELAY];
  logic [7:0] tag_advance [TAG_DELAY];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      for (int i = 0; i < TAG_DELAY; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= latched_valid;
      for (int i = 1; i < TAG_DELAY; i++) begin
        tag_valid[i] <= tag_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    tag_stream[0]  <= latched_stream;
    tag_tuser[0]   <= latched_tuser;
    tag_advance[0] <= latched_advance;
    for (int i = 1; i < TAG_DELAY; i++) begin
      tag_stream[i]  <= tag_stream[i-1];
      tag_tuser[i]   <= tag_tuser[i-1];
      tag_advance[i] <= tag_advance[i-1];
    end
  end

  // pack two samples and write the FIFO
  ul_packer u_packer (
    .clk_core      (clk_core),
    .clk_div2      (clk_div2),
    .rst_core      (rst_core),
    .rst_rf_core   (rst_rf_core),
    .div_phase     (div_phase),
    .in_valid      (tag_valid[TAG_DELAY-1]),
    .in_stream     (tag_stream[TAG_DELAY-1]),
    .in_tuser      (tag_tuser[TAG_DELAY-1]),
    .in_advance    (tag_advance[TAG_DELAY-1]),
    .in_sample     ({rotated_q, rotated_i}),
    .ul_wr_valid   (ul_wr_valid),
    .ul_wr_stream  (ul_wr_stream),
    .ul_wr_data    (ul_wr_data),
    .ul_wr_first   (ul_wr_first),
    .ul_wr_advance (ul_wr_advance),
    .word_written  (word_written)
  );

endmodule

// Downlink derotator

module dl_derotator
  import maloja_pkg::*;
(
  input  logic               clk_core,
  input  logic               rst_core,
  input  logic               rst_rf_core,
  input  logic [1:0]         div_phase,
  input  logic               dl_rd_en,
  input  logic [1:0]         dl_rd_stream,
  input  logic               read_first,
  input  logic [1:0]         read_epoch,
  input  logic               read_load,
  input  logic [31:0]        read_frequency,
  input  logic [31:0]        read_rate,
  input  logic [63:0]        dl_rd_data,
  output logic               sample_valid,
  output logic [1:0]         sample_stream,
  output logic               sample_first,
  output logic [1:0]         sample_epoch,
  output logic signed [15:0] sample_i,
  output logic signed [15:0] sample_q,
  output logic               beat_valid,
  output logic [1:0]         beat_stream,
  output logic               beat_first,
  output logic [63:0]        beat_data
);

  // from the accumulator inputs to the rotator output
  localparam int TAG_DELAY = 1 + SINCOS_LATENCY + ROTATOR_LATENCY;

  // A word in flight is dropped when the RF side resets, because the FIFOs it came from are
  // emptied. The phase still steps for every word that was scheduled, so it stays predictable.
  logic flush;

  assign flush = rst_core || rst_rf_core;

  // The read decision is known one clk_div2 cycle before the FIFO read, so the phase and the
  // sine lookup start ahead of the data. Even div_phase is the first core cycle of a clk_div2 cycle.
  logic        even_cycle;
  logic        acc_valid;
  logic [1:0]  acc_stream;
  logic        acc_load;
  logic        acc_first;
  logic [1:0]  acc_epoch;
  logic        acc_lead;
  logic [31:0] acc_frequency;
  logic [31:0] acc_rate;

  assign even_cycle = !div_phase[0];

  // load the accumulator inputs, leading sample first
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      acc_valid <= 1'b0;
    end else if (even_cycle) begin
      acc_valid <= dl_rd_en;
    end
  end

  always_ff @(posedge clk_core) begin
    if (even_cycle) begin
      acc_stream    <= dl_rd_stream;
      acc_load      <= read_load;
      acc_first     <= read_first;
      acc_epoch     <= read_epoch;
      acc_lead      <= 1'b1;
      acc_frequency <= read_frequency;
      acc_rate      <= read_rate;
    end else begin
      acc_load  <= 1'b0;
      acc_first <= 1'b0;
      acc_lead  <= 1'b0;
    end
  end

  // phase and sine lookup
  logic [31:0]        theta;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  phase_accumulator u_phase (
    .clk       (clk_core),
    .rst       (rst_core),
    .valid     (acc_valid),
    .stream    (acc_stream),
    .load      (acc_load),
    .adj       (32'h0000_0000),
    .step      (acc_frequency),
    .frequency (acc_frequency),
    .rate      (acc_rate),
    .theta     (theta)
  );

  sine_table u_sine (
    .clk    (clk_core),
    .phase  (theta[31:22]),
    .sine   (sine),
    .cosine (cosine)
  );

  // capture the FIFO word one cycle after its read edge
  logic [63:0] word;

  always_ff @(posedge clk_core) begin
    if (even_cycle) begin
      word <= dl_rd_data;
    end
  end

  // split it into two samples on consecutive cycles
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;

  always_ff @(posedge clk_core) begin
    if (even_cycle) begin
      x_i <= word[47:32];
      x_q <= word[63:48];
    end else begin
      x_i <= word[15:0];
      x_q <= word[31:16];
    end
  end

  // multiply by e^(-j theta)
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;

  complex_rotator #(
    .CONJUGATE (1'b1)
  ) u_rotator (
    .clk    (clk_core),
    .xi     (x_i),
    .xq     (x_q),
    .cosine (cosine),
    .sine   (sine),
    .yi     (y_i),
    .yq     (y_q)
  );

  // sample tags beside the datapath
  logic [TAG_DELAY-1:0] tag_valid;
  logic [1:0]           tag_stream [TAG_DELAY];
  logic [TAG_DELAY-1:0] tag_first;
  logic [1:0]           tag_epoch [TAG_DELAY];
  logic [TAG_DELAY-1:0] tag_lead;

  always_ff @(posedge clk_core) begin
    if (flush) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DELAY-2:0], acc_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    tag_stream[0] <= acc_stream;
    tag_epoch[0]  <= acc_epoch;
    tag_first     <= {tag_first[TAG_DELAY-2:0], acc_first};
    tag_lead      <= {tag_lead[TAG_DELAY-2:0], acc_lead};
    for (int i = 1; i < TAG_DELAY; i++) begin
      tag_stream[i] <= tag_stream[i-1];
      tag_epoch[i]  <= tag_epoch[i-1];
    end
  end

  assign sample_valid  = tag_valid[TAG_DELAY-1];
  assign sample_stream = tag_stream[TAG_DELAY-1];
  assign sample_first  = tag_first[TAG_DELAY-1];
  assign sample_epoch  = tag_epoch[TAG_DELAY-1];
  assign sample_i      = y_i;
  assign sample_q      = y_q;

  // pack two samples into a beat
  logic [31:0] lead_sample;
  logic        lead_first;

  always_ff @(posedge clk_core) begin
    if (tag_lead[TAG_DELAY-1]) begin
      lead_sample <= {y_q, y_i};
      lead_first  <= tag_first[TAG_DELAY-1];
    end
  end

  // The beat is written on the next edge, which is always a clk_div2 edge.
  assign beat_valid  = sample_valid && !tag_lead[TAG_DELAY-1];
  assign beat_stream = sample_stream;
  assign beat_first  = lead_first;
  assign beat_data   = {y_q, y_i, lead_sample};

endmodule

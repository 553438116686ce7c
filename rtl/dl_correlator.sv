// Downlink sync correlator

module dl_correlator #(
  parameter int TAPS = 32
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_mode,
  input  logic                                   sample_valid,
  input  logic [1:0]                             sample_stream,
  input  logic                                   sample_first,
  input  logic [1:0]                             sample_epoch,
  input  logic signed [15:0]                     sample_i,
  input  logic signed [15:0]                     sample_q,
  input  logic [2*TAPS-1:0]                      sync_taps,
  output logic [3:0]                             corr_valid,
  output logic [1:0]                             corr_stream,
  output logic                                   corr_first,
  output logic [1:0]                             corr_epoch,
  output logic [15:0]                            corr_magnitude,
  output logic signed [10+$clog2(TAPS/2)-1:0]    corr_c1_i,
  output logic signed [10+$clog2(TAPS/2)-1:0]    corr_c1_q,
  output logic signed [10+$clog2(TAPS/2)-1:0]    corr_c2_i,
  output logic signed [10+$clog2(TAPS/2)-1:0]    corr_c2_q
);

  localparam int HALF       = TAPS / 2;
  localparam int LEVELS     = $clog2(HALF);
  localparam int TERM_WIDTH = 10;
  localparam int HALF_WIDTH = TERM_WIDTH + LEVELS;
  localparam int FULL_WIDTH = HALF_WIDTH + 1;
  localparam int TAG_DELAY  = 2 + LEVELS;

  // round a derotated value to 8 bits
  function automatic logic [7:0] round8(input logic [15:0] value);
    logic [16:0] sum;
    sum = {value[15], value} + 17'd128;
    round8 = (sum[16:8] == 9'h080) ? 8'h7f : sum[15:8];
  endfunction

  // Form +-a +-b with one adder, by inverting each negated operand and adding its carry.
  function automatic logic signed [TERM_WIDTH-1:0] signed_sum(input logic [7:0] a, input logic negate_a,
                                                             input logic [7:0] b, input logic negate_b);
    logic [TERM_WIDTH-1:0] a_wide;
    logic [TERM_WIDTH-1:0] b_wide;
    a_wide = {{(TERM_WIDTH-8){a[7]}}, a} ^ {TERM_WIDTH{negate_a}};
    b_wide = {{(TERM_WIDTH-8){b[7]}}, b} ^ {TERM_WIDTH{negate_b}};
    signed_sum = a_wide + b_wide + {{(TERM_WIDTH-2){1'b0}}, negate_a && negate_b, negate_a ^ negate_b};
  endfunction

  // Sum of magnitudes with one adder. Each operand comes inverted when negative, and its sign
  // adds the missing one as a carry.
  function automatic logic [15:0] magnitude_sum(input logic [FULL_WIDTH-1:0] a, input logic negative_a,
                                               input logic [FULL_WIDTH-1:0] b, input logic negative_b);
    logic [FULL_WIDTH:0] total;
    total = {1'b0, a} + {1'b0, b} + {{(FULL_WIDTH-1){1'b0}}, negative_a && negative_b, negative_a ^ negative_b};
    magnitude_sum = 16'(total);
  endfunction

  // Register the reset here, so that the core reset tree ends at one flip-flop.
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // round and shift into the stream's delay line
  logic [15:0]         rounded;
  logic [16*TAPS-1:0]  line [4];
  logic                round_valid;
  logic [1:0]          round_stream;
  logic [3:0]          round_select;
  logic                round_first;
  logic [1:0]          round_epoch;

  assign rounded = {round8(sample_q), round8(sample_i)};

  // Each delay line has its own clock gate in place of an enable multiplexer on every bit. The
  // lines have no per-bit reset either. From reset until its stream's first sample a line shifts
  // in zeros every cycle, and the reset and the time to fill the FIFOs are far longer than a line.
  for (genvar s = 0; s < 4; s++) begin : g_line
    logic               take;
    logic               started;
    logic               clk_line;
    logic [16*TAPS-1:0] history;

    assign take = sample_valid && sample_stream == 2'(s);

    always_ff @(posedge clk) begin
      if (rst_local) begin
        started <= 1'b0;
      end else if (take) begin
        started <= 1'b1;
      end
    end

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (rst_local || !started || take),
      .test_enable (test_mode),
      .gclk        (clk_line)
    );

    always_ff @(posedge clk_line) begin
      history <= {take ? rounded : 16'h0000, history[16*TAPS-1:16]};
    end

    assign line[s] = history;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    round_stream <= sample_stream;
    round_select <= 4'b0001 << sample_stream;
    round_first  <= sample_first;
    round_epoch  <= sample_epoch;
  end

  // Select the stream's line with a one-hot code and register it, because the select fans out
  // to every bit of the line.
  logic [16*TAPS-1:0] selected;
  logic [16*TAPS-1:0] window;

  always_comb begin
    selected = '0;
    for (int s = 0; s < 4; s++) begin
      selected = selected | (line[s] & {(16*TAPS){round_select[s]}});
    end
  end

  always_ff @(posedge clk) begin
    window <= selected;
  end

  // multiply by the conjugate taps, oldest sample in tap 0
  logic signed [TERM_WIDTH-1:0] c1_terms_i [HALF];
  logic signed [TERM_WIDTH-1:0] c1_terms_q [HALF];
  logic signed [TERM_WIDTH-1:0] c2_terms_i [HALF];
  logic signed [TERM_WIDTH-1:0] c2_terms_q [HALF];

  for (genvar k = 0; k < TAPS; k++) begin : g_tap
    logic [7:0] x_i;
    logic [7:0] x_q;
    logic       negative_i;
    logic       negative_q;

    assign x_i        = window[16*k+7:16*k];
    assign x_q        = window[16*k+15:16*k+8];
    assign negative_i = sync_taps[2*k];
    assign negative_q = sync_taps[2*k+1];

    if (k < HALF) begin : g_first_half
      always_ff @(posedge clk) begin
        c1_terms_i[k] <= signed_sum(x_i, negative_i, x_q, negative_q);
        c1_terms_q[k] <= signed_sum(x_q, negative_i, x_i, !negative_q);
      end
    end else begin : g_second_half
      always_ff @(posedge clk) begin
        c2_terms_i[k-HALF] <= signed_sum(x_i, negative_i, x_q, negative_q);
        c2_terms_q[k-HALF] <= signed_sum(x_q, negative_i, x_i, !negative_q);
      end
    end
  end

  // sum each half of the taps
  logic signed [HALF_WIDTH-1:0] c1_i;
  logic signed [HALF_WIDTH-1:0] c1_q;
  logic signed [HALF_WIDTH-1:0] c2_i;
  logic signed [HALF_WIDTH-1:0] c2_q;

  dl_adder_tree #(.COUNT(HALF), .WIDTH(TERM_WIDTH)) u_c1_i (.clk(clk), .terms(c1_terms_i), .sum(c1_i));
  dl_adder_tree #(.COUNT(HALF), .WIDTH(TERM_WIDTH)) u_c1_q (.clk(clk), .terms(c1_terms_q), .sum(c1_q));
  dl_adder_tree #(.COUNT(HALF), .WIDTH(TERM_WIDTH)) u_c2_i (.clk(clk), .terms(c2_terms_i), .sum(c2_i));
  dl_adder_tree #(.COUNT(HALF), .WIDTH(TERM_WIDTH)) u_c2_q (.clk(clk), .terms(c2_terms_q), .sum(c2_q));

  // delay the tags through the window, the terms and the tree
  logic [TAG_DELAY-1:0] tag_valid;
  logic [1:0]           tag_stream [TAG_DELAY];
  logic [TAG_DELAY-1:0] tag_first;
  logic [1:0]           tag_epoch [TAG_DELAY];

  always_ff @(posedge clk) begin
    if (rst_local) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_DELAY-2:0], round_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_stream[0] <= round_stream;
    tag_epoch[0]  <= round_epoch;
    tag_first     <= {tag_first[TAG_DELAY-2:0], round_first};
    for (int i = 1; i < TAG_DELAY; i++) begin
      tag_stream[i] <= tag_stream[i-1];
      tag_epoch[i]  <= tag_epoch[i-1];
    end
  end

  // full correlation, inverted when negative
  logic                         full_valid;
  logic [1:0]                   full_stream;
  logic                         full_first;
  logic [1:0]                   full_epoch;
  logic signed [FULL_WIDTH-1:0] sum_i;
  logic signed [FULL_WIDTH-1:0] sum_q;
  logic [FULL_WIDTH-1:0]        folded_i;
  logic [FULL_WIDTH-1:0]        folded_q;
  logic                         negative_i;
  logic                         negative_q;
  logic signed [HALF_WIDTH-1:0] full_c1_i;
  logic signed [HALF_WIDTH-1:0] full_c1_q;
  logic signed [HALF_WIDTH-1:0] full_c2_i;
  logic signed [HALF_WIDTH-1:0] full_c2_q;

  assign sum_i = FULL_WIDTH'(c1_i) + FULL_WIDTH'(c2_i);
  assign sum_q = FULL_WIDTH'(c1_q) + FULL_WIDTH'(c2_q);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      full_valid <= 1'b0;
    end else begin
      full_valid <= tag_valid[TAG_DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    full_stream <= tag_stream[TAG_DELAY-1];
    full_first  <= tag_first[TAG_DELAY-1];
    full_epoch  <= tag_epoch[TAG_DELAY-1];
    folded_i    <= sum_i ^ {FULL_WIDTH{sum_i[FULL_WIDTH-1]}};
    folded_q    <= sum_q ^ {FULL_WIDTH{sum_q[FULL_WIDTH-1]}};
    negative_i  <= sum_i[FULL_WIDTH-1];
    negative_q  <= sum_q[FULL_WIDTH-1];
    full_c1_i   <= c1_i;
    full_c1_q   <= c1_q;
    full_c2_i   <= c2_i;
    full_c2_q   <= c2_q;
  end

  // magnitude, with the valid flag decoded per stream for the peak search
  always_ff @(posedge clk) begin
    if (rst_local) begin
      corr_valid <= 4'b0000;
    end else begin
      corr_valid <= {3'b000, full_valid} << full_stream;
    end
  end

  always_ff @(posedge clk) begin
    corr_stream    <= full_stream;
    corr_first     <= full_first;
    corr_epoch     <= full_epoch;
    corr_magnitude <= magnitude_sum(folded_i, negative_i, folded_q, negative_q);
    corr_c1_i      <= full_c1_i;
    corr_c1_q      <= full_c1_q;
    corr_c2_i      <= full_c2_i;
    corr_c2_q      <= full_c2_q;
  end

endmodule

// Farrow history and differences

module ul_farrow_history (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,
  input  logic [1:0]         sample_stream,
  input  logic [31:0]        sample_data,

  // three cycles later, I in index 0 and Q in index 1
  output logic signed [19:0] diff3 [2],
  output logic signed [19:0] diff2 [2],
  output logic signed [19:0] diff1 [2],
  output logic signed [18:0] centre6 [2]
);

  // keep three samples per stream
  logic [31:0] older [4];
  logic [31:0] old [4];
  logic [31:0] last [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++) begin
        older[s] <= '0;
        old[s]   <= '0;
        last[s]  <= '0;
      end
    end else if (sample_valid) begin
      older[sample_stream] <= old[sample_stream];
      old[sample_stream]   <= last[sample_stream];
      last[sample_stream]  <= sample_data;
    end
  end

  // form d3, d2, d1 and 6b over three cycles
  // d3 = 3(b - c) + (d - a), d2 = 3(a + c - 2b), d1 = (6c - 2a) - (3b + d) and 6b, all modulo 2^20
  for (genvar k = 0; k < 2; k++) begin : g_component
    logic signed [19:0] a;
    logic signed [19:0] b;
    logic signed [19:0] c;
    logic signed [19:0] d;

    // read the stream history
    always_ff @(posedge clk) begin
      a <= 20'($signed(older[sample_stream][16*k +: 16]));
      b <= 20'($signed(old[sample_stream][16*k +: 16]));
      c <= 20'($signed(last[sample_stream][16*k +: 16]));
      d <= 20'($signed(sample_data[16*k +: 16]));
    end

    // form the partial sums
    logic signed [19:0] b_less_c;
    logic signed [19:0] d_less_a;
    logic signed [19:0] curve;
    logic signed [19:0] positive1;
    logic signed [19:0] negative1;
    logic signed [19:0] b_times6;

    always_ff @(posedge clk) begin
      b_less_c  <= b - c;
      d_less_a  <= d - a;
      curve     <= a + c - (b <<< 1);
      positive1 <= (c <<< 2) + (c <<< 1) - (a <<< 1);
      negative1 <= (b <<< 1) + b + d;
      b_times6  <= (b <<< 2) + (b <<< 1);
    end

    // combine
    always_ff @(posedge clk) begin
      diff3[k]   <= (b_less_c <<< 1) + b_less_c + d_less_a;
      diff2[k]   <= (curve <<< 1) + curve;
      diff1[k]   <= positive1 - negative1;
      centre6[k] <= 19'(b_times6);
    end
  end

endmodule

// Farrow history and differences

module ul_farrow_history (
  input  logic               clk,
  input  logic               rst,
  input  logic               sample_valid,
  input  logic [1:0]         sample_stream,
  input  logic [31:0]        sample_data,

  // one cycle later, I in index 0 and Q in index 1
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

  // form d3, d2, d1 and 6b
  for (genvar k = 0; k < 2; k++) begin : g_component
    logic signed [19:0] a;
    logic signed [19:0] b;
    logic signed [19:0] c;
    logic signed [19:0] d;

    assign a = 20'($signed(older[sample_stream][16*k +: 16]));
    assign b = 20'($signed(old[sample_stream][16*k +: 16]));
    assign c = 20'($signed(last[sample_stream][16*k +: 16]));
    assign d = 20'($signed(sample_data[16*k +: 16]));

    always_ff @(posedge clk) begin
      diff3[k]   <= (b <<< 1) + b - (c <<< 1) - c - a + d;
      diff2[k]   <= (a <<< 1) + a - (b <<< 2) - (b <<< 1) + (c <<< 1) + c;
      diff1[k]   <= (c <<< 2) + (c <<< 1) - (a <<< 1) - (b <<< 1) - b - d;
      centre6[k] <= 19'((b <<< 2) + (b <<< 1));
    end
  end

endmodule

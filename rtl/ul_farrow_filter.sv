// Farrow filter, one component

module ul_farrow_filter (
  input  logic               clk,
  input  logic [15:0]        fraction,
  input  logic signed [19:0] diff3,
  input  logic signed [19:0] diff2,
  input  logic signed [19:0] diff1,
  input  logic signed [18:0] centre6,
  output logic signed [15:0] y
);

  // Each Horner step multiplies by the two bytes of mu in one stage and adds the shifted
  // products to the next difference in the following stage. The next difference enters at
  // bit 16, so the sum shifted right by 16 equals h + d exactly.

  logic [15:0]        fraction_d [1:4];
  logic signed [19:0] diff2_d;
  logic signed [19:0] diff1_d [1:3];
  logic signed [18:0] centre6_d [1:5];

  // carry the operands to their stage
  always_ff @(posedge clk) begin
    fraction_d[1] <= fraction;
    diff2_d       <= diff2;
    diff1_d[1]    <= diff1;
    centre6_d[1]  <= centre6;
    for (int i = 2; i <= 4; i++) begin
      fraction_d[i] <= fraction_d[i-1];
    end
    for (int i = 2; i <= 3; i++) begin
      diff1_d[i] <= diff1_d[i-1];
    end
    for (int i = 2; i <= 5; i++) begin
      centre6_d[i] <= centre6_d[i-1];
    end
  end

  // add h3 to d2
  logic signed [28:0] low3;
  logic signed [28:0] high3;
  logic signed [39:0] sum3;
  logic signed [21:0] term3;

  always_ff @(posedge clk) begin
    low3  <= diff3 * $signed({1'b0, fraction[7:0]});
    high3 <= diff3 * $signed({1'b0, fraction[15:8]});
  end

  assign sum3 = (40'(high3) <<< 8) + 40'(low3) + (40'(diff2_d) <<< 16);

  always_ff @(posedge clk) begin
    term3 <= sum3[37:16];
  end

  // add h2 to d1
  logic signed [30:0] low2;
  logic signed [30:0] high2;
  logic signed [41:0] sum2;
  logic signed [21:0] term2;

  always_ff @(posedge clk) begin
    low2  <= term3 * $signed({1'b0, fraction_d[2][7:0]});
    high2 <= term3 * $signed({1'b0, fraction_d[2][15:8]});
  end

  assign sum2 = (42'(high2) <<< 8) + 42'(low2) + (42'(diff1_d[3]) <<< 16);

  always_ff @(posedge clk) begin
    term2 <= sum2[37:16];
  end

  // add h1 to 6b
  logic signed [30:0] low1;
  logic signed [30:0] high1;
  logic signed [41:0] sum1;
  logic signed [22:0] term1;

  always_ff @(posedge clk) begin
    low1  <= term2 * $signed({1'b0, fraction_d[4][7:0]});
    high1 <= term2 * $signed({1'b0, fraction_d[4][15:8]});
  end

  assign sum1 = (42'(high1) <<< 8) + 42'(low1) + (42'(centre6_d[5]) <<< 16);

  always_ff @(posedge clk) begin
    term1 <= sum1[38:16];
  end

  // scale by 10923 / 65536 and round
  logic signed [39:0] scaled_high;
  logic signed [39:0] scaled_low;
  logic signed [39:0] scaled;

  always_ff @(posedge clk) begin
    scaled_high <= (40'(term1) <<< 13) + (40'(term1) <<< 11) + (40'(term1) <<< 9) + (40'(term1) <<< 7);
    scaled_low  <= (40'(term1) <<< 5) + (40'(term1) <<< 3) + (40'(term1) <<< 1) + 40'(term1) + 40'sd32768;
  end

  always_ff @(posedge clk) begin
    scaled <= scaled_high + scaled_low;
  end

  // saturate
  logic signed [23:0] shifted;

  assign shifted = scaled[39:16];

  always_ff @(posedge clk) begin
    y <= (shifted > 24'sd32767) ? 16'sh7fff : (shifted < -24'sd32768) ? 16'sh8000 : shifted[15:0];
  end

endmodule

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

  // Each Horner step takes three cycles. The first forms the products by the four nibbles of mu,
  // the second adds nibble pairs and the third adds both pairs and the next difference at bit 16.
  // The step result is that sum shifted right by 16, which equals h + d exactly. The first two
  // step results keep 22 bits.
  localparam int STEPS = 3;

  // Shifted adds keep each product four rows deep.
  function automatic logic signed [27:0] times_nibble(input logic signed [22:0] value, input logic [3:0] nibble);
    logic signed [27:0] wide;
    wide = 28'(value);
    return (nibble[0] ? wide : 28'sd0) + (nibble[1] ? wide <<< 1 : 28'sd0) + (nibble[2] ? wide <<< 2 : 28'sd0)
           + (nibble[3] ? wide <<< 3 : 28'sd0);
  endfunction

  logic signed [22:0] multiplicand [STEPS+1];
  logic [15:0]        mu [STEPS];
  logic signed [19:0] addend [STEPS];

  // carry mu to its step
  logic [15:0] fraction_d [1:3*STEPS-3];

  always_ff @(posedge clk) begin
    fraction_d[1] <= fraction;
    for (int i = 2; i <= 3 * STEPS - 3; i++) begin
      fraction_d[i] <= fraction_d[i-1];
    end
  end

  assign mu[0] = fraction;
  assign mu[1] = fraction_d[3];
  assign mu[2] = fraction_d[6];

  // carry the differences to their step
  logic signed [19:0] diff2_d [1:2];
  logic signed [19:0] diff1_d [1:5];
  logic signed [18:0] centre6_d [1:8];

  always_ff @(posedge clk) begin
    diff2_d[1]   <= diff2;
    diff1_d[1]   <= diff1;
    centre6_d[1] <= centre6;
    diff2_d[2]   <= diff2_d[1];
    for (int i = 2; i <= 5; i++) begin
      diff1_d[i] <= diff1_d[i-1];
    end
    for (int i = 2; i <= 8; i++) begin
      centre6_d[i] <= centre6_d[i-1];
    end
  end

  assign addend[0] = diff2_d[2];
  assign addend[1] = diff1_d[5];
  assign addend[2] = 20'(centre6_d[8]);

  // run the Horner steps h3, h2 and h1
  assign multiplicand[0] = 23'(diff3);

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic signed [27:0] part [4];
    logic signed [31:0] pair_low;
    logic signed [31:0] pair_high;
    logic signed [19:0] addend_d;
    logic signed [41:0] sum;
    logic signed [22:0] term;

    // multiply by each nibble
    always_ff @(posedge clk) begin
      for (int n = 0; n < 4; n++) begin
        part[n] <= times_nibble(multiplicand[step], mu[step][4*n +: 4]);
      end
    end

    // add nibble pairs
    always_ff @(posedge clk) begin
      pair_low  <= 32'(part[0]) + (32'(part[1]) <<< 4);
      pair_high <= 32'(part[2]) + (32'(part[3]) <<< 4);
    end

    // add the pairs and the next difference
    assign sum = (42'(pair_high) <<< 8) + 42'(pair_low) + (42'(addend[step]) <<< 16);

    always_ff @(posedge clk) begin
      if (step < STEPS - 1) begin
        term <= 23'($signed(sum[37:16]));
      end else begin
        term <= sum[38:16];
      end
    end

    assign multiplicand[step+1] = term;
  end

  // scale by 10923 / 65536 and round
  // 10923 is 5 * (2^11 + 2^7 + 2^3) + 3, so the shifted terms are summed in three pairwise stages.
  logic signed [22:0] term1;
  logic signed [25:0] five;
  logic signed [25:0] three;
  logic signed [39:0] scaled_high;
  logic signed [39:0] scaled_low;
  logic signed [39:0] scaled;

  assign term1 = multiplicand[STEPS];

  always_ff @(posedge clk) begin
    five  <= (26'(term1) <<< 2) + 26'(term1);
    three <= (26'(term1) <<< 1) + 26'(term1) + 26'sd32768;
  end

  always_ff @(posedge clk) begin
    scaled_high <= (40'(five) <<< 11) + (40'(five) <<< 7);
    scaled_low  <= (40'(five) <<< 3) + 40'(three);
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

// Complex rotator

module complex_rotator #(
  parameter bit CONJUGATE = 0
) (
  input  logic               clk,
  input  logic signed [15:0] xi,
  input  logic signed [15:0] xq,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  output logic signed [15:0] yi,
  output logic signed [15:0] yq
);

  // Three real products instead of four, with the sums exact before rounding:
  //   k1 = cos * (xi + xq)
  //   rotation     k2 = xi * (sin - cos), k3 = xq * (cos + sin), yi = k1 - k3, yq = k1 + k2
  //   conjugate    k2 = xi * (cos + sin), k3 = xq * (cos - sin), yi = k1 - k3, yq = k1 - k2

  // add the operands
  logic signed [16:0] sum_x;
  logic signed [16:0] factor_i;
  logic signed [16:0] factor_q;
  logic signed [15:0] cosine_d;
  logic signed [15:0] xi_d;
  logic signed [15:0] xq_d;

  always_ff @(posedge clk) begin
    sum_x    <= 17'(xi) + 17'(xq);
    factor_i <= CONJUGATE ? 17'(cosine) + 17'(sine) : 17'(sine) - 17'(cosine);
    factor_q <= CONJUGATE ? 17'(cosine) - 17'(sine) : 17'(cosine) + 17'(sine);
    cosine_d <= cosine;
    xi_d     <= xi;
    xq_d     <= xq;
  end

  // multiply by the nibbles of the 16-bit operand, the top nibble signed
  logic signed [16:0] multiplicand [3];
  logic signed [15:0] multiplier [3];
  logic signed [21:0] part [3][4];

  assign multiplicand[0] = sum_x;
  assign multiplicand[1] = factor_i;
  assign multiplicand[2] = factor_q;
  assign multiplier[0]   = cosine_d;
  assign multiplier[1]   = xi_d;
  assign multiplier[2]   = xq_d;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      for (int n = 0; n < 3; n++) begin
        part[m][n] <= 22'(multiplicand[m]) * 22'($signed({1'b0, multiplier[m][4*n +: 4]}));
      end
      part[m][3] <= 22'(multiplicand[m]) * 22'($signed(multiplier[m][15:12]));
    end
  end

  // add nibble pairs
  logic signed [25:0] pair_low [3];
  logic signed [25:0] pair_high [3];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      pair_low[m]  <= 26'(part[m][0]) + (26'(part[m][1]) <<< 4);
      pair_high[m] <= 26'(part[m][2]) + (26'(part[m][3]) <<< 4);
    end
  end

  // complete k1, k2 and k3
  logic signed [33:0] product [3];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      product[m] <= (34'(pair_high[m]) <<< 8) + 34'(pair_low[m]);
    end
  end

  // combine and round
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= product[0] - product[2] + 34'sd16384;
    if (CONJUGATE) begin
      sum_q <= product[0] - product[1] + 34'sd16384;
    end else begin
      sum_q <= product[0] + product[1] + 34'sd16384;
    end
  end

  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;

  assign scaled_i = sum_i[33:15];
  assign scaled_q = sum_q[33:15];

  // saturate
  always_ff @(posedge clk) begin
    yi <= (scaled_i > 19'sd32767) ? 16'sh7fff : (scaled_i < -19'sd32768) ? 16'sh8000 : scaled_i[15:0];
    yq <= (scaled_q > 19'sd32767) ? 16'sh7fff : (scaled_q < -19'sd32768) ? 16'sh8000 : scaled_q[15:0];
  end

endmodule

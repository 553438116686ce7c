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

  // multiply by bytes of the 16-bit operand
  logic signed [25:0] low1;
  logic signed [24:0] high1;
  logic signed [25:0] low2;
  logic signed [24:0] high2;
  logic signed [25:0] low3;
  logic signed [24:0] high3;

  always_ff @(posedge clk) begin
    low1  <= sum_x * $signed({1'b0, cosine_d[7:0]});
    high1 <= sum_x * $signed(cosine_d[15:8]);
    low2  <= factor_i * $signed({1'b0, xi_d[7:0]});
    high2 <= factor_i * $signed(xi_d[15:8]);
    low3  <= factor_q * $signed({1'b0, xq_d[7:0]});
    high3 <= factor_q * $signed(xq_d[15:8]);
  end

  // combine and round
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  always_ff @(posedge clk) begin
    sum_i <= (34'(high1) <<< 8) + 34'(low1) - (34'(high3) <<< 8) - 34'(low3) + 34'sd16384;
    if (CONJUGATE) begin
      sum_q <= (34'(high1) <<< 8) + 34'(low1) - (34'(high2) <<< 8) - 34'(low2) + 34'sd16384;
    end else begin
      sum_q <= (34'(high1) <<< 8) + 34'(low1) + (34'(high2) <<< 8) + 34'(low2) + 34'sd16384;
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

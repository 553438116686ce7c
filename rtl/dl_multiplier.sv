// Two-stage signed multiplier

module dl_multiplier #(
  parameter int WIDTH = 14
) (
  input  logic                      clk,
  input  logic signed [WIDTH-1:0]   a,
  input  logic signed [WIDTH-1:0]   b,
  output logic signed [2*WIDTH-1:0] product
);

  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  // partial products of the two halves of b
  logic signed [WIDTH+LOW:0]    low_product;
  logic signed [WIDTH+HIGH-1:0] high_product;

  always_ff @(posedge clk) begin
    low_product  <= a * $signed({1'b0, b[LOW-1:0]});
    high_product <= a * $signed(b[WIDTH-1:LOW]);
  end

  // full product
  always_ff @(posedge clk) begin
    product <= ((2*WIDTH)'(high_product) <<< LOW) + (2*WIDTH)'(low_product);
  end

endmodule

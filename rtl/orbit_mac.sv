// Orbit multiply-accumulate

module orbit_mac (
  input  logic                clk,
  input  logic                rst,
  input  logic                issue,
  input  logic                clear,
  input  logic signed [33:0]  a_chunk,
  input  logic signed [16:0]  b_chunk,
  input  logic [2:0]          position,
  input  logic                load,
  input  logic signed [111:0] load_value,
  output logic                busy,
  output logic signed [111:0] acc
);

  logic                product_valid;
  logic                product_clear;
  logic signed [33:0]  product_low;
  logic signed [34:0]  product_high;
  logic [2:0]          product_position;

  logic signed [50:0]  product;
  logic signed [111:0] term;

  // multiply the chunks, split so that each multiplier is about 17 x 17 bits
  always_ff @(posedge clk) begin
    if (rst)
      product_valid <= 1'b0;
    else
      product_valid <= issue;
  end

  always_ff @(posedge clk) begin
    product_clear    <= clear;
    product_low      <= $signed({1'b0, a_chunk[15:0]}) * b_chunk;
    product_high     <= $signed(a_chunk[33:16]) * b_chunk;
    product_position <= position;
  end

  // place the partial product at 16 * position
  assign product = (51'(product_high) <<< 16) + 51'(product_low);
  assign term    = 112'(product) <<< {product_position, 4'b0000};

  // accumulate
  always_ff @(posedge clk) begin
    if (load)
      acc <= load_value;
    else if (product_valid && product_clear)
      acc <= term;
    else if (product_valid)
      acc <= acc + term;
  end

  assign busy = product_valid;

endmodule

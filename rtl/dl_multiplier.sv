// Three-stage signed multiplier

module dl_multiplier #(
  parameter int WIDTH = 14
) (
  input  logic                      clk,
  input  logic signed [WIDTH-1:0]   a,
  input  logic signed [WIDTH-1:0]   b,
  output logic signed [2*WIDTH-1:0] product
);

  // Four slices of b, the top one signed and at least one bit wide for WIDTH up to 16.
  localparam int SLICE = (WIDTH + 3) / 4;

  // partial products of the slices, held no wider than they are
  logic signed [WIDTH+SLICE:0] part0;
  logic signed [WIDTH+SLICE:0] part1;
  logic signed [WIDTH+SLICE:0] part2;
  logic signed [WIDTH+SLICE:0] part3;

  always_ff @(posedge clk) begin
    part0 <= a * $signed({1'b0, b[SLICE-1:0]});
    part1 <= a * $signed({1'b0, b[2*SLICE-1:SLICE]});
    part2 <= a * $signed({1'b0, b[3*SLICE-1:2*SLICE]});
    part3 <= a * $signed(b[WIDTH-1:3*SLICE]);
  end

  // add in pairs
  logic signed [2*WIDTH-1:0] low_sum;
  logic signed [2*WIDTH-1:0] high_sum;

  always_ff @(posedge clk) begin
    low_sum  <= (2*WIDTH)'(part0) + ((2*WIDTH)'(part1) <<< SLICE);
    high_sum <= ((2*WIDTH)'(part2) <<< (2 * SLICE)) + ((2*WIDTH)'(part3) <<< (3 * SLICE));
  end

  // full product
  always_ff @(posedge clk) begin
    product <= low_sum + high_sum;
  end

endmodule

// Pipelined adder tree

module dl_adder_tree #(
  parameter int COUNT = 16,
  parameter int WIDTH = 10
) (
  input  logic                                  clk,
  input  logic signed [WIDTH-1:0]               terms [COUNT],
  output logic signed [WIDTH+$clog2(COUNT)-1:0] sum
);

  localparam int LEVELS    = $clog2(COUNT);
  localparam int SUM_WIDTH = WIDTH + LEVELS;

  // Every level is held one bit wider than the one before, and node[level] is sign-extended to
  // the full width only to share one array between the levels.
  logic signed [SUM_WIDTH-1:0] node [LEVELS+1][COUNT];

  for (genvar i = 0; i < COUNT; i++) begin : g_input
    assign node[0][i] = SUM_WIDTH'(terms[i]);
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int INPUTS     = (COUNT + (1 << (level - 1)) - 1) >> (level - 1);
    localparam int OUTPUTS    = (INPUTS + 1) / 2;
    localparam int NODE_WIDTH = WIDTH + level;

    for (genvar i = 0; i < OUTPUTS; i++) begin : g_node
      logic signed [NODE_WIDTH-1:0] value;

      // add a pair, or pass an odd one on
      if (2 * i + 1 < INPUTS) begin : g_pair
        always_ff @(posedge clk) begin
          value <= NODE_WIDTH'(node[level-1][2*i]) + NODE_WIDTH'(node[level-1][2*i+1]);
        end
      end else begin : g_single
        always_ff @(posedge clk) begin
          value <= NODE_WIDTH'(node[level-1][2*i]);
        end
      end

      assign node[level][i] = SUM_WIDTH'(value);
    end

    for (genvar i = OUTPUTS; i < COUNT; i++) begin : g_unused
      assign node[level][i] = '0;
    end
  end

  assign sum = node[LEVELS][0];

endmodule

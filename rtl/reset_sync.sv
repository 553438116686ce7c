// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out
);

  logic meta;
  logic stable;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b1;
      stable <= 1'b1;
    end else begin
      meta   <= 1'b0;
      stable <= meta;
    end
  end

  assign rst_out = stable;

endmodule

// Event crossing by toggle

module fifo_event_sync #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic [WIDTH-1:0] src_event,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic [WIDTH-1:0] dst_pulse
);

  logic [WIDTH-1:0] toggle;
  logic [WIDTH-1:0] toggle_stable;
  logic [WIDTH-1:0] toggle_seen;

  // flip once per event
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      toggle <= '0;
    end else begin
      toggle <= toggle ^ src_event;
    end
  end

  sync_2ff #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk (dst_clk),
    .d   (toggle),
    .q   (toggle_stable)
  );

  // pulse once per change
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      toggle_seen <= '0;
      dst_pulse   <= '0;
    end else begin
      toggle_seen <= toggle_stable;
      dst_pulse   <= toggle_stable ^ toggle_seen;
    end
  end

endmodule

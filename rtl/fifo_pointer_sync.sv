// FIFO pointer crossing

module fifo_pointer_sync #(
  parameter int COUNT = 1,
  parameter int WIDTH = 8
) (
  input  logic                       src_clk,
  input  logic                       src_rst,
  input  logic [COUNT-1:0][WIDTH-1:0] src_pointer,
  input  logic                       dst_clk,
  input  logic                       dst_rst,
  output logic [COUNT-1:0][WIDTH-1:0] dst_pointer
);

  logic [COUNT-1:0][WIDTH-1:0] gray;
  logic [COUNT-1:0][WIDTH-1:0] gray_stable;
  logic [COUNT-1:0][WIDTH-1:0] binary;

  // encode in the source domain
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      gray <= '0;
    end else begin
      for (int i = 0; i < COUNT; i++) begin
        gray[i] <= src_pointer[i] ^ (src_pointer[i] >> 1);
      end
    end
  end

  sync_2ff #(
    .WIDTH (COUNT * WIDTH)
  ) u_sync (
    .clk (dst_clk),
    .d   (gray),
    .q   (gray_stable)
  );

  // decode in the destination domain
  function automatic logic [WIDTH-1:0] gray_to_binary(logic [WIDTH-1:0] code);
    logic [WIDTH-1:0] value;
    for (int b = 0; b < WIDTH; b++) begin
      value[b] = ^(code >> b);
    end
    return value;
  endfunction

  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      binary[i] = gray_to_binary(gray_stable[i]);
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_pointer <= '0;
    end else begin
      dst_pointer <= binary;
    end
  end

endmodule

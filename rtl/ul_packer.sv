// Uplink FIFO word packer

module ul_packer (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        rst_core,
  input  logic        rst_rf_core,
  input  logic [1:0]  div_phase,

  // rotated samples, the earlier one of a beat in a cycle with div_phase[0] low
  input  logic        in_valid,
  input  logic [1:0]  in_stream,
  input  logic        in_tuser,
  input  logic [7:0]  in_advance,
  input  logic [31:0] in_sample,

  output logic        ul_wr_valid,
  output logic [1:0]  ul_wr_stream,
  output logic [63:0] ul_wr_data,
  output logic        ul_wr_first,
  output logic [7:0]  ul_wr_advance,
  output logic        word_written
);

  // hold the earlier sample
  logic [31:0] earlier;

  always_ff @(posedge clk_core) begin
    if (!div_phase[0]) begin
      earlier <= in_sample;
    end
  end

  // write on the clk_div2 edge that ends the later sample
  // Words are dropped while the FIFO is in reset, but still leave the fill count.
  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      ul_wr_valid  <= 1'b0;
      word_written <= 1'b0;
    end else begin
      ul_wr_valid  <= in_valid && !rst_rf_core;
      word_written <= in_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    ul_wr_stream  <= in_stream;
    ul_wr_data    <= {in_sample, earlier};
    ul_wr_first   <= in_tuser;
    ul_wr_advance <= in_advance;
  end

endmodule

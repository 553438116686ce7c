// ICG cell model

module ICGx2_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  // pass the enable while the clock is low
  always_latch begin
    if (!CLK)
      open_q = ENA || SE;
  end

  assign GCLK = CLK && open_q;

endmodule

// Uplink beat ingress

module ul_ingress (
  input  logic        clk_div2,
  input  logic        rst_core,
  input  logic        rst_port,
  input  logic        rst_rf_core,
  input  logic [1:0]  div_phase,

  // baseband uplink
  input  logic [63:0] bb_ul_tdata,
  input  logic [1:0]  bb_ul_tdest,
  input  logic        bb_ul_tuser,
  input  logic        bb_ul_tvalid,
  output logic        bb_ul_tready,

  // FIFO fill and words leaving the corrector
  input  logic [7:0]  ul_level,
  input  logic        word_written,

  // one sample per clk_core cycle
  output logic        sample_valid,
  output logic [1:0]  sample_stream,
  output logic        sample_tuser,
  output logic        sample_first,
  output logic [31:0] sample_data,

  output logic        ev_interleave
);

  import maloja_pkg::*;

  logic        ready;
  logic        accept;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [1:0]  beat_stream;
  logic        beat_tuser;

  assign accept = bb_ul_tvalid && ready;

  // register the accepted beat
  // The pipeline behind it never stalls, so this register is the whole skid buffer.
  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk_div2) begin
    beat_data   <= bb_ul_tdata;
    beat_stream <= bb_ul_tdest;
    beat_tuser  <= bb_ul_tuser;
  end

  // count words between acceptance and the FIFO level
  // A word leaves the count one clk_div2 cycle after its write, when ul_level includes it.
  logic [4:0] words_inside;
  logic [4:0] words_next;
  logic       written_seen;
  logic [8:0] fill_next;

  assign words_next = words_inside + 5'(accept) - 5'(written_seen);
  assign fill_next  = 9'(ul_level) + 9'(words_next);

  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      words_inside <= '0;
      written_seen <= 1'b0;
      ready        <= 1'b0;
    end else begin
      words_inside <= words_next;
      written_seen <= word_written;
      ready        <= !rst_rf_core && fill_next < 9'(UL_FILL_LIMIT);
    end
  end

  assign bb_ul_tready = ready && !rst_port;

  // check the stream rotation
  logic [1:0] expected_stream;

  always_ff @(posedge clk_div2) begin
    if (rst_core) begin
      expected_stream <= 2'd0;
      ev_interleave   <= 1'b0;
    end else begin
      ev_interleave <= accept && bb_ul_tdest != expected_stream;
      if (accept) begin
        expected_stream <= bb_ul_tdest + 2'd1;
      end
    end
  end

  // split the beat, earlier sample in the first core cycle
  assign sample_valid  = beat_valid;
  assign sample_stream = beat_stream;
  assign sample_tuser  = beat_tuser;
  assign sample_first  = !div_phase[0];
  assign sample_data   = div_phase[0] ? beat_data[63:32] : beat_data[31:0];

endmodule

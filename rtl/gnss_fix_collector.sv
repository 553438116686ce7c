// GNSS fix collector

module gnss_fix_collector (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_link,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        fix_take,
  output logic        fix_new,
  output logic [31:0] fix_words [4],
  output logic [15:0] drops
);

  logic [31:0] partial [3];
  logic [2:0]  count;
  logic        complete;
  logic        dropped;

  assign complete = word_valid && word_last && count == 3'd3;
  assign dropped  = word_valid && word_last && count != 3'd3;

  // count words up to one past a fix
  always_ff @(posedge clk) begin
    if (rst || rst_link)
      count <= '0;
    else if (word_valid && word_last)
      count <= '0;
    else if (word_valid && count != 3'd4)
      count <= count + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (word_valid && !word_last && count < 3'd3)
      partial[count[1:0]] <= word_data;
  end

  // hold the newest complete fix until a strobe takes it
  always_ff @(posedge clk) begin
    if (rst) begin
      fix_new <= 1'b0;
      drops   <= '0;
      for (int n = 0; n < 4; n++)
        fix_words[n] <= '0;
    end else begin
      if (complete) begin
        fix_words[0] <= partial[0];
        fix_words[1] <= partial[1];
        fix_words[2] <= partial[2];
        fix_words[3] <= word_data;
      end
      fix_new <= complete || (fix_new && !fix_take);
      if (dropped && drops != 16'hFFFF)
        drops <= drops + 16'd1;
    end
  end

endmodule

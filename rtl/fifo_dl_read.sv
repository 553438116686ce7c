// Downlink FIFO read side

module fifo_dl_read (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       write_pointer,
  input  logic             dl_rd_en,
  input  logic [1:0]       dl_rd_stream,
  input  logic [3:0][63:0] ram_rdata,
  output logic [3:0]       dl_nonempty,
  output logic [3:0]       ram_read,
  output logic [3:0][6:0]  ram_address,
  output logic [3:0][7:0]  read_pointer,
  output logic [63:0]      dl_rd_data
);

  logic [1:0] selected;

  // read only a stream that holds a word
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      dl_nonempty[s] = write_pointer != read_pointer[s];
      ram_read[s]    = dl_rd_en && (dl_rd_stream == 2'(s)) && dl_nonempty[s];
      ram_address[s] = 7'(read_pointer[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (ram_read[s]) begin
          read_pointer[s] <= read_pointer[s] + 8'd1;
        end
      end
    end
  end

  // steer the macro that was read
  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= 2'd0;
    end else if (dl_rd_en) begin
      selected <= dl_rd_stream;
    end
  end

  assign dl_rd_data = ram_rdata[selected];

endmodule

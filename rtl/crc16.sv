// CRC-16 update

module crc16 #(
  parameter int WIDTH = 32
) (
  input  logic [15:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [15:0]      crc_out
);

  localparam logic [15:0] POLYNOMIAL = 16'h8005;

  // shift the data in, most significant bit first
  always_comb begin
    logic [15:0] crc;
    logic        feedback;

    crc = crc_in;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ POLYNOMIAL;
    end
    crc_out = crc;
  end

endmodule

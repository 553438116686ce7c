// CRC-16 unit test

`timescale 1ns / 1ps

module crc16_tb;

  int errors = 0;

  // reference, one byte at a time
  function automatic logic [15:0] crc_byte(logic [15:0] crc, logic [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      if (crc[15] ^ data[i])
        crc = {crc[14:0], 1'b0} ^ 16'h8005;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // byte-wide and word-wide units
  logic [15:0] byte_crc_in;
  logic [7:0]  byte_data;
  logic [15:0] byte_crc_out;
  logic [15:0] word_crc_in;
  logic [31:0] word_data;
  logic [15:0] word_crc_out;

  crc16 #(.WIDTH(8)) u_byte (
    .crc_in  (byte_crc_in),
    .data    (byte_data),
    .crc_out (byte_crc_out)
  );

  crc16 #(.WIDTH(32)) u_word (
    .crc_in  (word_crc_in),
    .data    (word_data),
    .crc_out (word_crc_out)
  );

  initial begin
    string       check_text;
    logic [15:0] crc;
    logic [15:0] reference;

    // check the catalogue value for "123456789"
    check_text = "123456789";
    crc = 16'hFFFF;
    reference = 16'hFFFF;
    for (int i = 0; i < check_text.len(); i++) begin
      byte_crc_in = crc;
      byte_data   = check_text[i];
      #1;
      crc = byte_crc_out;
      reference = crc_byte(reference, check_text[i]);
    end
    $display("check string: unit 0x%04h, reference 0x%04h", crc, reference);
    if (crc !== 16'hAEE7 || reference !== 16'hAEE7) begin
      $display("ERROR: check value is not 0xAEE7");
      errors++;
    end

    // compare the word unit with four reference bytes
    for (int n = 0; n < 2000; n++) begin
      word_crc_in = 16'($urandom);
      word_data   = $urandom;
      #1;
      reference = word_crc_in;
      for (int b = 3; b >= 0; b--)
        reference = crc_byte(reference, word_data[8*b+:8]);
      if (word_crc_out !== reference) begin
        if (errors < 10)
          $display("ERROR: crc 0x%04h data 0x%08h gives 0x%04h, expected 0x%04h", word_crc_in, word_data,
                   word_crc_out, reference);
        errors++;
      end
    end
    $display("word unit: 2000 random words compared");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule

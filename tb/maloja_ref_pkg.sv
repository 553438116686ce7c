// Maloja-PCE reference arithmetic

package maloja_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  int quarter [256];

  // build the quarter sine table
  function automatic void init_tables();
    real pi;
    pi = 3.14159265358979323846;
    for (int j = 0; j < 256; j++)
      quarter[j] = $rtoi(32767.0 * $sin(2.0 * pi * (real'(j) + 0.5) / 1024.0) + 0.5);
  endfunction

  function automatic longint sat(longint value, longint low, longint high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic longint sat16(longint value);
    return sat(value, -32768, 32767);
  endfunction

  function automatic longint sat32(longint value);
    return sat(value, -64'sd2147483648, 64'sd2147483647);
  endfunction

  function automatic longint sample_i(logic [31:0] sample);
    return longint'($signed(sample[15:0]));
  endfunction

  function automatic longint sample_q(logic [31:0] sample);
    return longint'($signed(sample[31:16]));
  endfunction

  function automatic logic [31:0] pack_sample(longint i, longint q);
    logic [15:0] i16;
    logic [15:0] q16;
    i16 = i[15:0];
    q16 = q[15:0];
    return {q16, i16};
  endfunction

  // look up sine and cosine of theta
  function automatic void sincos(logic [31:0] theta, output longint sine, output longint cosine);
    logic [9:0] k;
    logic [7:0] i;
    k = theta[31:22];
    i = k[7:0];
    case (k[9:8])
      2'd0: begin sine =  quarter[i];       cosine =  quarter[255 - i]; end
      2'd1: begin sine =  quarter[255 - i]; cosine = -quarter[i];       end
      2'd2: begin sine = -quarter[i];       cosine = -quarter[255 - i]; end
      default: begin sine = -quarter[255 - i]; cosine = quarter[i];     end
    endcase
  endfunction

  // rotate by e^(+j theta), or e^(-j theta) when conjugate is set
  function automatic logic [31:0] rotate(logic [31:0] sample, logic [31:0] theta, bit conjugate);
    longint xi, xq, sine, cosine, yi, yq;
    xi = sample_i(sample);
    xq = sample_q(sample);
    sincos(theta, sine, cosine);
    if (!conjugate) begin
      yi = sat16((xi * cosine - xq * sine + 16384) >>> 15);
      yq = sat16((xi * sine + xq * cosine + 16384) >>> 15);
    end else begin
      yi = sat16((xi * cosine + xq * sine + 16384) >>> 15);
      yq = sat16((xq * cosine - xi * sine + 16384) >>> 15);
    end
    return pack_sample(yi, yq);
  endfunction

  // interpolate one component with the cubic Farrow filter
  function automatic longint farrow(longint a, longint b, longint c, longint d, longint mu);
    longint d3, d2, d1, h3, h2, h1;
    d3 = -a + 3 * b - 3 * c + d;
    d2 = 3 * a - 6 * b + 3 * c;
    d1 = -2 * a - 3 * b + 6 * c - d;
    h3 = (d3 * mu) >>> 16;
    h2 = ((h3 + d2) * mu) >>> 16;
    h1 = ((h2 + d1) * mu) >>> 16;
    return sat16(((h1 + 6 * b) * 10923 + 32768) >>> 16);
  endfunction

  // round a component to 8 bits
  function automatic longint round8(longint value);
    return sat((value + 128) >>> 8, -128, 127);
  endfunction

  // take the integer advance of a correction word
  function automatic longint integer_advance(logic [31:0] advance);
    return sat(longint'($signed(advance[31:16])), -64, 64);
  endfunction

  function automatic bit advance_in_range(logic [31:0] advance);
    longint whole;
    whole = longint'($signed(advance[31:16]));
    return whole >= -64 && whole <= 64;
  endfunction

  // update CRC-16, polynomial 0x8005, MSB first
  function automatic logic [15:0] crc16_bits(logic [15:0] crc, logic [31:0] data, int bits);
    for (int b = bits - 1; b >= 0; b--) begin
      if (crc[15] ^ data[b])
        crc = {crc[14:0], 1'b0} ^ 16'h8005;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_words(logic [31:0] words [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (words[w])
      crc = crc16_bits(crc, words[w], 32);
    return crc;
  endfunction

  // check the CRC against its published check value
  function automatic bit crc16_selftest();
    string text;
    logic [15:0] crc;
    text = "123456789";
    crc = 16'hFFFF;
    for (int c = 0; c < text.len(); c++)
      crc = crc16_bits(crc, {24'b0, text[c]}, 8);
    return crc == 16'hAEE7;
  endfunction

endpackage

// Testbench functions
`timescale 1ns/1ps

package bench_pkg;

  // header ECC
  function automatic bit [7:0] header_ecc(bit [7:0] data_id, bit [7:0] byte1, bit [7:0] byte2);
    /* verilator no_inline_task */
    bit [23:0] h;
    bit [7:0] ecc;
    h = {byte2, byte1, data_id};
    ecc = 8'h00;
    ecc[0] = h[0] ^ h[1] ^ h[2] ^ h[4] ^ h[5] ^ h[7] ^ h[10] ^ h[11] ^ h[13] ^ h[16] ^ h[20] ^ h[21] ^ h[22] ^ h[23];
    ecc[1] = h[0] ^ h[1] ^ h[3] ^ h[4] ^ h[6] ^ h[8] ^ h[10] ^ h[12] ^ h[14] ^ h[17] ^ h[20] ^ h[21] ^ h[22] ^ h[23];
    ecc[2] = h[0] ^ h[2] ^ h[3] ^ h[5] ^ h[6] ^ h[9] ^ h[11] ^ h[12] ^ h[15] ^ h[18] ^ h[20] ^ h[21] ^ h[22];
    ecc[3] = h[1] ^ h[2] ^ h[3] ^ h[7] ^ h[8] ^ h[9] ^ h[13] ^ h[14] ^ h[15] ^ h[19] ^ h[20] ^ h[21] ^ h[23];
    ecc[4] = h[4] ^ h[5] ^ h[6] ^ h[7] ^ h[8] ^ h[9] ^ h[16] ^ h[17] ^ h[18] ^ h[19] ^ h[20] ^ h[22] ^ h[23];
    ecc[5] = h[10] ^ h[11] ^ h[12] ^ h[13] ^ h[14] ^ h[15] ^ h[16] ^ h[17] ^ h[18] ^ h[19] ^ h[21] ^ h[22] ^ h[23];
    return ecc;
  endfunction

  // checksum, one byte at a time
  function automatic bit [15:0] crc16_byte(bit [15:0] crc, bit [7:0] data);
    /* verilator no_inline_task */
    bit [15:0] value;
    value = crc ^ {8'h00, data};
    for (int i = 0; i < 8; i++) begin
      if (value[0]) begin
        value = (value >> 1) ^ 16'h8408;
      end
      else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // pixel data formula
  function automatic bit [31:0] mix32(bit [31:0] seed);
    /* verilator no_inline_task */
    bit [31:0] value;
    value = seed;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value;
  endfunction

  function automatic bit [7:0] pixel_byte(int style, int link, int rect, int row, int word, int byte_index);
    /* verilator no_inline_task */
    bit [31:0] seed;
    bit [31:0] value;
    if (style == 0) begin
      value = 32'(16 * word + byte_index + 7 * row + 29 * rect + 101 * link);
      return value[7:0];
    end
    seed = (32'(link) * 32'h9E3779B1) ^ (32'(rect) * 32'h85EBCA77) ^ (32'(row) * 32'hC2B2AE3D);
    seed = seed ^ (32'(16 * word + byte_index) * 32'h27D4EB2F);
    value = mix32(seed);
    return value[7:0];
  endfunction

  function automatic bit [7:0] filler_byte(int link, int rect, int row, int word, int byte_index);
    /* verilator no_inline_task */
    return pixel_byte(1, link + 2, rect, row, word, byte_index);
  endfunction

  // lane position of byte b within a PPI word
  function automatic int byte_position(int index);
    /* verilator no_inline_task */
    return 2 * (index % 4) + (index % 8) / 4;
  endfunction

  function automatic bit [7:0] valid_mask(int count);
    /* verilator no_inline_task */
    bit [7:0] mask;
    mask = 8'h00;
    for (int b = 0; b < count; b++) begin
      mask = mask | (8'h01 << byte_position(b));
    end
    return mask;
  endfunction

  // seed for a run name
  function automatic bit [31:0] name_hash(string text);
    /* verilator no_inline_task */
    bit [31:0] value;
    value = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++) begin
      value = (value ^ 32'(text[i])) * 32'h01000193;
    end
    if (value == 0) begin
      value = 1;
    end
    return value;
  endfunction

endpackage

// PPI lane distributor
module lane_distributor (
  input [63:0] data,
  input [7:0] byte_valid,
  output [63:0] lane_data,
  output [7:0] lane_valid
);

  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_byte
      // Byte b goes to lane b mod 4, half b / 4. Invalid bytes are sent as zero.
      assign lane_data[16 * (b % 4) + 8 * (b / 4) +: 8] = data[8 * b +: 8] & {8{byte_valid[b]}};
      assign lane_valid[2 * (b % 4) + (b / 4)] = byte_valid[b];
    end
  endgenerate

endmodule

// Payload checksum and insertion
module checksum_inserter (
  input clk,
  input rst_n,
  input scan_en,
  input word_valid,
  input [63:0] word_data,
  input [3:0] word_count,
  input word_first,
  input word_last,
  input packet_long,
  input packet_row,
  input [13:0] packet_end_word,
  input [3:0] packet_end_count,
  input [7:0] packet_tail_mask,
  input packet_end_first,
  output fifo_we,
  output [63:0] fifo_data,
  output [7:0] fifo_valid,
  output fifo_last,
  output fifo_row
);

  // CRC-16 x^16 + x^12 + x^5 + 1, least significant bit first
  function [15:0] crc_forward;
    input [15:0] start;
    input [63:0] data;
    integer n;
    reg feedback;
    begin
      crc_forward = start;
      for (n = 0; n < 64; n = n + 1) begin
        feedback = crc_forward[0] ^ data[n];
        crc_forward = crc_forward >> 1;
        if (feedback) begin
          crc_forward = crc_forward ^ 16'h8408;
        end
      end
    end
  endfunction

  // undo zero bits
  function [15:0] crc_backward;
    input [15:0] start;
    input integer bits;
    integer n;
    reg feedback;
    begin
      crc_backward = start;
      for (n = 0; n < bits; n = n + 1) begin
        feedback = crc_backward[15];
        crc_backward = crc_backward ^ (feedback ? 16'h8408 : 16'h0000);
        crc_backward = {crc_backward[14:0], feedback};
      end
    end
  endfunction

  // one row of the word update matrix over {state, data}
  function [79:0] forward_row;
    input [3:0] bit_index;
    integer n;
    reg [15:0] column;
    begin
      for (n = 0; n < 80; n = n + 1) begin
        if (n < 64) begin
          column = crc_forward(16'd0, 64'd1 << n);
        end
        else begin
          column = crc_forward(16'd1 << (n - 64), 64'd0);
        end
        forward_row[n] = column[bit_index];
      end
    end
  endfunction

  // one row of the matrix that undoes a number of zero bytes
  function [15:0] backward_row;
    input [3:0] bit_index;
    input integer zero_bytes;
    integer n;
    reg [15:0] column;
    begin
      for (n = 0; n < 16; n = n + 1) begin
        column = crc_backward(16'd1 << n, 8 * zero_bytes);
        backward_row[n] = column[bit_index];
      end
    end
  endfunction

  // The four header bytes enter the update as zeros, so the first word starts
  // from the seed taken back by four zero bytes.
  localparam [15:0] HEADER_SEED = crc_backward(16'hFFFF, 32);

  reg [15:0] crc;
  reg [13:0] word_index;
  reg end_next;
  reg past_end;
  reg after_end;
  reg stage1_valid;
  reg [63:0] stage1_data;
  reg [3:0] stage1_count;
  reg stage1_last;
  reg stage1_row;
  reg stage1_end;
  reg [2:0] stage1_zero_bytes;
  reg stage1_low_here;
  reg [2:0] stage1_low_at;
  reg stage1_high_here;
  reg [2:0] stage1_high_at;
  reg [15:0] checksum;
  reg stage2_valid;
  reg [63:0] stage2_data;
  reg [3:0] stage2_count;
  reg stage2_last;
  reg stage2_row;
  reg stage2_low_here;
  reg [2:0] stage2_low_at;
  reg stage2_high_here;
  reg [2:0] stage2_high_at;

  reg low_here;
  reg [2:0] low_at;
  reg high_here;
  reg [2:0] high_at;
  reg [63:0] merged;
  integer b;

  wire at_end;
  wire past;
  wire follows_end;
  wire update;
  wire [7:0] mask;
  wire [63:0] payload;
  wire [15:0] state_in;
  wire [15:0] crc_next;
  wire [13:0] index_next;
  wire [15:0] unwound [0:7];
  wire [7:0] low_select;
  wire [7:0] high_select;
  wire stage1_clk;
  wire stage2_clk;

  // mask the payload bytes of this word
  assign at_end = word_first ? packet_end_first : end_next;
  assign past = !word_first & past_end;
  assign follows_end = !word_first & after_end;
  assign update = packet_long & !past;
  assign mask = (word_first ? 8'hF0 : 8'hFF) & (at_end ? packet_tail_mask : 8'hFF);

  genvar j;
  genvar k;
  generate
    for (j = 0; j < 8; j = j + 1) begin : g_mask
      assign payload[8 * j +: 8] = word_data[8 * j +: 8] & {8{mask[j]}};
    end
  endgenerate

  // update the checksum by one word
  assign state_in = word_first ? HEADER_SEED : crc;

  generate
    for (j = 0; j < 16; j = j + 1) begin : g_forward
      localparam [79:0] ROW = forward_row(j);
      assign crc_next[j] = ^({state_in, payload} & ROW);
    end
  endgenerate

  assign index_next = (word_first ? 14'd0 : word_index) + 14'd1;

  // place the checksum bytes
  always @* begin
    low_here = 1'b0;
    low_at = 3'd0;
    high_here = 1'b0;
    high_at = 3'd0;
    if (packet_long & at_end) begin
      low_here = packet_end_count != 4'd8;
      low_at = packet_end_count[2:0];
      high_here = packet_end_count < 4'd7;
      high_at = packet_end_count[2:0] + 3'd1;
    end
    else if (packet_long & follows_end) begin
      low_here = packet_end_count == 4'd8;
      low_at = 3'd0;
      high_here = packet_end_count >= 4'd7;
      high_at = {2'd0, packet_end_count == 4'd8};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
      word_index <= 14'd0;
      end_next <= 1'b0;
      past_end <= 1'b0;
      after_end <= 1'b0;
      stage1_valid <= 1'b0;
    end
    else begin
      stage1_valid <= word_valid;
      if (word_valid) begin
        if (update) begin
          crc <= crc_next;
        end
        word_index <= index_next;
        end_next <= index_next == packet_end_word;
        past_end <= past | at_end;
        after_end <= at_end;
      end
    end
  end

  clock_gate u_stage1_gate (
    .clk(clk),
    .enable(word_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_data <= word_data;
    stage1_count <= word_count;
    stage1_last <= word_last;
    stage1_row <= packet_row;
    stage1_end <= packet_long & at_end;
    stage1_zero_bytes <= 3'd0 - packet_end_count[2:0];
    stage1_low_here <= low_here;
    stage1_low_at <= low_at;
    stage1_high_here <= high_here;
    stage1_high_at <= high_at;
  end

  // Bytes after the payload end entered the update as zeros, so the end
  // word's result is taken back by that many zero bytes.
  assign unwound[0] = crc;

  generate
    for (k = 1; k < 8; k = k + 1) begin : g_backward
      for (j = 0; j < 16; j = j + 1) begin : g_bit
        localparam [15:0] ROW = backward_row(j, k);
        assign unwound[k][j] = ^(crc & ROW);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end
    else begin
      stage2_valid <= stage1_valid;
    end
  end

  clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .test_enable(scan_en),
    .gated_clk(stage2_clk)
  );

  always @(posedge stage2_clk) begin
    if (stage1_end) begin
      checksum <= unwound[stage1_zero_bytes];
    end
    stage2_data <= stage1_data;
    stage2_count <= stage1_count;
    stage2_last <= stage1_last;
    stage2_row <= stage1_row;
    stage2_low_here <= stage1_low_here;
    stage2_low_at <= stage1_low_at;
    stage2_high_here <= stage1_high_here;
    stage2_high_at <= stage1_high_at;
  end

  // insert the checksum, low byte first
  assign low_select = stage2_low_here ? 8'd1 << stage2_low_at : 8'd0;
  assign high_select = stage2_high_here ? 8'd1 << stage2_high_at : 8'd0;

  always @* begin
    merged = stage2_data;
    for (b = 0; b < 8; b = b + 1) begin
      if (low_select[b]) begin
        merged[8 * b +: 8] = checksum[7:0];
      end
      if (high_select[b]) begin
        merged[8 * b +: 8] = checksum[15:8];
      end
    end
  end

  assign fifo_we = stage2_valid;
  assign fifo_data = merged;
  assign fifo_valid = stage2_last ? ~(8'hFF << stage2_count) : 8'hFF;
  assign fifo_last = stage2_last;
  assign fifo_row = stage2_last & stage2_row;

endmodule

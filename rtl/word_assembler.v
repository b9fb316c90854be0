// Packet word assembler
module word_assembler (
  input clk,
  input rst_n,
  input scan_en,
  input chunk_valid,
  input [119:0] chunk_data,
  input [3:0] chunk_size,
  input chunk_first,
  input chunk_end,
  output chunk_accept,
  input info_long,
  input info_row,
  input [15:0] info_payload,
  input room,
  output word_valid,
  output [63:0] word_data,
  output [3:0] word_count,
  output word_first,
  output word_last,
  output packet_long,
  output packet_row,
  output [13:0] packet_end_word,
  output [3:0] packet_end_count,
  output [7:0] packet_tail_mask,
  output packet_end_first
);

  reg [175:0] bytes;
  reg [4:0] count;
  reg end_pending;
  reg first_pending;
  reg long;
  reg row;
  reg [13:0] end_word;
  reg [3:0] end_count;
  reg [7:0] tail_mask;
  reg end_first;

  reg [175:0] placed;
  reg [175:0] bytes_next;
  integer i;

  wire emit;
  wire last;
  wire [4:0] count_after;
  wire accept;
  wire [2:0] position;
  wire [175:0] shifted;
  wire [16:0] payload_end;
  wire bytes_clk;

  // emit a word
  assign emit = room & ((count >= 5'd8) | (end_pending & (count != 5'd0)));
  assign last = end_pending & (count <= 5'd8);
  assign count_after = emit ? (last ? 5'd0 : count - 5'd8) : count;

  // A packet's final chunk is followed only after its last word has left,
  // so that every packet starts a new word.
  assign accept = chunk_valid & (end_pending ? (emit & last) : (count_after < 5'd8));
  assign position = (emit & last) ? 3'd0 : count[2:0];
  assign shifted = emit ? {64'd0, bytes[175:64]} : bytes;

  // place the chunk behind the bytes held
  always @* begin
    placed = {56'd0, chunk_data} << {position, 3'b000};
  end

  always @* begin
    bytes_next = shifted;
    if (accept) begin
      for (i = 0; i < 22; i = i + 1) begin
        if (i >= position) begin
          bytes_next[8 * i +: 8] = placed[8 * i +: 8];
        end
      end
    end
  end

  clock_gate u_bytes_gate (
    .clk(clk),
    .enable(emit | accept),
    .test_enable(scan_en),
    .gated_clk(bytes_clk)
  );

  always @(posedge bytes_clk) begin
    bytes <= bytes_next;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 5'd0;
      end_pending <= 1'b0;
      first_pending <= 1'b0;
    end
    else begin
      count <= count_after + (accept ? {1'b0, chunk_size} : 5'd0);

      if (accept & chunk_end) begin
        end_pending <= 1'b1;
      end
      else if (emit & last) begin
        end_pending <= 1'b0;
      end

      if (accept & chunk_first) begin
        first_pending <= 1'b1;
      end
      else if (emit) begin
        first_pending <= 1'b0;
      end
    end
  end

  // Latch the packet's checksum layout with its first chunk. The payload
  // starts at byte 4 and its end falls in word end_word after end_count bytes.
  assign payload_end = {1'b0, info_payload} + 17'd3;

  always @(posedge clk) begin
    if (!rst_n) begin
      long <= 1'b0;
      row <= 1'b0;
      end_word <= 14'd0;
      end_count <= 4'd0;
      tail_mask <= 8'd0;
      end_first <= 1'b0;
    end
    else if (accept & chunk_first) begin
      long <= info_long;
      row <= info_row;
      end_word <= payload_end[16:3];
      end_count <= {1'b0, payload_end[2:0]} + 4'd1;
      tail_mask <= ~(8'hFE << payload_end[2:0]);
      end_first <= payload_end[16:3] == 14'd0;
    end
  end

  assign chunk_accept = accept;
  assign word_valid = emit;
  assign word_data = bytes[63:0];
  assign word_count = last ? count[3:0] : 4'd8;
  assign word_first = first_pending;
  assign word_last = last;
  assign packet_long = long;
  assign packet_row = row;
  assign packet_end_word = end_word;
  assign packet_end_count = end_count;
  assign packet_tail_mask = tail_mask;
  assign packet_end_first = end_first;

endmodule

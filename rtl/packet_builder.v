// Packet builder
module packet_builder (
  input clk,
  input rst_n,
  input scan_en,
  input [31:0] opcodes,
  input row_valid,
  input row_fmt,
  input [4:0] row_slot,
  input [10:0] row_y,
  input [8:0] row_x,
  input [8:0] row_w,
  input [10:0] row_y_end,
  output row_done,
  input pix_valid,
  input [119:0] pix_chunk,
  input [3:0] pix_size,
  input pix_last,
  output pix_ready,
  input [8:0] dcs_avail,
  output dcs_rd_req,
  input dcs_rd_gnt,
  input dcs_rd_valid,
  input [31:0] dcs_rd_data,
  output dcs_commit,
  output fifo_reserve,
  input fifo_room,
  output fifo_we,
  output [63:0] fifo_data,
  output [7:0] fifo_valid,
  output fifo_last,
  output fifo_row
);

  localparam IDLE = 4'd0;
  localparam FORMAT = 4'd1;
  localparam ADDRESS_HEAD = 4'd2;
  localparam ADDRESS_BODY = 4'd3;
  localparam ADDRESS_TAIL = 4'd4;
  localparam PIXEL_HEAD = 4'd5;
  localparam PIXEL_TAIL = 4'd6;
  localparam PIXEL_WAIT = 4'd7;
  localparam COMMAND_HEAD = 4'd8;
  localparam COMMAND_BODY = 4'd9;
  localparam COMMAND_TAIL = 4'd10;

  // compute the header ECC over the first 24 bits
  function [7:0] header_ecc;
    input [23:0] h;
    begin
      header_ecc[0] = h[0] ^ h[1] ^ h[2] ^ h[4] ^ h[5] ^ h[7] ^ h[10] ^ h[11] ^ h[13] ^ h[16] ^ h[20] ^ h[21] ^ h[22] ^ h[23];
      header_ecc[1] = h[0] ^ h[1] ^ h[3] ^ h[4] ^ h[6] ^ h[8] ^ h[10] ^ h[12] ^ h[14] ^ h[17] ^ h[20] ^ h[21] ^ h[22] ^ h[23];
      header_ecc[2] = h[0] ^ h[2] ^ h[3] ^ h[5] ^ h[6] ^ h[9] ^ h[11] ^ h[12] ^ h[15] ^ h[18] ^ h[20] ^ h[21] ^ h[22];
      header_ecc[3] = h[1] ^ h[2] ^ h[3] ^ h[7] ^ h[8] ^ h[9] ^ h[13] ^ h[14] ^ h[15] ^ h[19] ^ h[20] ^ h[21] ^ h[23];
      header_ecc[4] = h[4] ^ h[5] ^ h[6] ^ h[7] ^ h[8] ^ h[9] ^ h[16] ^ h[17] ^ h[18] ^ h[19] ^ h[20] ^ h[22] ^ h[23];
      header_ecc[5] = h[10] ^ h[11] ^ h[12] ^ h[13] ^ h[14] ^ h[15] ^ h[16] ^ h[17] ^ h[18] ^ h[19] ^ h[21] ^ h[22] ^ h[23];
      header_ecc[7:6] = 2'b00;
    end
  endfunction

  reg [3:0] state;
  reg page;
  reg continue_row;
  reg format_known;
  reg format_last;
  reg window_open;
  reg [4:0] window_slot;
  reg [8:0] window_x;
  reg [8:0] window_w;
  reg [10:0] window_y_end;
  reg [10:0] window_y;
  reg [12:0] pixel_count;
  reg [10:0] column_start;
  reg [10:0] column_end;
  reg header_held;
  reg header_fetch;
  reg [24:0] header_word;
  reg command_ready;
  reg [14:0] words_left;
  reg [15:0] bytes_left;
  reg stream_wait;
  reg info_long;
  reg info_row;
  reg [15:0] info_payload;
  reg pixel_source;

  reg [1:0] queue_count;
  reg [1:0] queue_write;
  reg [1:0] queue_read;
  reg [39:0] queue_data [0:2];
  reg [2:0] queue_size [0:2];
  reg [2:0] queue_flags [0:2];

  reg [39:0] head_data;
  reg [2:0] head_size;
  reg [2:0] head_flags;
  reg put;
  reg [39:0] put_data;
  reg [2:0] put_size;
  reg put_first;
  reg put_end;
  reg put_pixels;

  wire boundary;
  wire queue_free;
  wire continues;
  wire header_long;
  wire [14:0] header_words;
  wire fetch_allowed;
  wire command_coming;
  wire fetch_req;
  wire stream_req;
  wire stream_data;
  wire [2:0] stream_size;
  wire queue_push;
  wire [39:0] push_data;
  wire [2:0] push_size;
  wire [2:0] push_flags;
  wire queue_valid;
  wire chunk_valid;
  wire [119:0] chunk_data;
  wire [3:0] chunk_size;
  wire chunk_first;
  wire chunk_end;
  wire chunk_accept;
  wire queue_pop;
  wire [23:0] pixel_header;
  wire [23:0] address_header;
  wire [23:0] format_header;
  wire [7:0] format_code;
  wire word_valid;
  wire [63:0] word_data;
  wire [3:0] word_count;
  wire word_first;
  wire word_last;
  wire packet_long;
  wire packet_row;
  wire [13:0] packet_end_word;
  wire [3:0] packet_end_count;
  wire [7:0] packet_tail_mask;
  wire packet_end_first;

  // A new packet starts once every chunk of the last one is in the assembler,
  // which has then latched the last packet's layout.
  assign boundary = (queue_count == 2'd0) & !pixel_source & !stream_wait;
  assign queue_free = (queue_count + {1'b0, stream_wait}) < 2'd3;

  // detect a row that continues the window
  assign continues = window_open & (row_slot == window_slot) & (row_x == window_x) & (row_w == window_w) & (row_y_end == window_y_end) & (row_y == window_y + 11'd1);

  // fetch and stream queued commands
  assign header_long = header_word[24];
  assign header_words = {1'b0, header_word[23:10]} + {14'd0, header_word[9:8] != 2'd0};
  assign fetch_allowed = (state != COMMAND_HEAD) & (state != COMMAND_BODY) & (state != COMMAND_TAIL);
  assign fetch_req = fetch_allowed & !header_held & !header_fetch & (dcs_avail != 9'd0);
  // Hold a new row while a whole queued command is on its way, so that every
  // command complete in the queue goes out at this row boundary.
  assign command_coming = ((dcs_avail != 9'd0) & !header_held) | header_fetch |
    (header_held & !command_ready & (!header_long | ({6'd0, dcs_avail} >= header_words)));
  assign stream_req = (state == COMMAND_BODY) & (words_left != 15'd0) & queue_free & !put;
  assign dcs_rd_req = fetch_req | stream_req;
  assign stream_data = stream_wait & dcs_rd_valid;
  assign stream_size = (bytes_left >= 16'd4) ? 3'd4 : bytes_left[2:0];

  // form the packet headers
  assign format_code = row_fmt ? opcodes[23:16] : opcodes[31:24];
  assign format_header = {format_code, 8'h3A, 8'h15};
  assign address_header = {8'h00, 8'h05, 8'h39};
  assign pixel_header = {3'd0, pixel_count, 8'h39};

  // queue the chunks of each packet in turn
  always @* begin
    put = 1'b0;
    put_data = 40'd0;
    put_size = 3'd4;
    put_first = 1'b0;
    put_end = 1'b0;
    put_pixels = 1'b0;
    case (state)
      FORMAT: begin
        put = boundary;
        put_data = {8'd0, header_ecc(format_header), format_header};
        put_first = 1'b1;
        put_end = 1'b1;
      end
      ADDRESS_HEAD: begin
        put = boundary;
        put_data = {8'd0, header_ecc(address_header), address_header};
        put_first = 1'b1;
      end
      ADDRESS_BODY: begin
        put = queue_free;
        put_size = 3'd5;
        if (page) begin
          put_data = {row_y_end[7:0], 5'd0, row_y_end[10:8], row_y[7:0], 5'd0, row_y[10:8], 8'h2B};
        end
        else begin
          put_data = {column_end[7:0], 5'd0, column_end[10:8], column_start[7:0], 5'd0, column_start[10:8], 8'h2A};
        end
      end
      ADDRESS_TAIL: begin
        put = queue_free;
        put_size = 3'd2;
        put_end = 1'b1;
      end
      PIXEL_HEAD: begin
        put = boundary;
        put_size = 3'd5;
        put_data = {continue_row ? opcodes[15:8] : opcodes[7:0], header_ecc(pixel_header), pixel_header};
        put_first = 1'b1;
        put_pixels = 1'b1;
      end
      PIXEL_TAIL: begin
        put = queue_free;
        put_size = 3'd2;
        put_end = 1'b1;
      end
      COMMAND_HEAD: begin
        put = boundary;
        put_data = {8'd0, header_ecc(header_word[23:0]), header_word[23:0]};
        put_first = 1'b1;
        put_end = !header_long;
      end
      COMMAND_TAIL: begin
        put = queue_free & !stream_wait;
        put_size = 3'd2;
        put_end = 1'b1;
      end
      default: begin
        put = 1'b0;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      page <= 1'b0;
      continue_row <= 1'b0;
      format_known <= 1'b0;
      format_last <= 1'b0;
      window_open <= 1'b0;
      window_slot <= 5'd0;
      window_x <= 9'd0;
      window_w <= 9'd0;
      window_y_end <= 11'd0;
      window_y <= 11'd0;
      pixel_count <= 13'd0;
      column_start <= 11'd0;
      column_end <= 11'd0;
      info_long <= 1'b0;
      info_row <= 1'b0;
      info_payload <= 16'd0;
      words_left <= 15'd0;
      bytes_left <= 16'd0;
      header_held <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          // Queued commands go first at a row boundary.
          pixel_count <= (row_fmt ? {2'd0, row_w, 2'd0} + {1'b0, row_w, 3'd0} : {row_w, 4'd0} - {4'd0, row_w}) + 13'd1;
          column_start <= {row_x, 2'd0};
          column_end <= {row_x, 2'd0} + {row_w, 2'd0} - 11'd1;
          if (command_ready) begin
            state <= COMMAND_HEAD;
          end
          else if (row_valid & !command_coming) begin
            page <= 1'b0;
            continue_row <= continues & format_known & (format_last == row_fmt);
            if (!format_known | (format_last != row_fmt)) begin
              state <= FORMAT;
            end
            else if (continues) begin
              state <= PIXEL_HEAD;
            end
            else begin
              state <= ADDRESS_HEAD;
            end
          end
        end
        FORMAT: begin
          if (put) begin
            info_long <= 1'b0;
            info_row <= 1'b0;
            info_payload <= 16'd0;
            format_known <= 1'b1;
            format_last <= row_fmt;
            window_open <= 1'b0;
            state <= ADDRESS_HEAD;
          end
        end
        ADDRESS_HEAD: begin
          if (put) begin
            info_long <= 1'b1;
            info_row <= 1'b0;
            info_payload <= 16'd5;
            state <= ADDRESS_BODY;
          end
        end
        ADDRESS_BODY: begin
          if (put) begin
            state <= ADDRESS_TAIL;
          end
        end
        ADDRESS_TAIL: begin
          if (put) begin
            page <= 1'b1;
            state <= page ? PIXEL_HEAD : ADDRESS_HEAD;
          end
        end
        PIXEL_HEAD: begin
          if (put) begin
            info_long <= 1'b1;
            info_row <= 1'b1;
            info_payload <= {3'd0, pixel_count};
            state <= PIXEL_TAIL;
          end
        end
        PIXEL_TAIL: begin
          if (put) begin
            state <= PIXEL_WAIT;
          end
        end
        PIXEL_WAIT: begin
          // The row is built once its checksum chunk has left the queue.
          if (boundary) begin
            window_open <= 1'b1;
            window_slot <= row_slot;
            window_x <= row_x;
            window_w <= row_w;
            window_y_end <= row_y_end;
            window_y <= row_y;
            state <= IDLE;
          end
        end
        COMMAND_HEAD: begin
          if (put) begin
            info_long <= header_long;
            info_row <= 1'b0;
            info_payload <= header_word[23:8];
            header_held <= 1'b0;
            window_open <= 1'b0;
            words_left <= header_long ? header_words : 15'd0;
            bytes_left <= header_word[23:8];
            state <= header_long ? COMMAND_BODY : IDLE;
          end
        end
        COMMAND_BODY: begin
          if (dcs_rd_gnt) begin
            words_left <= words_left - 15'd1;
          end
          if (stream_data) begin
            bytes_left <= bytes_left - {13'd0, stream_size};
          end
          if ((words_left == 15'd0) & !stream_wait) begin
            state <= COMMAND_TAIL;
          end
        end
        COMMAND_TAIL: begin
          if (put) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (header_fetch & dcs_rd_valid) begin
        header_held <= 1'b1;
      end
    end
  end

  assign row_done = (state == PIXEL_WAIT) & boundary;

  // Commit a queued packet once all its words are read, so a link reset
  // before that reads it again from its header.
  assign dcs_commit = ((state == COMMAND_HEAD) & put & !header_long) | ((state == COMMAND_TAIL) & put);

  // track the command header and stream
  always @(posedge clk) begin
    if (!rst_n) begin
      header_fetch <= 1'b0;
      stream_wait <= 1'b0;
      command_ready <= 1'b0;
    end
    else begin
      header_fetch <= fetch_req & dcs_rd_gnt;
      stream_wait <= stream_req & dcs_rd_gnt;
      command_ready <= header_held & (state != COMMAND_HEAD) & (!header_long | ({6'd0, dcs_avail} >= header_words));
    end
  end

  always @(posedge clk) begin
    if (header_fetch & dcs_rd_valid) begin
      header_word <= {dcs_rd_data[31], dcs_rd_data[23:0]};
    end
  end

  // queue chunks towards the assembler
  assign queue_push = put | stream_data;
  assign push_data = stream_data ? {8'd0, dcs_rd_data} : put_data;
  assign push_size = stream_data ? stream_size : put_size;
  assign push_flags = stream_data ? 3'b000 : {put_pixels, put_end, put_first};

  always @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= push_data;
      queue_size[queue_write] <= push_size;
      queue_flags[queue_write] <= push_flags;
    end
  end

  assign queue_valid = queue_count != 2'd0;

  // read the queue head
  always @* begin
    case (queue_read)
      2'd0: begin
        head_data = queue_data[0];
        head_size = queue_size[0];
        head_flags = queue_flags[0];
      end
      2'd1: begin
        head_data = queue_data[1];
        head_size = queue_size[1];
        head_flags = queue_flags[1];
      end
      default: begin
        head_data = queue_data[2];
        head_size = queue_size[2];
        head_flags = queue_flags[2];
      end
    endcase
  end

  assign queue_pop = !pixel_source & chunk_accept;

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      pixel_source <= 1'b0;
    end
    else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
      if (queue_push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end

      // Take pixel chunks after the pixel packet's header chunk, up to the
      // row's last group.
      if (queue_pop & head_flags[2]) begin
        pixel_source <= 1'b1;
      end
      else if (pixel_source & chunk_accept & pix_last) begin
        pixel_source <= 1'b0;
      end
    end
  end

  assign chunk_valid = pixel_source ? pix_valid : queue_valid;
  assign chunk_data = pixel_source ? pix_chunk : {80'd0, head_data};
  assign chunk_size = pixel_source ? pix_size : {1'b0, head_size};
  assign chunk_first = !pixel_source & head_flags[0];
  assign chunk_end = !pixel_source & head_flags[1];
  assign pix_ready = pixel_source & chunk_accept;

  word_assembler u_assembler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .chunk_valid(chunk_valid),
    .chunk_data(chunk_data),
    .chunk_size(chunk_size),
    .chunk_first(chunk_first),
    .chunk_end(chunk_end),
    .chunk_accept(chunk_accept),
    .info_long(info_long),
    .info_row(info_row),
    .info_payload(info_payload),
    .room(fifo_room),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_count(word_count),
    .word_first(word_first),
    .word_last(word_last),
    .packet_long(packet_long),
    .packet_row(packet_row),
    .packet_end_word(packet_end_word),
    .packet_end_count(packet_end_count),
    .packet_tail_mask(packet_tail_mask),
    .packet_end_first(packet_end_first)
  );

  assign fifo_reserve = word_valid;

  checksum_inserter u_checksum (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_count(word_count),
    .word_first(word_first),
    .word_last(word_last),
    .packet_long(packet_long),
    .packet_row(packet_row),
    .packet_end_word(packet_end_word),
    .packet_end_count(packet_end_count),
    .packet_tail_mask(packet_tail_mask),
    .packet_end_first(packet_end_first),
    .fifo_we(fifo_we),
    .fifo_data(fifo_data),
    .fifo_valid(fifo_valid),
    .fifo_last(fifo_last),
    .fifo_row(fifo_row)
  );

endmodule

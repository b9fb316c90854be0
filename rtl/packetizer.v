// Packetizer of one link
module packetizer #(
  parameter LINK = 0
) (
  input clk,
  input rst_n,
  input link_rst_n,
  input scan_en,
  input iss_valid,
  output iss_ready,
  input [4:0] iss_slot,
  input [10:0] iss_row,
  input [9:0] iss_addr,
  input [8:0] iss_words,
  input [3:0] iss_offset,
  input iss_fmt,
  input [8:0] iss_x,
  input [8:0] iss_w,
  input [10:0] iss_y_end,
  output sent,
  output [4:0] sent_slot,
  output rd_req,
  output [10:0] rd_addr,
  input rd_gnt,
  input [127:0] rd_data,
  input rd_valid,
  input [31:0] opcodes,
  input dcs_push,
  input [31:0] dcs_wdata,
  output [8:0] dcs_level,
  output dcs_full,
  input ppi_clk,
  input ppi_rst_n,
  output [63:0] ppi_data,
  output [7:0] ppi_byte_valid,
  output ppi_hs_req,
  output ppi_clk_req,
  input ppi_hs_ready
);

  reg [1:0] issued;
  reg [1:0] read_started;
  reg [1:0] align_started;
  reg [1:0] built;
  reg [1:0] done;
  reg ready;
  reg [2:0] rows_acked;
  reg sent_pulse;
  reg [4:0] sent_entry_slot;

  wire [4:0] entry_slot [0:1];
  wire [10:0] entry_row [0:1];
  wire [9:0] entry_addr [0:1];
  wire [8:0] entry_words [0:1];
  wire [3:0] entry_offset [0:1];
  wire entry_fmt [0:1];
  wire [8:0] entry_x [0:1];
  wire [8:0] entry_w [0:1];
  wire [10:0] entry_y_end [0:1];
  wire pipe_rst_n;
  wire issue;
  wire report;
  wire [1:0] issued_next;
  wire [1:0] done_next;
  wire [1:0] held_next;
  wire [2:0] rows_done_gray;
  wire [2:0] rows_seen_gray;
  wire [2:0] rows_seen;
  wire reader_take;
  wire realigner_take;
  wire row_done;
  wire buffer_valid;
  wire [127:0] buffer_data;
  wire buffer_pop;
  wire group_valid;
  wire [119:0] group;
  wire group_last;
  wire group_fmt;
  wire group_ready;
  wire chunk_valid;
  wire [119:0] chunk;
  wire [3:0] chunk_size;
  wire chunk_last;
  wire chunk_ready;
  wire [8:0] dcs_avail;
  wire dcs_rd_req;
  wire dcs_rd_gnt;
  wire dcs_rd_valid;
  wire [31:0] dcs_rd_data;
  wire dcs_commit;
  wire fifo_reserve;
  wire fifo_room;
  wire fifo_we;
  wire [63:0] fifo_wdata;
  wire [7:0] fifo_wvalid;
  wire fifo_wlast;
  wire fifo_wrow;
  wire fifo_pop;
  wire [73:0] fifo_rdata;
  wire [4:0] fifo_count;
  wire [4:0] fifo_marks;
  wire [63:0] lane_data;
  wire [7:0] lane_valid;

  // The packet path restarts on a link reset, and the issued rows stay.
  assign pipe_rst_n = rst_n & link_rst_n;

  // hold the issued rows
  assign issue = iss_valid & ready;

  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_entry
      wire entry_clk;
      reg [68:0] fields;

      clock_gate u_gate (
        .clk(clk),
        .enable(issue & (issued[0] == i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        fields <= {iss_slot, iss_row, iss_addr, iss_words, iss_offset, iss_fmt, iss_x, iss_w, iss_y_end};
      end

      assign entry_slot[i] = fields[68:64];
      assign entry_row[i] = fields[63:53];
      assign entry_addr[i] = fields[52:43];
      assign entry_words[i] = fields[42:34];
      assign entry_offset[i] = fields[33:30];
      assign entry_fmt[i] = fields[29];
      assign entry_x[i] = fields[28:20];
      assign entry_w[i] = fields[19:11];
      assign entry_y_end[i] = fields[10:0];
    end
  endgenerate

  // count sent reports from the PPI side
  sync_bits #(
    .WIDTH(3)
  ) u_rows_sync (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .d(rows_done_gray),
    .q(rows_seen_gray)
  );

  assign rows_seen = {rows_seen_gray[2], rows_seen_gray[2] ^ rows_seen_gray[1], rows_seen_gray[2] ^ rows_seen_gray[1] ^ rows_seen_gray[0]};
  assign report = rows_seen != rows_acked;

  always @(posedge clk) begin
    if (!pipe_rst_n) begin
      rows_acked <= 3'd0;
      sent_pulse <= 1'b0;
    end
    else begin
      if (report) begin
        rows_acked <= rows_acked + 3'd1;
      end
      sent_pulse <= report;
    end
  end

  always @(posedge clk) begin
    if (report) begin
      sent_entry_slot <= entry_slot[done[0]];
    end
  end

  assign sent = sent_pulse;
  assign sent_slot = sent_entry_slot;

  // Entries are counted modulo 4 at each stage, and a link reset takes every
  // stage back to the oldest row not reported sent.
  assign issued_next = issued + {1'b0, issue};
  assign done_next = done + {1'b0, report & pipe_rst_n};
  assign held_next = issued_next - done_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      issued <= 2'd0;
      read_started <= 2'd0;
      align_started <= 2'd0;
      built <= 2'd0;
      done <= 2'd0;
      ready <= 1'b0;
    end
    else begin
      issued <= issued_next;
      done <= done_next;
      ready <= link_rst_n & (held_next != 2'd2);
      if (!link_rst_n) begin
        read_started <= done;
        align_started <= done;
        built <= done;
      end
      else begin
        read_started <= read_started + {1'b0, reader_take};
        align_started <= align_started + {1'b0, realigner_take};
        built <= built + {1'b0, row_done};
      end
    end
  end

  assign iss_ready = ready;

  // read, realign, pack and build
  row_reader #(
    .LINK(LINK)
  ) u_reader (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .row_valid(read_started != issued),
    .row_addr(entry_addr[read_started[0]]),
    .row_words(entry_words[read_started[0]]),
    .row_take(reader_take),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .word_valid(buffer_valid),
    .word_data(buffer_data),
    .word_pop(buffer_pop)
  );

  byte_realigner u_realigner (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .row_valid(align_started != issued),
    .row_offset(entry_offset[align_started[0]]),
    .row_groups(entry_w[align_started[0]]),
    .row_words(entry_words[align_started[0]]),
    .row_fmt(entry_fmt[align_started[0]]),
    .row_take(realigner_take),
    .in_valid(buffer_valid),
    .in_data(buffer_data),
    .in_pop(buffer_pop),
    .out_valid(group_valid),
    .out_group(group),
    .out_last(group_last),
    .out_fmt(group_fmt),
    .out_ready(group_ready)
  );

  pixel_packer u_packer (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .in_valid(group_valid),
    .in_group(group),
    .in_last(group_last),
    .in_fmt(group_fmt),
    .in_ready(group_ready),
    .out_valid(chunk_valid),
    .out_chunk(chunk),
    .out_size(chunk_size),
    .out_last(chunk_last),
    .out_ready(chunk_ready)
  );

  dcs_queue u_dcs_queue (
    .clk(clk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .push(dcs_push),
    .wdata(dcs_wdata),
    .level(dcs_level),
    .full(dcs_full),
    .avail(dcs_avail),
    .rd_req(dcs_rd_req),
    .rd_gnt(dcs_rd_gnt),
    .rd_valid(dcs_rd_valid),
    .rd_data(dcs_rd_data),
    .commit(dcs_commit)
  );

  packet_builder u_builder (
    .clk(clk),
    .rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .opcodes(opcodes),
    .row_valid(built != issued),
    .row_fmt(entry_fmt[built[0]]),
    .row_slot(entry_slot[built[0]]),
    .row_y(entry_row[built[0]]),
    .row_x(entry_x[built[0]]),
    .row_w(entry_w[built[0]]),
    .row_y_end(entry_y_end[built[0]]),
    .row_done(row_done),
    .pix_valid(chunk_valid),
    .pix_chunk(chunk),
    .pix_size(chunk_size),
    .pix_last(chunk_last),
    .pix_ready(chunk_ready),
    .dcs_avail(dcs_avail),
    .dcs_rd_req(dcs_rd_req),
    .dcs_rd_gnt(dcs_rd_gnt),
    .dcs_rd_valid(dcs_rd_valid),
    .dcs_rd_data(dcs_rd_data),
    .dcs_commit(dcs_commit),
    .fifo_reserve(fifo_reserve),
    .fifo_room(fifo_room),
    .fifo_we(fifo_we),
    .fifo_data(fifo_wdata),
    .fifo_valid(fifo_wvalid),
    .fifo_last(fifo_wlast),
    .fifo_row(fifo_wrow)
  );

  // cross to the byte clock
  async_fifo #(
    .WIDTH(74),
    .DEPTH_BITS(4)
  ) u_fifo (
    .wr_clk(clk),
    .wr_rst_n(pipe_rst_n),
    .scan_en(scan_en),
    .wr_reserve(fifo_reserve),
    .wr_room(fifo_room),
    .wr_en(fifo_we),
    .wr_mark(fifo_wlast),
    .wr_data({fifo_wrow, fifo_wlast, fifo_wvalid, fifo_wdata}),
    .rd_clk(ppi_clk),
    .rd_rst_n(ppi_rst_n),
    .rd_pop(fifo_pop),
    .rd_data(fifo_rdata),
    .rd_count(fifo_count),
    .rd_marks(fifo_marks)
  );

  lane_distributor u_lanes (
    .data(fifo_rdata[63:0]),
    .byte_valid(fifo_rdata[71:64]),
    .lane_data(lane_data),
    .lane_valid(lane_valid)
  );

  ppi_transmitter #(
    .COUNT_BITS(5),
    .START_WORDS(8)
  ) u_transmitter (
    .clk(ppi_clk),
    .rst_n(ppi_rst_n),
    .scan_en(scan_en),
    .fifo_count(fifo_count),
    .fifo_marks(fifo_marks),
    .fifo_data(lane_data),
    .fifo_valid(lane_valid),
    .fifo_last(fifo_rdata[72]),
    .fifo_row(fifo_rdata[73]),
    .fifo_pop(fifo_pop),
    .ppi_data(ppi_data),
    .ppi_byte_valid(ppi_byte_valid),
    .ppi_hs_req(ppi_hs_req),
    .ppi_clk_req(ppi_clk_req),
    .ppi_hs_ready(ppi_hs_ready),
    .rows_done_gray(rows_done_gray)
  );

endmodule

// Cocoara-DSI top level
module cocoara_dsi #(
  parameter SLOTS = 9
) (
  input core_clk,
  input core_rst_n,
  input pt_rst_n,
  input ppi_clk,
  input ppi_rst_n,
  input reg_clk,
  input reg_rst_n,
  input [127:0] cmp_data,
  input cmp_link,
  input cmp_last,
  input cmp_valid,
  output [1:0] cmp_ready,
  input [255:0] isp_data,
  input [31:0] isp_be,
  input isp_valid,
  output isp_ready,
  output [255:0] fab_data,
  output [31:0] fab_be,
  output fab_valid,
  input fab_ready,
  output [63:0] ppi0_data,
  output [7:0] ppi0_byte_valid,
  output ppi0_hs_req,
  input ppi0_hs_ready,
  output ppi0_clk_req,
  output [63:0] ppi1_data,
  output [7:0] ppi1_byte_valid,
  output ppi1_hs_req,
  input ppi1_hs_ready,
  output ppi1_clk_req,
  input te0,
  input te1,
  input csr_req,
  input csr_write,
  input [11:0] csr_addr,
  input [31:0] csr_wdata,
  output csr_ack,
  output [31:0] csr_rdata,
  output csr_irq,
  input scan_en,
  input test_mode,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  // resets
  wire core_rst_sync_n;
  wire pt_rst_sync_n;
  wire link_rst_async_n;
  reg link_rst_n;
  wire ppi_side_rst_n;
  wire reg_rst_sync_n;

  // register port
  wire core_req;
  wire core_write;
  wire [11:0] core_addr;
  wire [31:0] core_wdata;
  wire core_ack;
  wire [31:0] core_rdata;
  wire core_irq;
  wire reg_irq;

  // configuration
  wire [1:0] te_sync_en;
  wire [11:0] lines0;
  wire [11:0] lines1;
  wire [1:0] lines_write;
  wire [15:0] line_time0;
  wire [15:0] line_time1;
  wire [11:0] te_line0;
  wire [11:0] te_line1;
  wire [11:0] te_window0;
  wire [11:0] te_window1;
  wire [11:0] margin_base0;
  wire [11:0] margin_base1;
  wire [3:0] drift_shift0;
  wire [3:0] drift_shift1;
  wire [15:0] latency0;
  wire [15:0] latency1;
  wire [31:0] opcodes0;
  wire [31:0] opcodes1;

  // rectangle queue
  wire rect_push;
  wire rect_push_link;
  wire [63:0] rect_push_desc;
  wire [1:0] rect_full;
  wire [6:0] rect_level0;
  wire [6:0] rect_level1;
  wire [1:0] rq_head_valid;
  wire rq_pop_req;
  wire rq_pop_link;
  wire rq_desc_valid;
  wire rq_desc_link;
  wire [63:0] rq_desc;

  // DCS queues
  wire [1:0] dcs_push;
  wire [31:0] dcs_wdata;
  wire [8:0] dcs_level0;
  wire [8:0] dcs_level1;
  wire [1:0] dcs_full;

  // trackers
  wire [1:0] est_valid;
  wire [11:0] s_ahead0;
  wire [11:0] s_ahead1;
  wire [12:0] hi_limit0;
  wire [12:0] hi_limit1;
  wire [11:0] estimate0;
  wire [11:0] estimate1;
  wire [11:0] lines_since_te0;
  wire [11:0] lines_since_te1;
  wire [1:0] te_glitch;
  wire [1:0] te_missing;

  // line banks
  wire wr_en;
  wire [10:0] wr_addr;
  wire [127:0] wr_data;
  wire rd_req0;
  wire [10:0] rd_addr0;
  wire rd_gnt0;
  wire [127:0] rd_data0;
  wire rd_valid0;
  wire rd_req1;
  wire [10:0] rd_addr1;
  wire rd_gnt1;
  wire [127:0] rd_data1;
  wire rd_valid1;
  wire [1:0] cmp_last_err;

  // row issue and report
  wire iss0_valid;
  wire iss0_ready;
  wire [4:0] iss0_slot;
  wire [10:0] iss0_row;
  wire [9:0] iss0_addr;
  wire [8:0] iss0_words;
  wire [3:0] iss0_offset;
  wire iss0_fmt;
  wire [8:0] iss0_x;
  wire [8:0] iss0_w;
  wire [10:0] iss0_y_end;
  wire iss1_valid;
  wire iss1_ready;
  wire [4:0] iss1_slot;
  wire [10:0] iss1_row;
  wire [9:0] iss1_addr;
  wire [8:0] iss1_words;
  wire [3:0] iss1_offset;
  wire iss1_fmt;
  wire [8:0] iss1_x;
  wire [8:0] iss1_w;
  wire [10:0] iss1_y_end;
  wire sent0;
  wire [4:0] sent0_slot;
  wire sent1;
  wire [4:0] sent1_slot;
  wire [4:0] slots_used0;
  wire [4:0] slots_used1;

  // line fill and scheduler
  wire fill_load;
  wire fill_load_link;
  wire [4:0] fill_load_slot;
  wire [SLOTS*9-1:0] fill_slot_words;
  wire [SLOTS*11-1:0] fill_slot_rows;
  wire [SLOTS-1:0] fill_slot_sent;
  wire fill_done;
  wire [4:0] fill_done_slot;
  wire fill_done_first;
  wire [9:0] fill_done_addr;
  wire [1:0] fill_free;
  wire [4:0] fill_free_slot0;
  wire [4:0] fill_free_slot1;
  wire [1:0] fill_free_last;

  // synchronize resets
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  reset_sync u_pt_reset (
    .clk(core_clk),
    .rst_in_n(pt_rst_n),
    .test_mode(test_mode),
    .rst_out_n(pt_rst_sync_n)
  );

  reset_sync u_link_reset (
    .clk(core_clk),
    .rst_in_n(ppi_rst_n),
    .test_mode(test_mode),
    .rst_out_n(link_rst_async_n)
  );

  // Register the link reset once more in core_clk
  // The link reset asserts at any instant and clears none of the registers
  // that must survive it, so they all take it from this flop on one edge.
  always @(posedge core_clk) begin
    link_rst_n <= link_rst_async_n;
  end

  // The PPI side also resets with the core, so that both FIFO sides clear together.
  reset_sync u_ppi_reset (
    .clk(ppi_clk),
    .rst_in_n(ppi_rst_n & core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ppi_side_rst_n)
  );

  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_in_n(reg_rst_n),
    .test_mode(test_mode),
    .rst_out_n(reg_rst_sync_n)
  );

  // pass-through
  pass_through u_pass_through (
    .clk(core_clk),
    .rst_n(pt_rst_sync_n),
    .scan_en(scan_en),
    .isp_data(isp_data),
    .isp_be(isp_be),
    .isp_valid(isp_valid),
    .isp_ready(isp_ready),
    .fab_data(fab_data),
    .fab_be(fab_be),
    .fab_valid(fab_valid),
    .fab_ready(fab_ready)
  );

  // register port
  csr_bridge u_csr_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .core_req(core_req),
    .core_write(core_write),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  csr_regs #(
    .SLOTS(SLOTS)
  ) u_csr_regs (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .req(core_req),
    .write(core_write),
    .addr(core_addr),
    .wdata(core_wdata),
    .ack(core_ack),
    .rdata(core_rdata),
    .irq(core_irq),
    .te_sync_en(te_sync_en),
    .lines0(lines0),
    .lines1(lines1),
    .lines_write(lines_write),
    .line_time0(line_time0),
    .line_time1(line_time1),
    .te_line0(te_line0),
    .te_line1(te_line1),
    .te_window0(te_window0),
    .te_window1(te_window1),
    .margin_base0(margin_base0),
    .margin_base1(margin_base1),
    .drift_shift0(drift_shift0),
    .drift_shift1(drift_shift1),
    .latency0(latency0),
    .latency1(latency1),
    .opcodes0(opcodes0),
    .opcodes1(opcodes1),
    .rect_push(rect_push),
    .rect_push_link(rect_push_link),
    .rect_push_desc(rect_push_desc),
    .rect_full(rect_full),
    .rect_level0(rect_level0),
    .rect_level1(rect_level1),
    .dcs_push(dcs_push),
    .dcs_wdata(dcs_wdata),
    .dcs_level0(dcs_level0),
    .dcs_level1(dcs_level1),
    .dcs_full(dcs_full),
    .te_valid(est_valid),
    .estimate0(estimate0),
    .estimate1(estimate1),
    .lines_since_te0(lines_since_te0),
    .lines_since_te1(lines_since_te1),
    .te_glitch(te_glitch),
    .te_missing(te_missing),
    .cmp_last_err(cmp_last_err),
    .row_sent({sent1, sent0}),
    .slots_used0(slots_used0),
    .slots_used1(slots_used1)
  );

  // interrupt into reg_clk
  sync_bits #(
    .WIDTH(1)
  ) u_irq_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_sync_n),
    .d(core_irq),
    .q(reg_irq)
  );

  assign csr_irq = reg_irq & reg_rst_sync_n;

  // rectangle queue
  rect_queue u_rect_queue (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .push_valid(rect_push),
    .push_link(rect_push_link),
    .push_desc(rect_push_desc),
    .full(rect_full),
    .level0(rect_level0),
    .level1(rect_level1),
    .head_valid(rq_head_valid),
    .pop_req(rq_pop_req),
    .pop_link(rq_pop_link),
    .desc_valid(rq_desc_valid),
    .desc_link(rq_desc_link),
    .desc(rq_desc)
  );

  // scan trackers
  scanline_tracker u_tracker0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .te(te0),
    .sync_en(te_sync_en[0]),
    .lines(lines0),
    .line_time(line_time0),
    .te_line(te_line0),
    .te_window(te_window0),
    .margin_base(margin_base0),
    .drift_shift(drift_shift0),
    .est_valid(est_valid[0]),
    .s_ahead(s_ahead0),
    .hi_limit(hi_limit0),
    .estimate(estimate0),
    .lines_since_te(lines_since_te0),
    .glitch(te_glitch[0]),
    .missing(te_missing[0])
  );

  scanline_tracker u_tracker1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .te(te1),
    .sync_en(te_sync_en[1]),
    .lines(lines1),
    .line_time(line_time1),
    .te_line(te_line1),
    .te_window(te_window1),
    .margin_base(margin_base1),
    .drift_shift(drift_shift1),
    .est_valid(est_valid[1]),
    .s_ahead(s_ahead1),
    .hi_limit(hi_limit1),
    .estimate(estimate1),
    .lines_since_te(lines_since_te1),
    .glitch(te_glitch[1]),
    .missing(te_missing[1])
  );

  // line fill
  line_fill #(
    .SLOTS(SLOTS)
  ) u_line_fill (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .core_rst_async_n(core_rst_sync_n),
    .cmp_data(cmp_data),
    .cmp_link(cmp_link),
    .cmp_last(cmp_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .cmp_last_err(cmp_last_err),
    .fill_load(fill_load),
    .fill_load_link(fill_load_link),
    .fill_load_slot(fill_load_slot),
    .fill_slot_words(fill_slot_words),
    .fill_slot_rows(fill_slot_rows),
    .fill_slot_sent(fill_slot_sent),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .fill_done_first(fill_done_first),
    .fill_done_addr(fill_done_addr),
    .fill_free(fill_free),
    .fill_free_slot0(fill_free_slot0),
    .fill_free_slot1(fill_free_slot1),
    .fill_free_last(fill_free_last)
  );

  // scheduler
  write_scheduler #(
    .SLOTS(SLOTS)
  ) u_write_scheduler (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .rq_head_valid(rq_head_valid),
    .rq_pop_req(rq_pop_req),
    .rq_pop_link(rq_pop_link),
    .rq_desc_valid(rq_desc_valid),
    .rq_desc_link(rq_desc_link),
    .rq_desc(rq_desc),
    .te_sync_en(te_sync_en),
    .latency0(latency0),
    .latency1(latency1),
    .line_time0(line_time0),
    .line_time1(line_time1),
    .lines0(lines0),
    .lines1(lines1),
    .lines_write(lines_write),
    .est_valid(est_valid),
    .s_ahead0(s_ahead0),
    .s_ahead1(s_ahead1),
    .hi_limit0(hi_limit0),
    .hi_limit1(hi_limit1),
    .fill_load(fill_load),
    .fill_load_link(fill_load_link),
    .fill_load_slot(fill_load_slot),
    .fill_slot_words(fill_slot_words),
    .fill_slot_rows(fill_slot_rows),
    .fill_slot_sent(fill_slot_sent),
    .fill_done(fill_done),
    .fill_done_slot(fill_done_slot),
    .fill_done_first(fill_done_first),
    .fill_done_addr(fill_done_addr),
    .fill_free(fill_free),
    .fill_free_slot0(fill_free_slot0),
    .fill_free_slot1(fill_free_slot1),
    .fill_free_last(fill_free_last),
    .iss0_valid(iss0_valid),
    .iss0_ready(iss0_ready),
    .iss0_slot(iss0_slot),
    .iss0_row(iss0_row),
    .iss0_addr(iss0_addr),
    .iss0_words(iss0_words),
    .iss0_offset(iss0_offset),
    .iss0_fmt(iss0_fmt),
    .iss0_x(iss0_x),
    .iss0_w(iss0_w),
    .iss0_y_end(iss0_y_end),
    .sent0(sent0),
    .sent0_slot(sent0_slot),
    .iss1_valid(iss1_valid),
    .iss1_ready(iss1_ready),
    .iss1_slot(iss1_slot),
    .iss1_row(iss1_row),
    .iss1_addr(iss1_addr),
    .iss1_words(iss1_words),
    .iss1_offset(iss1_offset),
    .iss1_fmt(iss1_fmt),
    .iss1_x(iss1_x),
    .iss1_w(iss1_w),
    .iss1_y_end(iss1_y_end),
    .sent1(sent1),
    .sent1_slot(sent1_slot),
    .slots_used0(slots_used0),
    .slots_used1(slots_used1)
  );

  // line banks
  line_banks u_line_banks (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_req0(rd_req0),
    .rd_addr0(rd_addr0),
    .rd_gnt0(rd_gnt0),
    .rd_data0(rd_data0),
    .rd_valid0(rd_valid0),
    .rd_req1(rd_req1),
    .rd_addr1(rd_addr1),
    .rd_gnt1(rd_gnt1),
    .rd_data1(rd_data1),
    .rd_valid1(rd_valid1)
  );

  // packetizers
  packetizer #(
    .LINK(0)
  ) u_packetizer0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .link_rst_n(link_rst_n),
    .scan_en(scan_en),
    .iss_valid(iss0_valid),
    .iss_ready(iss0_ready),
    .iss_slot(iss0_slot),
    .iss_row(iss0_row),
    .iss_addr(iss0_addr),
    .iss_words(iss0_words),
    .iss_offset(iss0_offset),
    .iss_fmt(iss0_fmt),
    .iss_x(iss0_x),
    .iss_w(iss0_w),
    .iss_y_end(iss0_y_end),
    .sent(sent0),
    .sent_slot(sent0_slot),
    .rd_req(rd_req0),
    .rd_addr(rd_addr0),
    .rd_gnt(rd_gnt0),
    .rd_data(rd_data0),
    .rd_valid(rd_valid0),
    .opcodes(opcodes0),
    .dcs_push(dcs_push[0]),
    .dcs_wdata(dcs_wdata),
    .dcs_level(dcs_level0),
    .dcs_full(dcs_full[0]),
    .ppi_clk(ppi_clk),
    .ppi_rst_n(ppi_side_rst_n),
    .ppi_data(ppi0_data),
    .ppi_byte_valid(ppi0_byte_valid),
    .ppi_hs_req(ppi0_hs_req),
    .ppi_clk_req(ppi0_clk_req),
    .ppi_hs_ready(ppi0_hs_ready)
  );

  packetizer #(
    .LINK(1)
  ) u_packetizer1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .link_rst_n(link_rst_n),
    .scan_en(scan_en),
    .iss_valid(iss1_valid),
    .iss_ready(iss1_ready),
    .iss_slot(iss1_slot),
    .iss_row(iss1_row),
    .iss_addr(iss1_addr),
    .iss_words(iss1_words),
    .iss_offset(iss1_offset),
    .iss_fmt(iss1_fmt),
    .iss_x(iss1_x),
    .iss_w(iss1_w),
    .iss_y_end(iss1_y_end),
    .sent(sent1),
    .sent_slot(sent1_slot),
    .rd_req(rd_req1),
    .rd_addr(rd_addr1),
    .rd_gnt(rd_gnt1),
    .rd_data(rd_data1),
    .rd_valid(rd_valid1),
    .opcodes(opcodes1),
    .dcs_push(dcs_push[1]),
    .dcs_wdata(dcs_wdata),
    .dcs_level(dcs_level1),
    .dcs_full(dcs_full[1]),
    .ppi_clk(ppi_clk),
    .ppi_rst_n(ppi_side_rst_n),
    .ppi_data(ppi1_data),
    .ppi_byte_valid(ppi1_byte_valid),
    .ppi_hs_req(ppi1_hs_req),
    .ppi_clk_req(ppi1_clk_req),
    .ppi_hs_ready(ppi1_hs_ready)
  );

  // Scan chains are stitched in the layout flow.
  assign scan_out = 8'd0;

endmodule

// Display pipe testbench
`timescale 1ns/1ps

module cocoara_dsi_tb;
  import bench_pkg::*;

  localparam int MAX_RECTS = 256;
  localparam int CASE_WORDS = 16384;
  localparam bit [31:0] CASE_MAGIC = 32'hCDC05E01;
  localparam bit [31:0] PACKING_MAGIC = 32'hCDC05E02;
  localparam bit [31:0] OPCODES_RESET = 32'h7F772D2C;
  int error_limit = 40;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_SLOTS = 12'h014;
  localparam int LINES = 'h00;
  localparam int LINE_TIME = 'h04;
  localparam int TE_LINE = 'h08;
  localparam int TE_WINDOW = 'h0C;
  localparam int MARGIN = 'h10;
  localparam int LATENCY = 'h14;
  localparam int OPCODES = 'h18;
  localparam int RECT_LO = 'h1C;
  localparam int RECT_HI = 'h20;
  localparam int RECT_STATUS = 'h24;
  localparam int DCS_DATA = 'h28;
  localparam int DCS_STATUS = 'h2C;
  localparam int ROWS_SENT = 'h30;
  localparam int TRACK = 'h34;

  // interrupt bits
  localparam int IRQ_CMP_LAST = 0;
  localparam int IRQ_TE_MISSING = 2;
  localparam int IRQ_TE_GLITCH = 4;
  localparam int IRQ_RECT_ERR = 6;
  localparam int IRQ_DCS_ERR = 8;

  // run settings
  real core_period = 1.111;
  real core_stretch = 1.0;
  real core_rise_time = -1.0;
  real ppi_period = 3.5556;
  real reg_period = 10.0;
  string test_name = "workload";
  bit [31:0] run_seed = 32'd1;
  bit settings_ready = 1'b0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ppi_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pt_rst_n = 1'b0;
  logic ppi_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // composer stream
  logic [127:0] cmp_data = '0;
  logic cmp_link = 1'b0;
  logic cmp_last = 1'b0;
  logic cmp_valid = 1'b0;
  logic [127:0] cmp_data_next = '0;
  logic cmp_link_next = 1'b0;
  logic cmp_last_next = 1'b0;
  logic cmp_valid_next = 1'b0;
  wire [1:0] cmp_ready;

  // pass-through
  logic [255:0] isp_data = '0;
  logic [31:0] isp_be = '0;
  logic isp_valid = 1'b0;
  wire isp_ready;
  wire [255:0] fab_data;
  wire [31:0] fab_be;
  wire fab_valid;
  logic fab_ready = 1'b0;
  logic [255:0] isp_data_next = '0;
  logic [31:0] isp_be_next = '0;
  logic isp_valid_next = 1'b0;
  logic fab_ready_next = 1'b0;

  // PPI links
  wire [63:0] ppi0_data;
  wire [7:0] ppi0_byte_valid;
  wire ppi0_hs_req;
  wire ppi0_clk_req;
  wire [63:0] ppi1_data;
  wire [7:0] ppi1_byte_valid;
  wire ppi1_hs_req;
  wire ppi1_clk_req;
  logic [1:0] hs_ready_pin = 2'b00;
  logic [1:0] hs_ready_next = 2'b00;
  wire ppi0_hs_ready = hs_ready_pin[0];
  wire ppi1_hs_ready = hs_ready_pin[1];

  // tearing effect
  logic [1:0] te_pin = 2'b00;
  wire te0 = te_pin[0];
  wire te1 = te_pin[1];

  // register port
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_req_next = 1'b0;
  logic csr_write_next = 1'b0;
  logic [11:0] csr_addr_next = '0;
  logic [31:0] csr_wdata_next = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_irq;

  // test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  cocoara_dsi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pt_rst_n(pt_rst_n),
    .ppi_clk(ppi_clk),
    .ppi_rst_n(ppi_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmp_data(cmp_data),
    .cmp_link(cmp_link),
    .cmp_last(cmp_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .isp_data(isp_data),
    .isp_be(isp_be),
    .isp_valid(isp_valid),
    .isp_ready(isp_ready),
    .fab_data(fab_data),
    .fab_be(fab_be),
    .fab_valid(fab_valid),
    .fab_ready(fab_ready),
    .ppi0_data(ppi0_data),
    .ppi0_byte_valid(ppi0_byte_valid),
    .ppi0_hs_req(ppi0_hs_req),
    .ppi0_hs_ready(ppi0_hs_ready),
    .ppi0_clk_req(ppi0_clk_req),
    .ppi1_data(ppi1_data),
    .ppi1_byte_valid(ppi1_byte_valid),
    .ppi1_hs_req(ppi1_hs_req),
    .ppi1_hs_ready(ppi1_hs_ready),
    .ppi1_clk_req(ppi1_clk_req),
    .te0(te0),
    .te1(te1),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  wire [63:0] link_data [2];
  wire [7:0] link_valid [2];
  wire [1:0] link_hs_req = {ppi1_hs_req, ppi0_hs_req};
  wire [1:0] link_clk_req = {ppi1_clk_req, ppi0_clk_req};
  assign link_data[0] = ppi0_data;
  assign link_data[1] = ppi1_data;
  assign link_valid[0] = ppi0_byte_valid;
  assign link_valid[1] = ppi1_byte_valid;

  // random streams and errors
  bit [31:0] stream_state [16];

  localparam int RND_TEST = 0;
  localparam int RND_COMPOSER = 1;
  localparam int RND_ISP = 2;
  localparam int RND_FABRIC = 3;
  localparam int RND_PHY = 4;
  localparam int RND_PANEL = 6;
  localparam int RND_CSR = 8;
  localparam int RND_DCS = 9;

  int error_count = 0;
  bit run_over = 1'b0;
  bit trace = 1'b0;

  // cycle counts
  longint core_cycles = 0;
  longint ppi_cycles = 0;
  bit monitors_on = 1'b0;

  // case file and rectangles
  typedef struct {
    int link;
    int group;
    int ident;
    int x;
    int w;
    int y;
    int h;
    int fmt;
    int style;
    int row_base;
    int order;
    int next_row;
    int received;
    int delivered;
    int guard;
    int push_id;
    bit live;
    bit done;
    bit pushed;
  } rect_t;

  bit [31:0] case_words [CASE_WORDS];
  rect_t rects [MAX_RECTS];
  int rect_count = 0;
  int row_record_base = 0;
  int order_count = 0;
  int order_base = 0;
  int order_slots = 0;
  bit [31:0] model_opcodes [2];

  // expected packed bytes of one row
  bit [7:0] expected_payload [$];

  // register port master
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] wdata;
    int id;
    int snapshot_link;
  } csr_request_t;

  csr_request_t csr_queue [$];
  csr_request_t csr_current;
  int csr_next_id = 0;
  int csr_done_id = -1;
  bit [31:0] csr_result [int];
  bit csr_result_ok [int];
  bit csr_active = 1'b0;
  int csr_edges = 0;
  int csr_gap = 0;
  real csr_raise_time = 0.0;
  real csr_ack_times [int];
  real csr_raise_times [int];
  int csr_latency_min = 1000;
  int csr_latency_max = 0;
  bit csr_measure = 1'b1;
  bit csr_prompt = 1'b0;

  // acknowledge and interrupt rules
  bit csr_ack_previous = 1'b0;
  bit [31:0] csr_rdata_previous = '0;
  bit reg_reset_seen = 1'b0;

  // register shadow and the tracker's expected state
  int slots = 16;
  int reg_lines [2] = '{1812, 1812};
  int reg_line_time [2] = '{4000, 4000};
  int reg_te_line [2] = '{0, 0};
  int reg_te_window [2] = '{16, 16};
  bit [31:0] reg_opcodes [2] = '{OPCODES_RESET, OPCODES_RESET};
  int reg_margin_base [2] = '{8, 8};
  int reg_drift_shift [2] = '{7, 7};
  int reg_latency [2] = '{256, 256};
  bit [1:0] reg_ctrl = 2'b00;
  bit [31:0] irq_expected = 32'h0;

  // LINES written since the last core reset, and when each took effect
  real lines_from [2][$];
  int lines_value [2][$];

  real shadow_accept [2] = '{-1.0, -1.0};
  real shadow_accept_before [2] = '{-1.0, -1.0};
  real sync_on_time [2] = '{0.0, 0.0};
  real shadow_invalid [2] = '{0.0, 0.0};
  real te_slack_ns [2] = '{5000.0, 5000.0};

  // panels
  real panel_line_ns [2] = '{1000.0, 1000.0};
  int panel_lines [2] = '{40, 40};
  int panel_te_line [2] = '{0, 0};
  int panel_start_line [2] = '{0, 0};
  int panel_line [2] = '{-1, -1};
  bit panel_te_enable [2] = '{1'b1, 1'b1};
  int panel_stretch [2] = '{0, 0};
  int panel_jump [2] = '{-1, -1};
  bit panel_run [2] = '{1'b0, 1'b0};
  int panel_te_count [2] = '{0, 0};
  real hist_time [2][64];
  int hist_line [2][64];
  int hist_head [2] = '{0, 0};
  int hist_fill [2] = '{0, 0};
  bit [1:0] scan_check = 2'b00;
  int panel_glitch_line [2] = '{-1, -1};

  typedef struct {
    real at;
    int pin;
    bit value;
  } pin_command_t;

  localparam int PIN_CORE = 0;
  localparam int PIN_PPI = 1;
  localparam int PIN_REG = 2;
  localparam int PIN_PT = 3;
  pin_command_t pin_commands [$];

  // composer
  int cmp_rows_rect [2][$];
  int cmp_rows_y [2][$];
  bit [127:0] cmp_words [2][$];
  bit cmp_lasts [2][$];
  int cmp_mode = 0;
  int cmp_first_link = 0;
  int cmp_idle_pct = 0;
  bit [1:0] cmp_hold = 2'b00;
  bit idle_noise = 1'b0;
  bit cmp_offer = 1'b0;
  int cmp_offer_link = 0;
  int cmp_probe = 0;
  bit [1:0] cmp_ready_held_low = 2'b11;
  int last_override [int];
  longint cmp_taken_other_stalled [2] = '{0, 0};
  longint cmp_stalled_cycles [2] = '{0, 0};

  // every offered word taken, and the cycles the words took
  bit cmp_strict = 1'b0;
  int cmp_strict_words = 0;
  longint cmp_first_take = -1;
  longint cmp_last_take = -1;
  int cmp_other_run [2] = '{0, 0};
  int cmp_last_word_trials = 0;

  // pass-through source, sink and checker
  int pt_mode = 0;
  bit [287:0] pt_expect [$];
  bit pt_offer = 1'b0;
  bit pt_taken = 1'b0;
  int pt_full_wait = 0;
  bit pt_pending = 1'b0;
  bit [287:0] pt_pending_beat;
  longint pt_beats_out = 0;
  real pt_reset_time = -100.0;
  bit pt_seen = 1'b0;
  bit pt_ready_seen = 1'b0;
  bit pt_valid_seen = 1'b0;
  int pt_release_edges = -1;

  // PHY models and burst decoder
  bit phy_in_burst [2] = '{1'b0, 1'b0};
  bit phy_ready [2] = '{1'b0, 1'b0};
  int phy_wait [2] = '{0, 0};
  int phy_delay [2] = '{1, 1};
  bit phy_stall [2] = '{1'b0, 1'b0};
  bit phy_eager [2] = '{1'b0, 1'b0};
  int phy_hold_kind [2] = '{0, 0};
  bit phy_held [2] = '{1'b0, 1'b0};
  bit [7:0] burst_bytes [2][$];
  int burst_words [2] = '{0, 0};
  bit burst_partial [2] = '{1'b0, 1'b0};
  int burst_kind [2] = '{0, 0};
  real burst_first_time [2];
  real burst_last_time [2];
  longint burst_first_cycle [2];
  longint burst_last_cycle [2];
  bit [63:0] phy_previous_data [2];
  bit [7:0] phy_previous_valid [2];
  bit phy_waiting [2] = '{1'b0, 1'b0};
  bit phy_previous_clk_req [2] = '{1'b0, 1'b0};
  int phy_idle [2] = '{0, 0};
  bit phy_clk_req_flagged [2] = '{1'b0, 1'b0};
  int phy_reset_edges [2] = '{0, 0};
  longint long_words [2] = '{0, 0};
  longint words_taken [2] = '{0, 0};
  longint long_span [2] = '{0, 0};
  int bursts_cut [2] = '{0, 0};
  bit phy_prompt [2] = '{1'b0, 1'b0};

  // scoreboard
  int sb_seq [2] = '{0, 0};
  bit sb_seq_3a [2];
  int sb_seq_fmt [2];
  int sb_sc [2];
  int sb_ec [2];
  int sb_sp [2];
  int sb_ep [2];
  bit sb_fmt_known [2] = '{1'b0, 1'b0};
  int sb_last_fmt [2];
  bit sb_cont [2] = '{1'b0, 1'b0};
  int sb_cont_rect [2];
  int sb_cont_row [2];
  bit sb_start_cont [2];
  int sb_start_cont_rect [2];
  int sb_start_cont_row [2];
  bit sb_dup [2] = '{1'b0, 1'b0};
  int sb_dup_rect [2];
  int sb_dup_row [2];
  int sb_last_rect [2] = '{-1, -1};
  int sb_last_row [2];
  real sb_last_end [2] = '{-1.0e9, -1.0e9};
  int sb_unique_rows [2] = '{0, 0};
  int sb_rows_started [2] = '{0, 0};
  int sb_wmc_rows [2] = '{0, 0};
  int sb_format_packets [2] = '{0, 0};
  int sb_dcs_packets [2] = '{0, 0};
  real sb_row_first_time [2];
  int sb_safe_checked [2] = '{0, 0};
  int sb_deferred [2] = '{0, 0};
  real sb_lookback_max [2] = '{0.0, 0.0};
  int cmp_current_rect [2] = '{-1, -1};
  real sb_first_pixel [2] = '{-1.0, -1.0};
  real sb_last_pixel [2] = '{-1.0, -1.0};
  real row_first_packet [int];
  int scan_torn [$];
  int link_order [2][$];
  int order_expect [2][$];
  int load_count [2] = '{0, 0};
  int pushes [2] = '{0, 0};
  int dcs_pushes [2] = '{0, 0};
  bit [7:0] dcs_expect_bytes [2][$];
  int dcs_expect_length [2][$];
  real dcs_expect_after [2][$];
  int dcs_expect_id [2][$];
  real sb_row_starts [2][$];

  // reset times
  real core_release_time = 0.0;

  // issue to first packet beyond the guard's allowance, for PHY waits
  localparam real SAFE_SLACK_NS = 300.0;

  // run limit
  real watchdog_ns = 500000.0;

  // simulated time of each run with room to spare
  function automatic real run_limit(string name);
    if (name == "workload" || name == "virus" || name == "te_faults") return 500000.0;
    if (name == "te_drift_lock") return 400000.0;
    if (name == "rst_reg_pt" || name == "regs") return 100000.0;
    if (name == "formats") return 150000.0;
    return 200000.0;
  endfunction

  // Bench procedures
  class Bench;

    function automatic bit [31:0] rnd(int stream);
      bit [31:0] x;
      x = stream_state[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      stream_state[stream] = x;
      return x;
    endfunction

    function automatic int rnd_range(int stream, int low, int high);
      bit [31:0] value;
      value = rnd(stream);
      return low + int'(value % 32'(high - low + 1));
    endfunction

    function automatic bit chance(int stream, int percent);
      return rnd_range(stream, 0, 99) < percent;
    endfunction

    function automatic void fail(string text);
      error_count++;
      if (error_count <= error_limit) begin
        $display("%0.3f ns BENCH ERROR %s", $realtime, text);
      end
    endfunction

    function automatic void note(string text);
      $display("%0.3f ns %s: %s", $realtime, test_name, text);
    endfunction


    function automatic void load_case();
      string path;
      path = $sformatf("tests/cases/%s.hex", test_name);
      $readmemh(path, case_words);
      if (case_words[0] != CASE_MAGIC) begin
        fail($sformatf("case file %s missing or not from the model", path));
        return;
      end
      rect_count = int'(case_words[1]);
      model_opcodes[0] = case_words[3];
      model_opcodes[1] = case_words[4];
      row_record_base = 8 + 4 * rect_count;
      order_count = int'(case_words[5]);
      order_slots = int'(case_words[6]);
      order_base = row_record_base + 2 * int'(case_words[2]);
      for (int r = 0; r < rect_count; r++) begin
        bit [31:0] w0;
        bit [31:0] w1;
        bit [31:0] w2;
        w0 = case_words[8 + 4 * r];
        w1 = case_words[9 + 4 * r];
        w2 = case_words[10 + 4 * r];
        rects[r].group = int'(w0[31:24]);
        rects[r].link = int'(w0[23:20]);
        rects[r].ident = int'(w0[19:0]);
        rects[r].x = int'(w1[8:0]);
        rects[r].w = int'(w1[24:16]);
        rects[r].y = int'(w2[10:0]);
        rects[r].h = int'(w2[26:16]);
        rects[r].style = int'(w2[30]);
        rects[r].fmt = int'(w2[31]);
        rects[r].row_base = int'(case_words[11 + 4 * r]);
        rects[r].order = -1;
        rects[r].next_row = rects[r].y;
        rects[r].received = 0;
        rects[r].delivered = 0;
        rects[r].guard = 0;
        rects[r].push_id = -1;
        rects[r].live = 1'b0;
        rects[r].done = 1'b0;
        rects[r].pushed = 1'b0;
      end
      note($sformatf("case file %s: %0d rectangles%s", path, rect_count,
                     order_count > 0 ? $sformatf(", %0d rows in issue order", order_count) : ""));
    endfunction

    // rows of a that are not yet received and lie in b's rows and columns
    function automatic bit unsent_overlap(int a, int b);
      bit columns;
      int first;
      int last;
      columns = rects[a].x < rects[b].x + rects[b].w && rects[b].x < rects[a].x + rects[a].w;
      first = rects[a].y + rects[a].received;
      if (first < rects[b].y) first = rects[b].y;
      last = rects[a].y + rects[a].h - 1;
      if (last > rects[b].y + rects[b].h - 1) last = rects[b].y + rects[b].h - 1;
      return rects[a].link == rects[b].link && columns && first <= last;
    endfunction

    function automatic void build_payload(int r, int y);
      int start;
      bit [7:0] group_bytes [15];
      bit [119:0] value;
      bit [29:0] pixel;
      expected_payload.delete();
      start = 15 * rects[r].x;
      for (int g = 0; g < rects[r].w; g++) begin
        for (int j = 0; j < 15; j++) begin
          int position;
          position = start + 15 * g + j;
          group_bytes[j] = pixel_byte(rects[r].style, rects[r].link, rects[r].ident, y, position / 16, position % 16);
        end
        if (rects[r].fmt == 0) begin
          for (int j = 0; j < 15; j++) begin
            expected_payload.push_back(group_bytes[j]);
          end
        end
        else begin
          for (int j = 0; j < 15; j++) begin
            value[8 * j +: 8] = group_bytes[j];
          end
          for (int p = 0; p < 4; p++) begin
            pixel = value[30 * p +: 30];
            expected_payload.push_back(pixel[29:22]);
            expected_payload.push_back(pixel[19:12]);
            expected_payload.push_back(pixel[9:2]);
          end
        end
      end
    endfunction

    // cross-check of the bench's packer against the model
    task automatic check_packing_vectors();
      bit [31:0] words [4096];
      int index;
      int vectors;
      $readmemh("tests/cases/packing.hex", words);
      if (words[0] != PACKING_MAGIC) begin
        fail("tests/cases/packing.hex missing or not from the model");
        return;
      end
      vectors = int'(words[1]);
      index = 2;
      rect_count = 1;
      for (int v = 0; v < vectors; v++) begin
        int length;
        int row;
        bit [7:0] packet [$];
        bit [15:0] crc;
        rects[0].link = int'(words[index][23:20]);
        rects[0].ident = int'(words[index][19:0]);
        rects[0].x = int'(words[index + 1][8:0]);
        rects[0].w = int'(words[index + 1][24:16]);
        row = int'(words[index + 2][10:0]);
        rects[0].style = int'(words[index + 2][30]);
        rects[0].fmt = int'(words[index + 2][31]);
        length = int'(words[index + 3]);
        index += 4;
        build_payload(0, row);
        packet.delete();
        packet.push_back(8'h39);
        packet.push_back(8'((expected_payload.size() + 1) & 255));
        packet.push_back(8'((expected_payload.size() + 1) >> 8));
        packet.push_back(header_ecc(packet[0], packet[1], packet[2]));
        crc = crc16_byte(16'hFFFF, 8'h2C);
        packet.push_back(8'h2C);
        foreach (expected_payload[k]) begin
          packet.push_back(expected_payload[k]);
          crc = crc16_byte(crc, expected_payload[k]);
        end
        packet.push_back(crc[7:0]);
        packet.push_back(crc[15:8]);
        if (packet.size() != length) begin
          fail($sformatf("bench packer length %0d against the model's %0d (vector %0d)", packet.size(), length, v));
        end
        else begin
          for (int k = 0; k < length; k++) begin
            if (packet[k] != words[index + k / 4][8 * (k % 4) +: 8]) begin
              fail($sformatf("bench packer byte %0d of vector %0d differs from the model", k, v));
              break;
            end
          end
        end
        index += (length + 3) / 4;
      end
      rect_count = 0;
      note($sformatf("bench packer agrees with %0d model vectors", vectors));
    endtask

    task automatic csr_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit done);
      int id;
      id = csr_post(write, addr, wdata, -1);
      while (csr_done_id < id) #(reg_period * 0.5);
      rdata = csr_result[id];
      done = csr_result_ok[id];
      csr_result.delete(id);
      csr_result_ok.delete(id);
    endtask

    function automatic int csr_post(bit write, bit [11:0] addr, bit [31:0] wdata, int snapshot_link);
      csr_request_t request;
      request.write = write;
      request.addr = addr;
      request.wdata = wdata;
      request.id = csr_next_id;
      request.snapshot_link = snapshot_link;
      csr_next_id++;
      csr_queue.push_back(request);
      return request.id;
    endfunction

    task automatic wait_raised(int id);
      while (!(csr_active && csr_current.id == id) && csr_done_id < id) #(0.25);
    endtask

    function automatic real write_ack_time(int id);
      return csr_ack_times.exists(id) ? csr_ack_times[id] : -1.0;
    endfunction

    task automatic csr_sync();
      while (csr_done_id < csr_next_id - 1) #(reg_period * 0.5);
    endtask

    // master step at each edge and at reg_rst_n
    function automatic void csr_step();
      if (reg_rst_n !== 1'b1) begin
        if (csr_active) begin
          csr_result[csr_current.id] = 32'h0;
          csr_result_ok[csr_current.id] = 1'b0;
          csr_done_id = csr_current.id;
          csr_active = 1'b0;
        end
        csr_req_next = 1'b0;
        csr_gap = 0;
        return;
      end
      if (csr_active) begin
        csr_edges++;
        if (csr_ack === 1'b1) begin
          csr_result[csr_current.id] = csr_rdata;
          csr_result_ok[csr_current.id] = 1'b1;
          csr_done_id = csr_current.id;
          csr_active = 1'b0;
          csr_req_next = 1'b0;
          csr_ack_times[csr_current.id] = $realtime;
          if (csr_measure) begin
            if (csr_edges < csr_latency_min) csr_latency_min = csr_edges;
            if (csr_edges > csr_latency_max) csr_latency_max = csr_edges;
          end
          // the next request may follow in the cycle after the acknowledge
          csr_gap = csr_prompt || chance(RND_CSR, 50) ? 0 : rnd_range(RND_CSR, 1, 3);
          if (csr_gap > 0) return;
        end
        else begin
          if (csr_edges == 20000) fail($sformatf("no csr_ack for the access at 0x%03h", csr_current.addr));
          return;
        end
      end
      if (csr_queue.size() == 0) return;
      if (csr_gap > 0) begin
        csr_gap--;
        return;
      end
      csr_current = csr_queue.pop_front();
      if (csr_current.snapshot_link >= 0) begin
        dcs_expect_after[csr_current.snapshot_link].push_back($realtime);
        dcs_expect_id[csr_current.snapshot_link].push_back(csr_current.id);
      end
      csr_req_next = 1'b1;
      csr_write_next = csr_current.write;
      csr_addr_next = csr_current.addr;
      csr_wdata_next = csr_current.write ? csr_current.wdata : rnd(RND_CSR);
      csr_raise_time = $realtime;
      csr_raise_times[csr_current.id] = $realtime;
      csr_edges = 0;
      csr_active = 1'b1;
    endfunction

    task automatic csr_wr(bit [11:0] addr, bit [31:0] data);
      bit [31:0] unused;
      bit done;
      csr_access(1'b1, addr, data, unused, done);
      if (!done) fail($sformatf("write to 0x%03h not acknowledged", addr));
    endtask

    task automatic csr_rd(bit [11:0] addr, output bit [31:0] data);
      bit done;
      csr_access(1'b0, addr, 32'h0, data, done);
      if (!done) fail($sformatf("read of 0x%03h not acknowledged", addr));
    endtask

    task automatic csr_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask, string name);
      bit [31:0] value;
      csr_rd(addr, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h", name, addr, value, expected & mask));
      end
    endtask

    function automatic bit [11:0] link_reg(int link, int offset);
      return 12'(256 + 128 * link + offset);
    endfunction

    function automatic real line_ns(int link);
      return reg_line_time[link] * core_period;
    endfunction

    function automatic real missing_ns(int link);
      return (reg_lines[link] + reg_lines[link] / 2) * line_ns(link);
    endfunction

    function automatic void shadow_update(int link, real now);
      if (shadow_accept[link] > shadow_invalid[link] && now >= shadow_accept[link] + missing_ns(link)) begin
        shadow_invalid[link] = shadow_accept[link] + missing_ns(link);
        irq_expected[IRQ_TE_MISSING + link] = 1'b1;
      end
    endfunction

    function automatic bit shadow_valid(int link, real now);
      shadow_update(link, now);
      return shadow_accept[link] > shadow_invalid[link];
    endfunction

    function automatic int shadow_line(int link, real now);
      return estimate_line(link, shadow_accept[link], now);
    endfunction

    // LINES in force at time t
    function automatic int lines_at(int link, real t);
      for (int i = lines_value[link].size() - 1; i >= 0; i--) begin
        if (lines_from[link][i] <= t) return lines_value[link][i];
      end
      return 1812;
    endfunction

    // Line of the estimate at time t from a TE accepted at time accept. At
    // each line end the estimate goes to 0 when the next line is at or
    // above the LINES in force then, so a LINES write acts from the next
    // line end on, and a line above the new LINES wraps there.
    function automatic int estimate_line(int link, real accept, real t);
      int ends;
      int done;
      int s;
      ends = int'($floor((t - accept) / line_ns(link)));
      s = reg_te_line[link];
      done = 0;
      for (int i = -1; i < lines_value[link].size() && done < ends; i++) begin
        int lines;
        int last;
        int count;
        lines = i < 0 ? 1812 : lines_value[link][i];
        last = ends;
        if (i + 1 < lines_value[link].size()) begin
          last = int'($ceil((lines_from[link][i + 1] - accept) / line_ns(link))) - 1;
          if (last > ends) last = ends;
        end
        count = last - done;
        if (count > 0) begin
          s = s >= lines ? (count - 1) % lines : (s + count) % lines;
          done = last;
        end
      end
      return s;
    endfunction

    function automatic int circular_distance(int a, int b, int lines);
      int d;
      d = ((a - b) % lines + lines) % lines;
      return d < lines - d ? d : lines - d;
    endfunction

    function automatic void te_edge_seen(int link, real now);
      bit accept;
      if (!shadow_valid(link, now)) begin
        accept = 1'b1;
      end
      else begin
        accept = circular_distance(shadow_line(link, now), reg_te_line[link], reg_lines[link]) <= reg_te_window[link];
      end
      if (accept) begin
        shadow_accept_before[link] = shadow_accept[link];
        shadow_accept[link] = now;
      end
      else begin
        irq_expected[IRQ_TE_GLITCH + link] = 1'b1;
      end
    endfunction

    // guard of a rectangle with the link's registers at its push
    function automatic int row_budget(int r);
      int packed_bytes;
      packed_bytes = rects[r].fmt ? 12 * rects[r].w : 15 * rects[r].w;
      return (packed_bytes + 5184 + 1) / 2 + reg_latency[rects[r].link];
    endfunction

    function automatic int row_guard(int r);
      int guard;
      guard = row_budget(r) / reg_line_time[rects[r].link] + 1;
      return guard > 4095 ? 4095 : guard;
    endfunction

    // safe condition at time t from the expected estimate: 1 safe, 0 not, -1 unknown
    function automatic int row_safe_at(int link, int y, int guard, real t);
      real accept;
      int since;
      int s;
      int lines;
      int drift;
      int d;
      if (t < sync_on_time[link]) return -1;
      accept = t >= shadow_accept[link] ? shadow_accept[link] : shadow_accept_before[link];
      if (accept < 0.0 || t < accept) return -1;
      if (shadow_invalid[link] > accept && shadow_invalid[link] <= t) return 0;
      if (t >= accept + missing_ns(link)) return 0;
      since = int'($floor((t - accept) / line_ns(link)));
      s = estimate_line(link, accept, t);
      lines = lines_at(link, t);
      if (since > 4095) since = 4095;
      drift = (since + (1 << reg_drift_shift[link]) - 1) >> reg_drift_shift[link];
      d = ((y - s - drift) % lines + lines) % lines;
      return guard < d && d < lines - reg_margin_base[link] - 2 * drift;
    endfunction

    function automatic string estimate_text(int link, real t);
      real accept;
      int since;
      accept = t >= shadow_accept[link] ? shadow_accept[link] : shadow_accept_before[link];
      if (accept < 0.0) return "no TE";
      since = int'($floor((t - accept) / line_ns(link)));
      return $sformatf("TE at %0.1f ns, estimate %0d, %0d lines since TE", accept, estimate_line(link, accept, t), since);
    endfunction

    // The row was issued after its push and at most the guard's allowance
    // before its first packet, and it was safe then. The tracker follows the
    // TE pin by up to 6 core cycles, so the search starts that much earlier.
    function automatic void check_row_safe(int link, int r, int y, real sent_at);
      real low;
      real step;
      real found;
      int id;
      if (!reg_ctrl[link]) return;
      low = sent_at - real'(row_budget(r)) * core_period - SAFE_SLACK_NS;
      id = rects[r].push_id;
      if (id >= 0 && csr_raise_times.exists(id)) begin
        if (y == rects[r].y && row_safe_at(link, y, rects[r].guard, csr_raise_times[id]) == 0) sb_deferred[link]++;
        if (csr_raise_times[id] > low) low = csr_raise_times[id];
      end
      low = low - 8.0 * core_period;
      step = line_ns(link) / 8.0 < 100.0 ? line_ns(link) / 8.0 : 100.0;
      found = -1.0;
      for (real t = sent_at; t > low - step; t -= step) begin
        real at;
        at = t < low ? low : t;
        if (row_safe_at(link, y, rects[r].guard, at) != 0) begin
          found = at;
          break;
        end
      end
      sb_safe_checked[link]++;
      if (found < 0.0) begin
        fail($sformatf("link %0d rectangle %0d row %0d sent at %0.1f ns, not safe at any time since %0.1f ns (guard %0d, %s)",
                       link, rects[r].ident, y, sent_at, low, rects[r].guard, estimate_text(link, sent_at)));
      end
      else if (sent_at - found > sb_lookback_max[link]) begin
        sb_lookback_max[link] = sent_at - found;
      end
    endfunction

    function automatic void hist_push(int link, real now, int line);
      hist_head[link] = (hist_head[link] + 1) % 64;
      hist_time[link][hist_head[link]] = now;
      hist_line[link][hist_head[link]] = line;
      if (hist_fill[link] < 64) hist_fill[link]++;
    endfunction

    // true scan on a row at any time in [first, last]
    function automatic bit scanned_during(int link, int row, real first, real last);
      int index;
      real entry_end;
      index = hist_head[link];
      entry_end = $realtime;
      for (int k = 0; k < hist_fill[link]; k++) begin
        if (entry_end <= first) break;
        if (hist_time[link][index] <= last && hist_line[link][index] == row) return 1'b1;
        entry_end = hist_time[link][index];
        index = (index + 63) % 64;
      end
      return 1'b0;
    endfunction



    task automatic panel_start(int link, real line_cycles, int lines, int te_line, int start_line);
      panel_line_ns[link] = line_cycles * core_period;
      panel_lines[link] = lines;
      panel_te_line[link] = te_line;
      panel_start_line[link] = start_line;
      panel_run[link] = 1'b1;
    endtask


    function automatic void load_composer_row(int link);
      int r;
      int y;
      int first_word;
      int offset;
      int count;
      int start;
      int stop;
      int mode;
      r = cmp_rows_rect[link].pop_front();
      cmp_current_rect[link] = r;
      y = cmp_rows_y[link].pop_front();
      start = 15 * rects[r].x;
      stop = start + 15 * rects[r].w;
      first_word = start / 16;
      offset = start % 16;
      count = (offset + 15 * rects[r].w + 15) / 16;
      mode = last_override.exists(r * 4096 + y) ? last_override[r * 4096 + y] : 0;
      for (int j = 0; j < count; j++) begin
        bit [127:0] word;
        bit last;
        for (int b = 0; b < 16; b++) begin
          int position;
          position = 16 * (first_word + j) + b;
          if (position >= start && position < stop) begin
            word[8 * b +: 8] = pixel_byte(rects[r].style, link, rects[r].ident, y, first_word + j, b);
          end
          else begin
            word[8 * b +: 8] = filler_byte(link, rects[r].ident, y, first_word + j, b);
          end
        end
        last = j == count - 1;
        // misplaced cmp_last: early, missing, or both
        if (mode == 1 && count > 2) last = j == 1;
        if (mode == 2) last = 1'b0;
        if (mode == 3) last = j == 0 || j == count - 1;
        cmp_words[link].push_back(word);
        cmp_lasts[link].push_back(last);
      end
    endfunction

    function automatic bit composer_has(int link);
      if (cmp_words[link].size() == 0 && cmp_rows_rect[link].size() > 0) begin
        load_composer_row(link);
      end
      return cmp_words[link].size() > 0;
    endfunction

    task automatic composer_edge();
      bit [1:0] ready;
      bit [1:0] has;
      bit taken;
      int link;
      ready = cmp_ready;
      taken = 1'b0;

      // check the ready rules
      if (core_rst_n !== 1'b1) begin
        if (ready !== 2'b00) fail("cmp_ready not 0 during core_rst_n");
      end
      else begin
        if ($isunknown(ready)) fail("cmp_ready unknown");
        for (int l = 0; l < 2; l++) begin
          if (cmp_ready_held_low[l] && ready[l] === 1'b1) begin
            fail($sformatf("cmp_ready[%0d] high before any rectangle of link %0d was pushed", l, l));
          end
        end
      end

      // With a rectangle loaded and room for every word, each offered word
      // must be taken. The link's last word offered after an odd number of
      // the other link's words is counted, since ready is most exposed there.
      if (cmp_strict && cmp_offer) begin
        int l;
        l = cmp_offer_link;
        if (cmp_words[l].size() == 1 && cmp_rows_rect[l].size() == 0 && cmp_other_run[l] % 2 == 1) begin
          cmp_last_word_trials++;
        end
        if (ready[l] !== 1'b1) begin
          fail($sformatf("cmp_ready[%0d] dropped with a rectangle loaded and room in the half: cmp_ready %b, %0d words left in the row, %0d rows queued, %0d words of link %0d taken since link %0d's last",
                         l, ready, cmp_words[l].size(), cmp_rows_rect[l].size(), cmp_other_run[l], 1 - l, l));
        end
        else begin
          cmp_strict_words++;
          if (cmp_first_take < 0) cmp_first_take = core_cycles;
          cmp_last_take = core_cycles;
          cmp_other_run[l] = 0;
          cmp_other_run[1 - l]++;
        end
      end

      // transfer at this edge
      if (cmp_offer && core_rst_n === 1'b1 && ready[cmp_offer_link] === 1'b1) begin
        taken = 1'b1;
        if (cmp_probe > 0) begin
          fail($sformatf("composer word accepted on link %0d with no rectangle loaded", cmp_offer_link));
        end
        else begin
          void'(cmp_words[cmp_offer_link].pop_front());
          void'(cmp_lasts[cmp_offer_link].pop_front());
          if (cmp_words[cmp_offer_link].size() == 0 && cmp_current_rect[cmp_offer_link] >= 0) begin
            rects[cmp_current_rect[cmp_offer_link]].delivered++;
          end
          if (trace && cmp_words[cmp_offer_link].size() == 0) begin
            $display("%0.1f ns trace composer link %0d row complete", $realtime, cmp_offer_link);
          end
          if (ready[1 - cmp_offer_link] !== 1'b1) cmp_taken_other_stalled[cmp_offer_link]++;
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (ready[l] !== 1'b1 && (cmp_words[l].size() > 0 || cmp_rows_rect[l].size() > 0)) cmp_stalled_cycles[l]++;
      end

      // probe words after a core reset
      if (cmp_probe > 0) begin
        cmp_probe--;
        cmp_offer = 1'b1;
        cmp_offer_link = cmp_probe % 2;
        cmp_valid_next = 1'b1;
        cmp_link_next = 1'(cmp_offer_link);
        cmp_data_next = {rnd(RND_COMPOSER), rnd(RND_COMPOSER), rnd(RND_COMPOSER), rnd(RND_COMPOSER)};
        cmp_last_next = 1'b1;
        return;
      end

      // choose the next word
      has[0] = composer_has(0) & ~cmp_hold[0];
      has[1] = composer_has(1) & ~cmp_hold[1];
      link = -1;
      if (has != 2'b00 && !chance(RND_COMPOSER, cmp_idle_pct)) begin
        if (cmp_mode == 1) begin
          link = has[cmp_first_link] ? cmp_first_link : 1 - cmp_first_link;
        end
        else if (cmp_mode == 2) begin
          link = has == 2'b11 ? rnd_range(RND_COMPOSER, 0, 1) : (has[0] ? 0 : 1);
        end
        else if (has == 2'b11) begin
          if (cmp_offer && !taken && ready[cmp_offer_link] !== 1'b1) begin
            link = chance(RND_COMPOSER, 70) ? 1 - cmp_offer_link : cmp_offer_link;
          end
          else if (cmp_offer && chance(RND_COMPOSER, 75)) begin
            link = cmp_offer_link;
          end
          else begin
            link = rnd_range(RND_COMPOSER, 0, 1);
          end
        end
        else begin
          link = has[0] ? 0 : 1;
        end
      end
      if (link < 0) begin
        cmp_offer = 1'b0;
        cmp_valid_next = 1'b0;
        if (idle_noise) cmp_data_next = {rnd(RND_COMPOSER), rnd(RND_COMPOSER), rnd(RND_COMPOSER), rnd(RND_COMPOSER)};
      end
      else begin
        cmp_offer = 1'b1;
        cmp_offer_link = link;
        cmp_valid_next = 1'b1;
        cmp_link_next = 1'(link);
        cmp_data_next = cmp_words[link][0];
        cmp_last_next = cmp_lasts[link][0];
      end
    endtask

    function automatic bit composer_idle();
      return cmp_words[0].size() == 0 && cmp_words[1].size() == 0 &&
             cmp_rows_rect[0].size() == 0 && cmp_rows_rect[1].size() == 0;
    endfunction

    task automatic pass_through_drive();
      pt_ready_seen = isp_ready;
      pt_valid_seen = fab_valid;
      pt_seen = pt_rst_n === 1'b1;
      if (!pt_offer || pt_taken) begin
        pt_offer = pt_mode == 2 || (pt_mode == 1 && chance(RND_ISP, 60)) || pt_mode == 3;
        if (pt_offer || idle_noise) begin
          for (int i = 0; i < 8; i++) begin
            isp_data_next[32 * i +: 32] = rnd(RND_ISP);
          end
          isp_be_next = rnd(RND_ISP);
        end
        isp_valid_next = pt_offer;
      end
      fab_ready_next = pt_mode == 2 || pt_mode == 0 || chance(RND_FABRIC, 65);
    endtask

    task automatic pass_through_edge();
      bit [287:0] beat;
      pt_taken = 1'b0;
      if (pt_seen && pt_rst_n === 1'b1 && $realtime - pt_reset_time > core_period) begin
        if (isp_ready !== pt_ready_seen) fail("isp_ready changed between clock edges");
        if (fab_valid !== pt_valid_seen) fail("fab_valid changed between clock edges");
      end
      pt_seen = 1'b0;
      if (pt_rst_n !== 1'b1) begin
        if (isp_ready !== 1'b0 || fab_valid !== 1'b0) fail("isp_ready or fab_valid not 0 during pt_rst_n");
        pt_pending = 1'b0;
        return;
      end
      if ($isunknown(isp_ready) || $isunknown(fab_valid)) begin
        fail("isp_ready or fab_valid unknown");
        return;
      end

      // beat taken from the ISP
      if (pt_offer && isp_ready === 1'b1) begin
        pt_expect.push_back({isp_be, isp_data});
        pt_taken = 1'b1;
      end

      // beat offered to the fabric
      beat = {fab_be, fab_data};
      if (pt_pending && (fab_valid !== 1'b1 || beat !== pt_pending_beat)) begin
        fail("pass-through beat withdrawn or changed before it was taken");
      end
      if (fab_valid === 1'b1 && fab_ready === 1'b1) begin
        if (pt_expect.size() == 0) begin
          fail("pass-through beat that was never sent");
        end
        else begin
          bit [287:0] sent;
          sent = pt_expect.pop_front();
          if (sent !== beat) fail($sformatf("pass-through beat %0d differs in data or byte enables", pt_beats_out));
        end
        pt_beats_out++;
        pt_pending = 1'b0;
      end
      else begin
        pt_pending = fab_valid === 1'b1;
        pt_pending_beat = beat;
      end

      // one beat every cycle at full rate
      if (pt_mode == 2) begin
        if (pt_full_wait > 0) begin
          pt_full_wait--;
        end
        else if (isp_ready !== 1'b1 || fab_valid !== 1'b1) begin
          fail("pass-through below one beat a cycle with fab_ready held at 1");
        end
      end
      else begin
        pt_full_wait = 6;
      end
    endtask

    // The release takes two core_clk edges, from bring-up on. An edge at the
    // release itself may count or not, so that release goes unchecked.
    function automatic void pass_through_release_edge();
      if (pt_release_edges < 0) return;
      if ($realtime - pt_reset_time < 0.05 || pt_rst_n !== 1'b1) begin
        pt_release_edges = -1;
        return;
      end
      pt_release_edges++;
      if (pt_release_edges <= 2 && isp_ready !== 1'b0) begin
        fail($sformatf("isp_ready rose %0d core_clk edges after pt_rst_n rose", pt_release_edges - 1));
      end
      if (pt_release_edges == 3) begin
        if (isp_ready !== 1'b1) fail("isp_ready not 1 after the second core_clk edge after pt_rst_n rose");
        pt_release_edges = -1;
      end
    endfunction

    function automatic bit link_in_reset();
      return core_rst_n !== 1'b1 || ppi_rst_n !== 1'b1;
    endfunction

    task automatic phy_edge(int link);
      bit hs_req;
      bit clk_req;
      bit [63:0] data;
      bit [7:0] valid;
      bit ready_next;
      hs_req = link_hs_req[link] === 1'b1;
      clk_req = link_clk_req[link] === 1'b1;
      data = link_data[link];
      valid = link_valid[link];
      ready_next = phy_ready[link];

      // link held in reset
      if (link_in_reset()) begin
        if (phy_in_burst[link]) phy_abort(link);
        phy_reset_edges[link]++;
        if (phy_reset_edges[link] >= 2 && (link_hs_req[link] !== 1'b0 || link_clk_req[link] !== 1'b0)) begin
          fail($sformatf("link %0d hs_req or clk_req not 0 during reset", link));
        end
        phy_idle[link] = 0;
        phy_previous_clk_req[link] = 1'b0;
        phy_clk_req_flagged[link] = 1'b0;
        phy_ready[link] = phy_eager[link];
        hs_ready_next[link] = phy_eager[link];
        return;
      end
      phy_reset_edges[link] = 0;
      if ($isunknown(link_hs_req[link]) || $isunknown(link_clk_req[link])) begin
        fail($sformatf("link %0d hs_req or clk_req unknown", link));
      end

      // bytes that are not valid are 0 in every cycle, inside a burst or not
      if ($isunknown(link_data[link]) || $isunknown(link_valid[link])) begin
        fail($sformatf("link %0d data or byte valid unknown", link));
      end
      for (int position = 0; position < 8; position++) begin
        if (!valid[position] && data[8 * position +: 8] != 8'h00) begin
          fail($sformatf("link %0d byte 0x%02h in lane %0d half %0d is not valid but not 0 (hs_req %0b)", link,
                         data[8 * position +: 8], position / 2, position % 2, hs_req));
          break;
        end
      end

      // clock lane request
      if (clk_req && !phy_previous_clk_req[link]) phy_idle[link] = 0;
      if (hs_req && !clk_req) fail($sformatf("link %0d hs_req high while clk_req is low", link));
      if (phy_previous_clk_req[link] && !clk_req && !hs_req) begin
        if (phy_idle[link] < 16 || phy_idle[link] > 20) begin
          fail($sformatf("link %0d clk_req fell after %0d idle cycles", link, phy_idle[link]));
        end
      end
      if (clk_req && !hs_req && phy_idle[link] > 20 && !phy_clk_req_flagged[link]) begin
        fail($sformatf("link %0d clk_req still high after %0d idle cycles", link, phy_idle[link]));
        phy_clk_req_flagged[link] = 1'b1;
      end

      if (hs_req) begin
        if (!phy_in_burst[link]) begin
          if (!phy_previous_clk_req[link]) fail($sformatf("link %0d hs_req rose without clk_req a cycle before", link));
          phy_in_burst[link] = 1'b1;
          burst_bytes[link].delete();
          burst_words[link] = 0;
          burst_partial[link] = 1'b0;
          burst_kind[link] = 0;
          phy_waiting[link] = 1'b0;
          phy_wait[link] = 0;
          phy_delay[link] = rnd_range(RND_PHY + link, 1, 8);
        end
        if (phy_ready[link]) begin
          phy_take(link, data, valid);
          phy_waiting[link] = 1'b0;
          phy_eager[link] = 1'b0;
        end
        else begin
          if (phy_waiting[link] && (data !== phy_previous_data[link] || valid !== phy_previous_valid[link])) begin
            fail($sformatf("link %0d word changed while waiting for hs_ready", link));
          end
          phy_waiting[link] = 1'b1;
          phy_wait[link]++;
          if (phy_hold_kind[link] != 0 && peek_kind(data) == phy_hold_kind[link]) phy_held[link] = 1'b1;
          if (phy_wait[link] >= phy_delay[link] && !phy_stall[link] && !phy_held[link]) ready_next = 1'b1;
        end
        phy_previous_data[link] = data;
        phy_previous_valid[link] = valid;
        phy_idle[link] = 0;
        phy_clk_req_flagged[link] = 1'b0;
      end
      else begin
        if (phy_in_burst[link]) begin
          phy_in_burst[link] = 1'b0;
          if (burst_words[link] == 0) begin
            fail($sformatf("link %0d hs_req withdrawn before a word was taken", link));
          end
          else begin
            burst_complete(link);
          end
        end
        ready_next = phy_eager[link];
        phy_idle[link]++;
      end
      if (phy_prompt[link]) ready_next = 1'b1;
      phy_previous_clk_req[link] = clk_req;
      phy_ready[link] = ready_next;
      hs_ready_next[link] = ready_next;
    endtask

    // kind of the packet in a first word: 1 pixels, 2 addresses, 4 pixel format
    function automatic int peek_kind(bit [63:0] data);
      bit [7:0] first;
      bit [7:0] second;
      bit [7:0] fifth;
      first = data[7:0];
      second = data[23:16];
      fifth = data[15:8];
      if (first == 8'h15 && second == 8'h3A) return 4;
      if (first == 8'h39 && (fifth == 8'h2A || fifth == 8'h2B)) return 2;
      if (first == 8'h39) return 1;
      return 3;
    endfunction

    task automatic hold_burst(int link, int kind);
      real start;
      phy_held[link] = 1'b0;
      phy_hold_kind[link] = kind;
      start = $realtime;
      while (!phy_held[link] && $realtime - start < 200000.0) #(ppi_period);
      if (!phy_held[link]) fail($sformatf("link %0d never presented a packet of kind %0d", link, kind));
      phy_hold_kind[link] = 0;
      phy_held[link] = 1'b0;
    endtask

    task automatic phy_take(int link, bit [63:0] data, bit [7:0] valid);
      int count;
      if ($isunknown(data) || $isunknown(valid)) fail($sformatf("link %0d word or byte valid unknown", link));
      if (burst_partial[link]) fail($sformatf("link %0d word after a partly valid word", link));
      count = $countones(valid);
      if (count == 0 || valid != valid_mask(count)) begin
        fail($sformatf("link %0d byte valid 0x%02h is not a packet's last word", link, valid));
      end
      if (valid != 8'hFF) burst_partial[link] = 1'b1;
      for (int position = 0; position < 8; position++) begin
        if (!valid[position] && data[8 * position +: 8] != 8'h00) begin
          fail($sformatf("link %0d byte 0x%02h in lane %0d half %0d of a last word is not valid but not 0", link,
                         data[8 * position +: 8], position / 2, position % 2));
          break;
        end
      end
      for (int b = 0; b < 8; b++) begin
        int position;
        position = byte_position(b);
        if (valid[position]) burst_bytes[link].push_back(data[8 * position +: 8]);
      end
      if (burst_words[link] == 0) begin
        burst_first_time[link] = $realtime;
        burst_first_cycle[link] = ppi_cycles;
      end
      burst_last_time[link] = $realtime;
      burst_last_cycle[link] = ppi_cycles;
      burst_words[link]++;
      words_taken[link]++;
      if (burst_kind[link] == 0 && burst_bytes[link].size() >= 5) begin
        bit [7:0] op;
        op = burst_bytes[link][4];
        if (burst_bytes[link][0] == 8'h39 && (op == reg_opcodes[link][7:0] || op == reg_opcodes[link][15:8])) begin
          burst_kind[link] = 1;
        end
        else if (burst_bytes[link][0] == 8'h39 && (op == 8'h2A || op == 8'h2B)) begin
          burst_kind[link] = 2;
        end
        else begin
          burst_kind[link] = 3;
        end
      end
    endtask

    // A reset ends the burst. A packet whose last word was already taken is
    // complete on the link and is judged as sent.
    function automatic void phy_abort(int link);
      int length;
      phy_in_burst[link] = 1'b0;
      length = -1;
      if (burst_bytes[link].size() == 4) length = 4;
      if (burst_bytes[link].size() > 4) length = 6 + {burst_bytes[link][2], burst_bytes[link][1]};
      if (burst_words[link] > 0 && burst_bytes[link].size() == length) begin
        burst_complete(link);
      end
      else begin
        bursts_cut[link]++;
      end
      burst_bytes[link].delete();
      burst_words[link] = 0;
    endfunction

    function automatic void burst_complete(int link);
      if (burst_bytes[link].size() > 4) begin
        long_words[link] += burst_words[link];
        long_span[link] += burst_last_cycle[link] - burst_first_cycle[link] + 1;
      end
      on_packet(link);
    endfunction

    function automatic void on_packet(int link);
      int length;
      int count;
      bit [15:0] crc;
      bit [7:0] op;
      length = burst_bytes[link].size();
      if (trace) begin
        $display("%0.1f ns trace link %0d packet %02h %02h %02h, %0d bytes, %0.1f to %0.1f ns, rows started %0d, DCS waiting %0d",
                 $realtime, link, burst_bytes[link][0], length > 1 ? burst_bytes[link][1] : 8'h0,
                 length > 4 ? burst_bytes[link][4] : 8'h0, length, burst_first_time[link], burst_last_time[link],
                 sb_rows_started[link], dcs_expect_length[link].size());
      end
      if (length < 4) begin
        fail($sformatf("link %0d burst of %0d bytes", link, length));
        return;
      end
      if (burst_bytes[link][3] != header_ecc(burst_bytes[link][0], burst_bytes[link][1], burst_bytes[link][2])) begin
        fail($sformatf("link %0d header ECC 0x%02h wrong for %02h %02h %02h", link, burst_bytes[link][3],
                       burst_bytes[link][0], burst_bytes[link][1], burst_bytes[link][2]));
      end
      if (length == 4) begin
        if (burst_bytes[link][0] == 8'h15 && burst_bytes[link][1] == 8'h3A) begin
          on_pixel_format(link, burst_bytes[link][2]);
        end
        else begin
          on_other(link);
        end
        return;
      end
      count = {burst_bytes[link][2], burst_bytes[link][1]};
      if (length != count + 6) begin
        fail($sformatf("link %0d long packet of %0d bytes with word count %0d", link, length, count));
        return;
      end
      crc = 16'hFFFF;
      for (int k = 4; k < length - 2; k++) begin
        crc = crc16_byte(crc, burst_bytes[link][k]);
      end
      if (crc != {burst_bytes[link][length - 1], burst_bytes[link][length - 2]}) begin
        fail($sformatf("link %0d checksum 0x%04h, computed 0x%04h", link,
                       {burst_bytes[link][length - 1], burst_bytes[link][length - 2]}, crc));
      end
      if (burst_bytes[link][0] != 8'h39 || count == 0) begin
        on_other(link);
        return;
      end
      op = burst_bytes[link][4];
      if (op == 8'h2A && count == 5) begin
        on_column(link);
      end
      else if (op == 8'h2B && count == 5) begin
        on_page(link);
      end
      else if (op == reg_opcodes[link][7:0]) begin
        on_pixels(link, 1'b0);
      end
      else if (op == reg_opcodes[link][15:8]) begin
        on_pixels(link, 1'b1);
      end
      else begin
        on_other(link);
      end
    endfunction

    function automatic void row_sequence_start(int link);
      real valid_end;
      sb_rows_started[link]++;
      sb_row_first_time[link] = burst_first_time[link];
      sb_row_starts[link].push_back(burst_first_time[link]);
      sb_start_cont[link] = sb_cont[link];
      sb_start_cont_rect[link] = sb_cont_rect[link];
      sb_start_cont_row[link] = sb_cont_row[link];

      // no row while the estimate is not valid
      if (reg_ctrl[link]) begin
        shadow_update(link, burst_first_time[link]);
        valid_end = shadow_accept[link] > shadow_invalid[link] ? shadow_accept[link] + missing_ns(link) : shadow_invalid[link];
        if (burst_first_time[link] > valid_end + te_slack_ns[link]) begin
          fail($sformatf("link %0d row sent %0.0f ns after its line estimate became not valid", link,
                         burst_first_time[link] - valid_end));
        end
      end
    endfunction

    function automatic void on_pixel_format(int link, bit [7:0] code);
      if (sb_seq[link] != 0) fail($sformatf("link %0d set_pixel_format inside a row's packets", link));
      sb_format_packets[link]++;
      row_sequence_start(link);
      sb_seq_3a[link] = 1'b1;
      if (code == reg_opcodes[link][23:16]) begin
        sb_seq_fmt[link] = 1;
      end
      else if (code == reg_opcodes[link][31:24]) begin
        sb_seq_fmt[link] = 0;
      end
      else begin
        fail($sformatf("link %0d set_pixel_format with 0x%02h, not a programmed format", link, code));
        sb_seq_fmt[link] = -1;
      end
      sb_cont[link] = 1'b0;
      sb_seq[link] = 1;
    endfunction

    function automatic void on_column(int link);
      if (sb_seq[link] == 0) begin
        row_sequence_start(link);
        sb_seq_3a[link] = 1'b0;
      end
      else if (sb_seq[link] != 1) begin
        fail($sformatf("link %0d set_column_address out of order", link));
      end
      sb_sc[link] = {burst_bytes[link][5], burst_bytes[link][6]};
      sb_ec[link] = {burst_bytes[link][7], burst_bytes[link][8]};
      sb_cont[link] = 1'b0;
      sb_seq[link] = 2;
    endfunction

    function automatic void on_page(int link);
      if (sb_seq[link] != 2) fail($sformatf("link %0d set_page_address without set_column_address", link));
      sb_sp[link] = {burst_bytes[link][5], burst_bytes[link][6]};
      sb_ep[link] = {burst_bytes[link][7], burst_bytes[link][8]};
      sb_seq[link] = 3;
    endfunction

    function automatic bit payload_matches(int link, int r, int y, bit report);
      int length;
      build_payload(r, y);
      length = burst_bytes[link].size() - 7;
      if (length != expected_payload.size()) begin
        if (report) fail($sformatf("link %0d rectangle %0d row %0d has %0d pixel bytes, expected %0d", link,
                                   rects[r].ident, y, length, expected_payload.size()));
        return 1'b0;
      end
      for (int k = 0; k < length; k++) begin
        if (burst_bytes[link][5 + k] != expected_payload[k]) begin
          if (report) fail($sformatf("link %0d rectangle %0d row %0d pixel byte %0d is 0x%02h, expected 0x%02h",
                                     link, rects[r].ident, y, k, burst_bytes[link][5 + k], expected_payload[k]));
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function automatic void on_pixels(int link, bit continued);
      int r;
      int y;
      int x;
      int w;
      int found;
      bit duplicate;
      int candidates [$];
      int fmt;
      int record;
      int count;
      bit [15:0] model_crc;
      found = -1;
      duplicate = 1'b0;

      if (continued) begin
        if (sb_seq[link] != 0) fail($sformatf("link %0d write_memory_continue inside a row's packets", link));
        row_sequence_start(link);
        sb_seq_3a[link] = 1'b0;
        if (!sb_cont[link]) begin
          fail($sformatf("link %0d write_memory_continue without a window to continue", link));
          sb_seq[link] = 0;
          return;
        end
        r = sb_cont_rect[link];
        y = sb_cont_row[link] + 1;
        if (rects[r].done || rects[r].next_row != y) begin
          fail($sformatf("link %0d write_memory_continue for rectangle %0d row %0d, which is not its next row", link,
                         rects[r].ident, y));
        end
        else begin
          found = r;
          void'(payload_matches(link, r, y, 1'b1));
        end
      end
      else begin
        if (sb_seq[link] != 3) begin
          fail($sformatf("link %0d write_memory_start without its address commands", link));
          sb_seq[link] = 0;
          return;
        end
        x = sb_sc[link] / 4;
        w = (sb_ec[link] + 1) / 4 - x;
        y = sb_sp[link];
        if (sb_sc[link] % 4 != 0 || (sb_ec[link] + 1) % 4 != 0 || w <= 0) begin
          fail($sformatf("link %0d column address %0d to %0d is not whole pixel groups", link, sb_sc[link], sb_ec[link]));
        end
        for (int i = 0; i < link_order[link].size(); i++) begin
          int q;
          q = link_order[link][i];
          if (rects[q].live && rects[q].x == x && rects[q].w == w && rects[q].y + rects[q].h - 1 == sb_ep[link]) begin
            if (!rects[q].done && rects[q].next_row == y) candidates.push_back(q);
            else if (sb_dup[link] && sb_dup_rect[link] == q && sb_dup_row[link] == y) candidates.push_back(q);
          end
        end
        foreach (candidates[i]) begin
          if (payload_matches(link, candidates[i], y, 1'b0)) begin
            found = candidates[i];
            break;
          end
        end
        if (found < 0) begin
          if (candidates.size() == 0) begin
            fail($sformatf("link %0d unexpected row %0d (columns %0d to %0d, last row %0d)", link, y, sb_sc[link],
                           sb_ec[link], sb_ep[link]));
          end
          else begin
            void'(payload_matches(link, candidates[0], y, 1'b1));
            found = candidates[0];
          end
        end
        if (found >= 0 && rects[found].next_row != y) duplicate = 1'b1;
      end
      sb_seq[link] = 0;
      sb_dup[link] = 1'b0;
      if (found < 0) return;
      r = found;

      // format and window rules
      fmt = sb_seq_3a[link] ? sb_seq_fmt[link] : (sb_fmt_known[link] ? sb_last_fmt[link] : -1);
      if (!sb_seq_3a[link] && !sb_fmt_known[link]) fail($sformatf("link %0d first row without set_pixel_format", link));
      if (fmt >= 0 && fmt != rects[r].fmt) fail($sformatf("link %0d row of rectangle %0d sent with the other format", link,
                                                        rects[r].ident));
      if (sb_seq_3a[link] && sb_fmt_known[link] && sb_last_fmt[link] == rects[r].fmt) begin
        fail($sformatf("link %0d set_pixel_format without a format change", link));
      end
      if (!continued && !sb_seq_3a[link] && sb_start_cont[link] && sb_start_cont_rect[link] == r &&
          sb_start_cont_row[link] == y - 1) begin
        fail($sformatf("link %0d rectangle %0d row %0d not sent as write_memory_continue", link, rects[r].ident, y));
      end

      // rectangles loaded earlier that overlap go first
      for (int i = 0; i < link_order[link].size(); i++) begin
        int q;
        q = link_order[link][i];
        if (q == r) break;
        if (rects[q].live && !rects[q].done && unsent_overlap(q, r)) begin
          fail($sformatf("link %0d row %0d of rectangle %0d landed while rectangle %0d, loaded earlier and overlapping, had sent %0d of %0d rows",
                         link, y, rects[r].ident, rects[q].ident, rects[q].received, rects[q].h));
        end
      end

      // row buffered and safe when it was issued
      if (y - rects[r].y >= rects[r].delivered) begin
        fail($sformatf("link %0d rectangle %0d row %0d sent before the composer delivered it", link, rects[r].ident, y));
      end
      check_row_safe(link, r, y, sb_row_first_time[link]);

      // no row written while the panel scans it
      if (scan_check[link] && scanned_during(link, y, burst_first_time[link], burst_last_time[link])) begin
        scan_torn.push_back(r * 4096 + y);
        fail($sformatf("link %0d row %0d written while the panel scanned it (%0.1f to %0.1f ns)", link, y,
                       burst_first_time[link], burst_last_time[link]));
      end

      // header and checksum against the model
      record = row_record_base + 2 * (rects[r].row_base + y - rects[r].y);
      count = {burst_bytes[link][2], burst_bytes[link][1]};
      if (reg_opcodes[link][15:0] == model_opcodes[link][15:0]) begin
        model_crc = continued ? case_words[record + 1][31:16] : case_words[record + 1][15:0];
        if (count != int'(case_words[record][15:0]) || burst_bytes[link][3] != case_words[record][23:16]) begin
          fail($sformatf("link %0d rectangle %0d row %0d header differs from the model", link, rects[r].ident, y));
        end
        else if ({burst_bytes[link][count + 5], burst_bytes[link][count + 4]} != model_crc) begin
          fail($sformatf("link %0d rectangle %0d row %0d checksum differs from the model", link, rects[r].ident, y));
        end
      end

      // rows of the round-robin case leave in the model's order
      if (!duplicate && order_expect[link].size() > 0) begin
        int expected;
        expected = order_expect[link].pop_front();
        if (expected != r * 4096 + y) begin
          fail($sformatf("link %0d rectangle %0d row %0d issued where the round-robin order has rectangle %0d row %0d",
                         link, rects[r].ident, y, rects[expected / 4096].ident, expected % 4096));
        end
      end

      // count the row
      if (!duplicate) row_first_packet[r * 4096 + y] = sb_row_first_time[link];
      if (trace) $display("%0.1f ns trace link %0d rectangle %0d row %0d%s", $realtime, link, rects[r].ident, y,
                          continued ? " continued" : "");
      if (duplicate) begin
        note($sformatf("link %0d rectangle %0d row %0d sent again after a link reset", link, rects[r].ident, y));
      end
      else begin
        rects[r].received++;
        rects[r].next_row++;
        if (rects[r].next_row == rects[r].y + rects[r].h) rects[r].done = 1'b1;
        sb_unique_rows[link]++;
      end
      if (continued) sb_wmc_rows[link]++;
      if (sb_first_pixel[link] < 0.0) sb_first_pixel[link] = burst_first_time[link];
      sb_last_pixel[link] = burst_last_time[link];
      sb_fmt_known[link] = 1'b1;
      sb_last_fmt[link] = rects[r].fmt;
      sb_cont[link] = 1'b1;
      sb_cont_rect[link] = r;
      sb_cont_row[link] = y;
      sb_last_rect[link] = r;
      sb_last_row[link] = y;
      sb_last_end[link] = burst_last_time[link];
    endfunction

    // A packet is complete in the queue by the acknowledge of its last
    // word, or by the time the bench noted for a write of its own. A packet
    // that leaves before that acknowledge is judged against no row.
    function automatic real dcs_written_by(int link);
      int id;
      id = dcs_expect_id[link][0];
      if (id < 0) return dcs_expect_after[link][0];
      return csr_ack_times.exists(id) ? csr_ack_times[id] : $realtime;
    endfunction

    // rows whose first packet started on the link at or after a time
    function automatic int rows_started_since(int link, real since);
      int count;
      count = 0;
      foreach (sb_row_starts[link][i]) begin
        if (sb_row_starts[link][i] >= since) count++;
      end
      while (sb_row_starts[link].size() > 64) void'(sb_row_starts[link].pop_front());
      return count;
    endfunction

    function automatic void on_other(int link);
      int length;
      int expected;
      int behind;
      if (sb_seq[link] != 0) fail($sformatf("link %0d packet between a row's address commands and its pixels", link));
      sb_seq[link] = 0;
      sb_cont[link] = 1'b0;
      sb_dcs_packets[link]++;
      length = burst_bytes[link].size();
      if (dcs_expect_length[link].size() == 0) begin
        fail($sformatf("link %0d unexpected packet with data identifier 0x%02h", link, burst_bytes[link][0]));
        return;
      end
      expected = dcs_expect_length[link].pop_front();
      behind = rows_started_since(link, dcs_written_by(link));
      if (behind > 1) begin
        fail($sformatf("link %0d queued DCS packet waited behind %0d rows that started after it was written", link,
                       behind));
      end
      void'(dcs_expect_after[link].pop_front());
      void'(dcs_expect_id[link].pop_front());
      if (expected != length) begin
        fail($sformatf("link %0d queued DCS packet of %0d bytes, expected %0d", link, length, expected));
      end
      for (int k = 0; k < expected; k++) begin
        bit [7:0] value;
        value = dcs_expect_bytes[link].pop_front();
        if (k < length && burst_bytes[link][k] != value) begin
          fail($sformatf("link %0d queued DCS packet byte %0d is 0x%02h, expected 0x%02h", link, k,
                         burst_bytes[link][k], value));
          for (int rest = k + 1; rest < expected; rest++) void'(dcs_expect_bytes[link].pop_front());
          break;
        end
      end
    endfunction

    // link reset seen by the scoreboard
    function automatic void sb_link_reset(int link);
      if (phy_in_burst[link]) phy_abort(link);
      sb_seq[link] = 0;
      sb_fmt_known[link] = 1'b0;
      sb_cont[link] = 1'b0;
      sb_dup[link] = 1'b0;
      // a row completed just before the reset may not have been reported sent
      if (sb_last_rect[link] >= 0 && $realtime - sb_last_end[link] < 64.0 * ppi_period) begin
        sb_dup[link] = 1'b1;
        sb_dup_rect[link] = sb_last_rect[link];
        sb_dup_row[link] = sb_last_row[link];
      end
    endfunction

    function automatic void drop_core_state();
      for (int l = 0; l < 2; l++) begin
        if (phy_in_burst[l]) phy_abort(l);
      end
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < link_order[l].size(); i++) rects[link_order[l][i]].live = 1'b0;
        link_order[l].delete();
        cmp_rows_rect[l].delete();
        cmp_rows_y[l].delete();
        cmp_words[l].delete();
        cmp_lasts[l].delete();
        dcs_expect_bytes[l].delete();
        dcs_expect_length[l].delete();
        dcs_expect_after[l].delete();
        dcs_expect_id[l].delete();
        sb_link_reset(l);
        sb_dup[l] = 1'b0;
        sb_last_rect[l] = -1;
        sb_unique_rows[l] = 0;
        pushes[l] = 0;
        dcs_pushes[l] = 0;
        reg_lines[l] = 1812;
        lines_from[l].delete();
        lines_value[l].delete();
        reg_line_time[l] = 4000;
        reg_te_line[l] = 0;
        reg_te_window[l] = 16;
        reg_opcodes[l] = OPCODES_RESET;
        reg_margin_base[l] = 8;
        reg_drift_shift[l] = 7;
        reg_latency[l] = 256;
        shadow_accept_before[l] = -1.0;
        shadow_accept[l] = -1.0;
        shadow_invalid[l] = $realtime;
      end
      cmp_offer = 1'b0;
      cmp_ready_held_low = 2'b11;
      reg_ctrl = 2'b00;
      irq_expected = 32'h0;
    endfunction

    // pin changes go through the module's sequencer
    function automatic void schedule_pin(real at, int pin, bit value);
      pin_command_t command;
      int index;
      command.at = at;
      command.pin = pin;
      command.value = value;
      index = 0;
      while (index < pin_commands.size() && pin_commands[index].at <= at) index++;
      pin_commands.insert(index, command);
    endfunction

    // The sequencer looks ahead one byte clock, so a pulse starts at least
    // that far from now.
    task automatic reset_pulse(int pin, real at, real hold);
      real start;
      start = at > $realtime + ppi_period + 0.2 ? at : $realtime + ppi_period + 0.2;
      schedule_pin(start, pin, 1'b0);
      schedule_pin(start + hold, pin, 1'b1);
      #(start + hold + 0.2 - $realtime);
    endtask

    function automatic void pin_before(int pin, bit value);
      if (pin == PIN_CORE && !value) begin
        drop_core_state();
      end
      if (pin == PIN_CORE && value) begin
        core_release_time = $realtime;
        cmp_probe = 24;
        if (monitors_on) note("core reset released");
      end
      if (pin == PIN_PPI && !value) begin
        sb_link_reset(0);
        sb_link_reset(1);
        phy_eager[0] = 1'b1;
        phy_eager[1] = 1'b1;
      end
      if (pin == PIN_PPI && value && monitors_on) note("link reset released");
      if (pin == PIN_REG && value && monitors_on) note("register port reset released");
      if (pin == PIN_PT && !value) begin
        pt_reset_time = $realtime;
        pt_expect.delete();
        pt_pending = 1'b0;
      end
      if (pin == PIN_PT && value) begin
        pt_reset_time = $realtime;
        pt_release_edges = $realtime - core_rise_time < 0.05 ? -1 : 0;
        pt_full_wait = 8;
        if (monitors_on) note("pass-through reset released");
      end
    endfunction

    // outputs that the reset gates are low from the assertion
    function automatic void pin_after(int pin, bit value);
      if (!monitors_on || value) return;
      if (pin == PIN_CORE && cmp_ready !== 2'b00) fail("cmp_ready not 0 at core_rst_n assertion");
      if (pin == PIN_REG && (csr_ack !== 1'b0 || csr_irq !== 1'b0)) fail("csr_ack or csr_irq not 0 at reg_rst_n assertion");
      if (pin == PIN_PT && (isp_ready !== 1'b0 || fab_valid !== 1'b0)) fail("isp_ready or fab_valid not 0 at pt_rst_n assertion");
    endfunction

    task automatic bring_up();
      real release_at;
      bit [31:0] value;
      release_at = 200.0 + rnd_range(RND_TEST, 0, 100) * 0.1;
      schedule_pin(release_at, PIN_REG, 1'b1);
      schedule_pin(release_at + 3.7, PIN_PPI, 1'b1);
      schedule_pin(release_at + 5.0, PIN_CORE, 1'b1);
      schedule_pin(release_at + 7.9, PIN_PT, 1'b1);
      #(release_at + 8.0 - $realtime);
      shadow_invalid[0] = $realtime;
      shadow_invalid[1] = $realtime;
      #(4 * reg_period);
      monitors_on = 1'b1;
      csr_rd(REG_SLOTS, value);
      slots = int'(value);
      if (slots < 2 || slots > 31) begin
        fail($sformatf("SLOTS reads %0d", slots));
        slots = 16;
      end
    endtask

    task automatic program_link(int link, int lines, int line_time, int te_line, int te_window,
                                int margin_base, int drift_shift, int latency, bit [31:0] opcodes);
      set_lines(link, lines);
      csr_wr(link_reg(link, LINE_TIME), line_time);
      csr_wr(link_reg(link, TE_LINE), te_line);
      csr_wr(link_reg(link, TE_WINDOW), te_window);
      csr_wr(link_reg(link, MARGIN), margin_base | drift_shift << 16);
      csr_wr(link_reg(link, LATENCY), latency);
      csr_wr(link_reg(link, OPCODES), opcodes);
      reg_line_time[link] = line_time;
      reg_te_line[link] = te_line;
      reg_te_window[link] = te_window;
      reg_opcodes[link] = opcodes;
      reg_margin_base[link] = margin_base;
      reg_drift_shift[link] = drift_shift;
      reg_latency[link] = latency;
    endtask

    // The estimate takes the new LINES from the acknowledge, by which the
    // write has taken effect, so a line end during the access may be judged
    // with either value.
    task automatic set_lines(int link, int lines);
      csr_wr(link_reg(link, LINES), lines);
      reg_lines[link] = lines;
      lines_from[link].push_back($realtime);
      lines_value[link].push_back(lines);
    endtask

    // Rows count as unchecked from before a write that turns TE sync off
    // until after one that turns it on, because either may land first.
    task automatic set_ctrl(bit [1:0] value);
      bit [1:0] rising;
      rising = value & ~reg_ctrl;
      reg_ctrl = reg_ctrl & value;
      csr_wr(REG_CTRL, value);
      for (int l = 0; l < 2; l++) begin
        if (rising[l]) begin
          shadow_invalid[l] = $realtime;
          sync_on_time[l] = $realtime;
        end
      end
      reg_ctrl = value;
    endtask

    // rectangle accepted by the block: rows go to the composer
    function automatic void rect_accepted(int r);
      int link;
      link = rects[r].link;
      rects[r].pushed = 1'b1;
      rects[r].live = 1'b1;
      rects[r].done = 1'b0;
      rects[r].received = 0;
      rects[r].next_row = rects[r].y;
      rects[r].delivered = 0;
      rects[r].guard = row_guard(r);
      rects[r].order = load_count[link];
      load_count[link]++;
      link_order[link].push_back(r);
      pushes[link]++;
      for (int y = rects[r].y; y < rects[r].y + rects[r].h; y++) begin
        cmp_rows_rect[link].push_back(r);
        cmp_rows_y[link].push_back(y);
      end
    endfunction

    task automatic push_rect(int r);
      int link;
      link = rects[r].link;
      void'(csr_post(1'b1, link_reg(link, RECT_LO), rects[r].x | rects[r].w << 16, -1));
      cmp_ready_held_low[link] = 1'b0;
      rects[r].push_id = csr_post(1'b1, link_reg(link, RECT_HI), rects[r].y | rects[r].h << 16 | rects[r].fmt << 31, -1);
      rect_accepted(r);
      while (csr_queue.size() > 8) #(reg_period * 4.0);
    endtask

    task automatic push_group(int group);
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group == group && !rects[r].pushed) push_rect(r);
      end
    endtask

    // pushes two groups with the links alternating
    task automatic push_groups_mixed(int first, int second);
      int pending [2][$];
      for (int r = 0; r < rect_count; r++) begin
        if ((rects[r].group == first || rects[r].group == second) && !rects[r].pushed) pending[rects[r].link].push_back(r);
      end
      while (pending[0].size() > 0 || pending[1].size() > 0) begin
        for (int l = 0; l < 2; l++) begin
          if (pending[l].size() > 0) push_rect(pending[l].pop_front());
        end
      end
    endtask

    // queued DCS packet
    function automatic bit [7:0] dcs_payload_byte(int seed, int index);
      bit [31:0] value;
      bit [7:0] safe [8];
      safe = '{8'h51, 8'h53, 8'h55, 8'hB0, 8'hC0, 8'hE0, 8'h44, 8'h35};
      value = mix32(32'(seed) * 32'h9E3779B1 + 32'(index));
      if (index == 0) return safe[value[2:0]];
      return value[7:0];
    endfunction

    task automatic queue_dcs(int link, bit [7:0] data_id, int data, bit long_packet, int seed);
      bit [31:0] words [$];
      bit [7:0] payload [$];
      bit [7:0] packet [$];
      bit [15:0] crc;
      bit [31:0] word;
      if (long_packet) begin
        for (int k = 0; k < data; k++) payload.push_back(dcs_payload_byte(seed, k));
        packet.push_back(data_id);
        packet.push_back(8'(data & 255));
        packet.push_back(8'(data >> 8));
        packet.push_back(header_ecc(data_id, 8'(data & 255), 8'(data >> 8)));
        crc = 16'hFFFF;
        foreach (payload[k]) begin
          packet.push_back(payload[k]);
          crc = crc16_byte(crc, payload[k]);
        end
        packet.push_back(crc[7:0]);
        packet.push_back(crc[15:8]);
      end
      else begin
        packet.push_back(data_id);
        packet.push_back(8'(data & 255));
        packet.push_back(8'(data >> 8));
        packet.push_back(header_ecc(data_id, 8'(data & 255), 8'(data >> 8)));
      end
      words.push_back({long_packet, 7'h00, 16'(data), data_id});
      // bytes of the last word past the word count are not part of the packet
      for (int k = 0; k < payload.size(); k += 4) begin
        for (int j = 0; j < 4; j++) begin
          word[8 * j +: 8] = k + j < payload.size() ? payload[k + j] : dcs_payload_byte(seed + 1, k + j);
        end
        words.push_back(word);
      end
      foreach (words[i]) begin
        if (i == words.size() - 1) begin
          foreach (packet[k]) dcs_expect_bytes[link].push_back(packet[k]);
          dcs_expect_length[link].push_back(packet.size());
          void'(csr_post(1'b1, link_reg(link, DCS_DATA), words[i], link));
        end
        else begin
          void'(csr_post(1'b1, link_reg(link, DCS_DATA), words[i], -1));
        end
        dcs_pushes[link]++;
        while (csr_queue.size() > 8) #(reg_period * 4.0);
      end
    endtask

    task automatic queue_random_dcs(int link);
      int kind;
      int seed;
      kind = rnd_range(RND_DCS, 0, 3);
      seed = rnd(RND_DCS);
      case (kind)
        0: queue_dcs(link, 8'h05, rnd_range(RND_DCS, 0, 1) ? 16'h0029 : 16'h0011, 1'b0, seed);
        1: queue_dcs(link, 8'h15, {8'(rnd(RND_DCS)), 8'h51}, 1'b0, seed);
        2: queue_dcs(link, 8'h39, rnd_range(RND_DCS, 1, 24), 1'b1, seed);
        default: queue_dcs(link, 8'h29, rnd_range(RND_DCS, 2, 40), 1'b1, seed);
      endcase
    endtask

    function automatic bit traffic_done();
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < link_order[l].size(); i++) begin
          if (rects[link_order[l][i]].live && !rects[link_order[l][i]].done) return 1'b0;
        end
        if (dcs_expect_length[l].size() > 0) return 1'b0;
      end
      return composer_idle();
    endfunction

    task automatic wait_traffic(real timeout, string what);
      real start;
      start = $realtime;
      while (!traffic_done() && $realtime - start < timeout && error_count < error_limit) begin
        #(200.0);
      end
      if (!traffic_done()) begin
        for (int l = 0; l < 2; l++) begin
          for (int i = 0; i < link_order[l].size(); i++) begin
            int r;
            r = link_order[l][i];
            if (rects[r].live && !rects[r].done) begin
              fail($sformatf("%s: link %0d rectangle %0d has %0d of %0d rows after %0.0f ns", what, l, rects[r].ident,
                             rects[r].received, rects[r].h, timeout));
            end
          end
          if (dcs_expect_length[l].size() > 0) fail($sformatf("%s: link %0d %0d queued DCS packets never sent", what, l,
                                                              dcs_expect_length[l].size()));
        end
      end
    endtask

    task automatic wait_rect_done(int r, real timeout);
      real start;
      start = $realtime;
      while (!rects[r].done && $realtime - start < timeout) #(100.0);
      if (!rects[r].done) fail($sformatf("rectangle %0d not done after %0.0f ns", rects[r].ident, timeout));
    endtask

    task automatic wait_burst_kind(int link, int kind, int words, real timeout);
      real start;
      start = $realtime;
      while (!(phy_in_burst[link] && burst_kind[link] == kind && burst_words[link] >= words) && $realtime - start < timeout) begin
        #(ppi_period);
      end
      if (!(phy_in_burst[link] && burst_kind[link] == kind)) fail($sformatf("link %0d never in a burst of kind %0d", link, kind));
    endtask

    task automatic wait_pass_through_drained();
      int saved;
      saved = pt_mode;
      pt_mode = 0;
      #(40 * core_period);
      if (pt_expect.size() != 0) fail($sformatf("%0d pass-through beats never left", pt_expect.size()));
      pt_mode = saved;
    endtask

    task automatic check_counts();
      bit [31:0] value;
      for (int l = 0; l < 2; l++) begin
        csr_rd(link_reg(l, ROWS_SENT), value);
        if (value[15:0] != 16'(sb_unique_rows[l])) begin
          fail($sformatf("link %0d ROWS_SENT %0d, rows received %0d", l, value[15:0], sb_unique_rows[l]));
        end
        csr_expect(link_reg(l, RECT_STATUS), 32'(pushes[l]) << 16, 32'hFFFF007F, $sformatf("RECT_STATUS of link %0d", l));
        csr_expect(link_reg(l, DCS_STATUS), 32'(dcs_pushes[l]) << 16, 32'hFFFF01FF, $sformatf("DCS_STATUS of link %0d", l));
      end
      csr_expect(REG_STATUS, 32'h0, 32'h001F1F00, "STATUS slots in use");
    endtask

    task automatic check_irq(string what);
      shadow_update(0, $realtime);
      shadow_update(1, $realtime);
      csr_expect(REG_IRQ_STATUS, irq_expected, 32'h3FF, $sformatf("IRQ_STATUS %s", what));
    endtask

    task automatic check_track(int link);
      bit [31:0] value;
      real start;
      int low;
      int high;
      int s;
      int panel;
      start = $realtime;
      panel = panel_line[link];
      csr_rd(link_reg(link, TRACK), value);
      if (!shadow_valid(link, start)) return;
      s = int'(value[11:0]);
      low = shadow_line(link, start - 3.0 * reg_period);
      high = shadow_line(link, $realtime);
      if (circular_distance(s, low, reg_lines[link]) > 1 && circular_distance(s, high, reg_lines[link]) > 1) begin
        fail($sformatf("link %0d TRACK line %0d, expected %0d to %0d", link, s, low, high));
      end
      if (panel >= 0 && circular_distance(s, panel, reg_lines[link]) > 1) begin
        fail($sformatf("link %0d TRACK line %0d while the panel scans line %0d", link, s, panel));
      end
    endtask

    task automatic wait_valid(int link, real timeout);
      bit [31:0] value;
      real start;
      start = $realtime;
      forever begin
        csr_rd(REG_STATUS, value);
        if (value[link]) break;
        if ($realtime - start > timeout) begin
          fail($sformatf("link %0d estimate not valid after %0.0f ns", link, timeout));
          break;
        end
        #(500.0);
      end
    endtask

    // wait for the slots in use that STATUS reports
    task automatic wait_slots(int used0, int used1, real timeout);
      bit [31:0] value;
      real start;
      start = $realtime;
      forever begin
        csr_rd(REG_STATUS, value);
        if (value[12:8] == 5'(used0) && value[20:16] == 5'(used1)) break;
        if ($realtime - start > timeout) begin
          fail($sformatf("STATUS shows %0d and %0d slots in use after %0.0f ns, expected %0d and %0d", value[12:8],
                         value[20:16], timeout, used0, used1));
          break;
        end
        #(200.0);
      end
    endtask

    function automatic void note_link_use();
      for (int l = 0; l < 2; l++) begin
        real span;
        span = (sb_last_pixel[l] - sb_first_pixel[l]) / ppi_period;
        if (span > 0.0) note($sformatf("link %0d busy %0.1f%% of byte clocks from its first to its last row, word rate %0.2f%%",
                                       l, 100.0 * real'(words_taken[l]) / span, word_rate(l)));
      end
      note($sformatf("composer words taken while the other link was not ready: %0d and %0d",
                     cmp_taken_other_stalled[0], cmp_taken_other_stalled[1]));
    endfunction

    function automatic real word_rate(int link);
      if (long_span[link] == 0) return 0.0;
      return 100.0 * real'(long_words[link]) / real'(long_span[link]);
    endfunction

    task automatic run_workload();
      bring_up();
      for (int l = 0; l < 2; l++) begin
        program_link(l, 40, 2000 + 100 * l, 0, 16, 8, 7, 256, OPCODES_RESET);
        panel_start(l, 2000 + 100 * l, 40, 0, 37 - l);
      end
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      set_ctrl(2'b11);
      scan_check = 2'b11;
      push_groups_mixed(0, 1);
      wait_traffic(400000.0, "workload");
      if (sb_first_pixel[0] > sb_last_pixel[1] - 0.5 * (sb_last_pixel[1] - sb_first_pixel[1]) ||
          sb_first_pixel[1] > sb_last_pixel[0] - 0.5 * (sb_last_pixel[0] - sb_first_pixel[0])) begin
        fail($sformatf("links not streaming together: link 0 %0.0f to %0.0f ns, link 1 %0.0f to %0.0f ns",
                       sb_first_pixel[0], sb_last_pixel[0], sb_first_pixel[1], sb_last_pixel[1]));
      end
      note_link_use();
      for (int l = 0; l < 2; l++) begin
        if (word_rate(l) < 100.0) fail($sformatf("link %0d word rate %0.2f%% inside long packets", l, word_rate(l)));
      end
      check_counts();
      check_irq("after the workload");
    endtask

    task automatic run_virus();
      bit stop;
      bit pushed_all;
      bring_up();
      pt_mode = 2;
      idle_noise = 1'b1;
      for (int l = 0; l < 2; l++) begin
        program_link(l, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      end
      stop = 1'b0;
      pushed_all = 1'b0;
      fork
        begin
          push_groups_mixed(0, 1);
          pushed_all = 1'b1;
          while (!stop) begin
            bit [31:0] value;
            queue_random_dcs(rnd_range(RND_DCS, 0, 1));
            csr_expect(REG_ID, 32'h44534901, 32'hFFFFFFFF, "ID");
            csr_rd(REG_STATUS, value);
            csr_rd(link_reg(rnd_range(RND_DCS, 0, 1), TRACK), value);
            csr_expect(REG_SLOTS, 32'(slots), 32'hFFFFFFFF, "SLOTS");
            csr_rd(link_reg(rnd_range(RND_DCS, 0, 1), RECT_STATUS), value);
          end
        end
        begin
          while (!pushed_all) #(100.0);
          wait_traffic(400000.0, "virus");
          stop = 1'b1;
        end
      join
      wait_traffic(20000.0, "virus tail");
      note_link_use();
      wait_pass_through_drained();
      check_counts();
      check_irq("after the virus");
    endtask

    // register write with core_rst_n at one handshake phase
    task automatic core_reset_during_write(bit late, bit [11:0] addr, bit [31:0] data, bit [31:0] reset_value);
      real assert_at;
      real raise;
      bit [31:0] value;
      bit done;
      int id;
      int probe;
      csr_sync();
      csr_measure = 1'b0;
      id = csr_post(1'b1, addr, data, -1);
      wait_raised(id);
      raise = csr_raise_time;
      assert_at = late ? raise + (csr_latency_max - 1) * reg_period + 0.5 : raise + reg_period + 0.5;
      reset_pulse(PIN_CORE, assert_at, 60.0);

      // a read in the first cycle after the reset
      csr_prompt = 1'b1;
      probe = csr_post(1'b0, REG_ID, 32'h0, -1);
      while (csr_done_id < probe) #(reg_period * 0.5);
      csr_prompt = 1'b0;
      done = csr_result_ok[id];
      if (!csr_result_ok[probe] || csr_result[probe] != 32'h44534901) begin
        fail($sformatf("read of ID in the first cycle after core_rst_n returned 0x%08h", csr_result[probe]));
      end
      if (!done) begin
        fail("register write during core_rst_n never acknowledged");
      end
      else if (write_ack_time(id) < core_release_time) begin
        if (!late) fail("register write acknowledged while the core was in reset");
      end
      #(20 * reg_period);
      csr_rd(addr, value);
      if (late && write_ack_time(id) < assert_at) begin
        note("late core reset came after the acknowledge");
      end
      else if (late && write_ack_time(id) > raise + csr_latency_max * reg_period + 0.5) begin
        note("late core reset landed with the acknowledge delayed, either outcome stands");
        if (value != data && value != reset_value) fail($sformatf("register holds 0x%08h after the core reset", value));
      end
      else if (late) begin
        if (value != reset_value) fail($sformatf("write that completed before core_rst_n left 0x%08h, expected the reset value", value));
      end
      else begin
        if (value != data) fail($sformatf("write waiting across core_rst_n left 0x%08h, expected 0x%08h", value, data));
      end
    endtask

    task automatic rst_core_setup(int group);
      for (int l = 0; l < 2; l++) begin
        program_link(l, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      end
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      fork
        push_group(group);
        begin
          repeat (3) begin
            #(rnd_range(RND_TEST, 500, 3000) * 1.0);
            queue_random_dcs(rnd_range(RND_DCS, 0, 1));
          end
        end
      join
    endtask

    task automatic run_rst_core();
      bring_up();
      pt_mode = 2;
      repeat (8) csr_expect(REG_ID, 32'h44534901, 32'hFFFFFFFF, "ID");
      csr_measure = 1'b0;
      note($sformatf("register access latency %0d to %0d cycles", csr_latency_min, csr_latency_max));
      rst_core_setup(0);

      // core reset while both links send pixels and a write waits
      wait_burst_kind(0, 1, 4, 200000.0);
      wait_burst_kind(1, 1, 2, 200000.0);
      core_reset_during_write(1'b0, link_reg(0, LATENCY), 32'h0ABC, 32'd256);
      check_counts();
      rst_core_setup(1);
      wait_burst_kind(1, 1, 4, 200000.0);

      // core reset as the acknowledge returns
      core_reset_during_write(1'b1, link_reg(1, TE_LINE), 32'h0123, 32'd0);
      check_counts();
      rst_core_setup(2);
      wait_traffic(400000.0, "after core resets");
      wait_pass_through_drained();
      check_counts();
      check_irq("after core resets");
    endtask

    task automatic run_rst_ppi();
      bring_up();
      pt_mode = 1;
      for (int l = 0; l < 2; l++) begin
        program_link(l, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      end
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      push_groups_mixed(0, 0);

      // mid pixel packet on both links
      wait_burst_kind(0, 1, 20, 200000.0);
      wait_burst_kind(1, 1, 3, 200000.0);
      reset_pulse(PIN_PPI, $realtime + rnd_range(RND_TEST, 1, 30) * 0.1, 40.0);

      // while link 0 presents a set_column_address
      hold_burst(0, 2);
      reset_pulse(PIN_PPI, $realtime + 0.7, 45.0);

      // while link 1 presents the set_pixel_format that follows a link reset
      hold_burst(1, 4);
      reset_pulse(PIN_PPI, $realtime + 1.3, 50.0);

      // a fourth in mid pixel packet of link 1
      wait_burst_kind(1, 1, 100, 200000.0);
      reset_pulse(PIN_PPI, $realtime + 2.1, 60.0);
      wait_traffic(400000.0, "after link resets");
      for (int l = 0; l < 2; l++) note($sformatf("link %0d: %0d bursts cut", l, bursts_cut[l]));
      wait_pass_through_drained();
      check_counts();
      check_irq("after link resets");
    endtask

    // Push with reg_rst_n at one phase of the handshake, then software's
    // retry rule: phase 0 before the bridge samples the request, 1 while it
    // crosses to the core, 2 while the acknowledge crosses back.
    task automatic reg_reset_during_push(int phase, int link, bit dcs, int r, output bit hit);
      bit [31:0] count_before;
      bit [31:0] count_after;
      bit [31:0] value;
      real assert_at;
      bit done;
      bit [11:0] addr;
      bit [31:0] data;
      bit [11:0] status;
      int id;
      if (!dcs) link = rects[r].link;
      status = dcs ? link_reg(link, DCS_STATUS) : link_reg(link, RECT_STATUS);
      csr_rd(status, count_before);
      if (dcs) begin
        addr = link_reg(link, DCS_DATA);
        data = {8'h00, 8'(r), 8'h51, 8'h15};
        dcs_expect_bytes[link].push_back(8'h15);
        dcs_expect_bytes[link].push_back(8'h51);
        dcs_expect_bytes[link].push_back(8'(r));
        dcs_expect_bytes[link].push_back(header_ecc(8'h15, 8'h51, 8'(r)));
        dcs_expect_length[link].push_back(4);
        dcs_expect_after[link].push_back($realtime);
        dcs_expect_id[link].push_back(-1);
      end
      else begin
        link = rects[r].link;
        csr_wr(link_reg(link, RECT_LO), rects[r].x | rects[r].w << 16);
        cmp_ready_held_low[link] = 1'b0;
        addr = link_reg(link, RECT_HI);
        data = rects[r].y | rects[r].h << 16 | rects[r].fmt << 31;
      end
      hit = 1'b1;
      csr_sync();
      id = csr_post(1'b1, addr, data, -1);
      wait_raised(id);
      if (phase == 0) assert_at = csr_raise_time + 0.5 * reg_period;
      if (phase == 1) assert_at = csr_raise_time + reg_period + 0.5;
      if (phase == 2) assert_at = csr_raise_time + (csr_latency_max - 1) * reg_period + 0.5;
      fork
        reset_pulse(PIN_REG, assert_at, 100.0 + rnd_range(RND_TEST, 0, 20));
      join_none
      #(assert_at - $realtime + 0.1);
      hit = !(csr_ack_times.exists(id) && csr_ack_times[id] < assert_at);
      while (csr_done_id < id) #(0.5);
      if (!hit) note("register reset came after the acknowledge");

      // first access after the reset
      while (reg_rst_n !== 1'b1) #(0.5);
      csr_prompt = 1'b1;
      csr_rd(status, count_after);
      csr_prompt = 1'b0;
      if (count_after[31:16] == count_before[31:16] + 16'd1 && !(hit && phase == 0)) begin
        if (hit) note($sformatf("push at reg_rst_n in phase %0d took effect", phase));
      end
      else if (count_after[31:16] == count_before[31:16] && hit && phase < 2) begin
        note("push in flight at reg_rst_n was lost, software repeats it");
        if (dcs) dcs_expect_after[link][dcs_expect_after[link].size() - 1] = $realtime;
        csr_wr(addr, data);
        csr_expect(status, (count_before + 32'h10000) & 32'hFFFF0000, 32'hFFFF0000, "push count after the repeat");
      end
      else begin
        fail($sformatf("push count went from %0d to %0d across reg_rst_n in phase %0d", count_before[31:16],
                       count_after[31:16], phase));
      end
      if (dcs) begin
        dcs_pushes[link]++;
      end
      else begin
        rect_accepted(r);
      end
    endtask

    task automatic run_rst_reg_pt();
      int spare;
      bit hit;
      bit [31:0] value;
      bring_up();
      pt_mode = 1;
      for (int l = 0; l < 2; l++) begin
        program_link(l, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      end
      repeat (8) csr_expect(REG_ID, 32'h44534901, 32'hFFFFFFFF, "ID");
      csr_measure = 1'b0;
      note($sformatf("register access latency %0d to %0d cycles", csr_latency_min, csr_latency_max));

      // an interrupt that survives the register port reset
      csr_wr(REG_IRQ_ENABLE, 32'h40);
      csr_wr(link_reg(0, RECT_LO), 32'h0);
      csr_wr(link_reg(0, RECT_HI), 32'h00010000);
      irq_expected[IRQ_RECT_ERR] = 1'b1;
      #(4 * reg_period);
      if (csr_irq !== 1'b1) fail("csr_irq not set by a rejected descriptor");
      push_groups_mixed(0, 0);

      spare = 0;
      while (spare < rect_count && rects[spare].group != 1) spare++;
      for (int phase = 0; phase < 3; phase++) begin
        for (int attempt = 0; attempt < 4; attempt++) begin
          reg_reset_during_push(phase, rects[spare].link, 1'b0, spare, hit);
          spare++;
          if (hit) break;
        end
        if (!hit) fail($sformatf("reg_rst_n never met a descriptor push in phase %0d", phase));
      end
      #(4 * reg_period);
      if (csr_irq !== 1'b1) fail("csr_irq not back after reg_rst_n");
      for (int phase = 0; phase < 3; phase++) begin
        reg_reset_during_push(phase, phase % 2, 1'b1, 40 + phase, hit);
        if (!hit) fail($sformatf("reg_rst_n never met a DCS push in phase %0d", phase));
      end

      // pass-through resets with beats inside
      repeat (2) begin
        pt_mode = 1;
        while (pt_expect.size() < 2) #(core_period);
        reset_pulse(PIN_PT, $realtime + core_period * 0.37, 15.0 + rnd_range(RND_TEST, 0, 20));
        #(50 * core_period);
      end
      pt_mode = 3;
      reset_pulse(PIN_PT, $realtime, 12.0);
      #(20 * core_period);
      pt_mode = 1;

      wait_traffic(400000.0, "after register and pass-through resets");
      wait_pass_through_drained();
      check_counts();
      check_irq("after register resets");
    endtask

    task automatic run_te_faults();
      real invalid_at;
      bit [31:0] value;
      bring_up();
      pt_mode = 1;
      for (int l = 0; l < 2; l++) begin
        program_link(l, 32, 800, 0, 8, 3, 3, 256, OPCODES_RESET);
        panel_start(l, 800, 32, 0, 29 + l);
        te_slack_ns[l] = 6000.0;
      end
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      set_ctrl(2'b11);
      scan_check = 2'b11;
      push_groups_mixed(0, 0);
      wait_valid(0, 20000.0);
      wait_valid(1, 20000.0);
      check_track(0);
      check_track(1);

      // late TE: six blank lines at the end of a link 0 frame, full rows around it
      while (!(panel_line[0] == 20)) #(20.0);
      push_group(3);
      panel_stretch[0] = 6;
      while (!(panel_line[0] == -1)) #(20.0);
      while (!(panel_line[0] == 3)) #(20.0);
      check_track(0);
      note("late TE on link 0 seen");

      // glitch in mid-frame on link 1
      while (!(panel_line[1] == 10)) #(20.0);
      panel_glitch_line[1] = 14;
      while (!(panel_line[1] == 15)) #(20.0);
      check_track(1);
      check_irq("after the late TE and the glitch");

      // TE of link 0 missing for three frames, link 1 keeps going
      while (!(panel_line[0] == 2)) #(20.0);
      panel_te_enable[0] = 1'b0;
      invalid_at = shadow_accept[0] + missing_ns(0);
      #(invalid_at - $realtime + 3000.0);
      csr_rd(REG_STATUS, value);
      if (value[0] !== 1'b0) fail("link 0 estimate still valid with TE missing");
      if (value[1] !== 1'b1) fail("link 1 estimate not valid");
      check_irq("with TE missing");
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group == 1 && rects[r].link == 0) push_rect(r);
      end
      begin
        longint stalled;
        longint taken;
        int rows;
        real stall_end;
        stall_end = $realtime + 2.5 * 32 * 800 * core_period - 6000.0;
        stalled = cmp_stalled_cycles[0];
        taken = cmp_taken_other_stalled[1];
        rows = sb_unique_rows[1];
        #(4000.0);
        for (int r = 0; r < rect_count; r++) begin
          if (rects[r].group == 1 && rects[r].link == 1) begin
            push_rect(r);
            #(3000.0);
          end
        end
        if ($realtime < stall_end) #(stall_end - $realtime);
        note($sformatf("during the stall: link 0 not ready %0d cycles, link 1 took %0d words and sent %0d rows",
                       cmp_stalled_cycles[0] - stalled, cmp_taken_other_stalled[1] - taken, sb_unique_rows[1] - rows));
        if (cmp_stalled_cycles[0] - stalled < 5000) fail("link 0 ring half never filled while TE was missing");
        if (cmp_taken_other_stalled[1] - taken < 200) fail("link 1 took no words while link 0 was full");
        if (sb_unique_rows[1] - rows < 10) fail("link 1 stopped sending while link 0 waited for TE");
      end
      panel_te_enable[0] = 1'b1;
      while (!(panel_te_count[0] > 0 && shadow_accept[0] > invalid_at)) #(20.0);
      wait_valid(0, 5000.0);
      check_track(0);
      push_groups_mixed(2, 2);
      wait_traffic(400000.0, "after TE faults");
      wait_pass_through_drained();
      check_counts();
      check_irq("after TE faults");
    endtask

    task automatic run_te_drift_lock();
      bring_up();
      pt_mode = 1;
      for (int l = 0; l < 2; l++) begin
        program_link(l, 48, 1000, 0, 10, 2, 4, 256, OPCODES_RESET);
        te_slack_ns[l] = 8000.0;
      end
      // panels start far from the tracker's free-running count, one slow and one fast
      panel_start(0, 1005.0, 48, 0, 26);
      panel_start(1, 995.0, 48, 0, 48 - rnd_range(RND_TEST, 18, 24));
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      set_ctrl(2'b11);
      scan_check = 2'b11;

      // the tracker counts far from the panel before the first TE
      for (int l = 0; l < 2; l++) begin
        bit [31:0] value;
        int distance;
        csr_rd(link_reg(l, TRACK), value);
        distance = circular_distance(int'(value[11:0]), panel_line[l], 48);
        note($sformatf("link %0d tracker at line %0d while the panel scans line %0d", l, value[11:0], panel_line[l]));
        if (distance < 14) fail($sformatf("link %0d panel phase only %0d lines from the tracker", l, distance));
      end
      wait_valid(0, 60000.0);
      wait_valid(1, 60000.0);
      check_track(0);
      check_track(1);
      push_groups_mixed(0, 0);
      #(30000.0);
      check_track(0);
      check_track(1);
      wait_traffic(400000.0, "drifting line time");

      // link 1 restarts its scan at another phase, then TE sync is enabled again
      while (!(panel_line[1] == 10)) #(20.0);
      set_ctrl(2'b01);
      panel_jump[1] = 36;
      while (!(panel_line[1] == 36)) #(20.0);
      set_ctrl(2'b11);
      wait_valid(1, 60000.0);
      check_track(1);
      push_groups_mixed(1, 1);
      wait_traffic(400000.0, "after the new phase");
      check_track(0);

      // seven link 0 rectangles loaded together just ahead of its scan, then link 1's
      begin
        int deferred;
        deferred = sb_deferred[0];
        while (!(panel_line[0] == 20)) #(20.0);
        note($sformatf("link 0 rectangles pushed at panel lines %0d and %0d", panel_line[0], panel_line[1]));
        push_group(2);
        push_group(3);
        #(2000.0);
        check_track(0);
        check_track(1);
        wait_traffic(400000.0, "rectangles ahead of the scan");
        note($sformatf("%0d link 0 rectangles waited for the scan", sb_deferred[0] - deferred));
        if (sb_deferred[0] - deferred < 3) fail("too few link 0 rectangles loaded inside the guard");
      end
      wait_pass_through_drained();
      check_counts();
      check_irq("after drift and lock");
    endtask

    // Release 2.1 and later keep IRQ_ENABLE bit 10, and earlier releases
    // read it as 0, so the update-done bits are checked only where they exist
    task automatic probe_update_done(output bit present);
      bit [31:0] saved;
      bit [31:0] value;
      csr_rd(REG_IRQ_ENABLE, saved);
      csr_wr(REG_IRQ_ENABLE, saved | 32'h400);
      csr_rd(REG_IRQ_ENABLE, value);
      csr_wr(REG_IRQ_ENABLE, saved);
      present = value[10];
      note(present ? "update-done bits present" : "no update-done bits in this release");
    endtask

    // Each row must start on the link within the guard's allowance of the
    // first time it is both buffered and safe by the expected estimate. The
    // allowance also covers rows that became safe in the same cycle and
    // leave ahead of it, and the tracker's few cycles behind the TE pin.
    task automatic watch_rows(int watched [$], real timeout, string what);
      real safe_since [int];
      bit closed [int];
      real start;
      real worst;
      int open;
      start = $realtime;
      worst = 0.0;
      open = watched.size();
      while (open > 0 && $realtime - start < timeout) begin
        foreach (watched[i]) begin
          int r;
          int link;
          int y;
          real allowance;
          r = watched[i];
          if (closed.exists(r)) continue;
          link = rects[r].link;
          y = rects[r].next_row;
          allowance = real'(row_budget(r)) * core_period + SAFE_SLACK_NS + 8.0 * core_period;

          // judge a sent row by its first packet
          if (rects[r].received > 0) begin
            int key;
            key = r * 4096 + rects[r].y;
            if (safe_since.exists(r) && row_first_packet.exists(key)) begin
              real late;
              late = row_first_packet[key] - safe_since[r];
              if (late > worst) worst = late;
              if (late > allowance) begin
                fail($sformatf("%s: link %0d row %0d (line %0d of %0d) first sent %0.1f ns after it was buffered and safe, allowance %0.1f ns",
                               what, link, rects[r].y, rects[r].y % reg_lines[link], reg_lines[link], late, allowance));
              end
            end
            closed[r] = 1'b1;
            open--;
            continue;
          end

          // start the row's clock once it is buffered and safe
          if (!safe_since.exists(r)) begin
            if (rects[r].delivered > y - rects[r].y && row_safe_at(link, y, rects[r].guard, $realtime) == 1) begin
              safe_since[r] = $realtime;
            end
            continue;
          end

          // fail a row still waiting past its allowance and its own packets
          if ($realtime - safe_since[r] > allowance + 1000.0) begin
            fail($sformatf("%s: link %0d row %0d (line %0d of %0d) buffered and safe since %0.1f ns, not sent %0.1f ns later (%s)",
                           what, link, y, y % reg_lines[link], reg_lines[link], safe_since[r], $realtime - safe_since[r],
                           estimate_text(link, $realtime)));
            closed[r] = 1'b1;
            open--;
          end
        end
        #(10.0);
      end
      foreach (watched[i]) begin
        if (!closed.exists(watched[i])) begin
          fail($sformatf("%s: link %0d row %0d %s within %0.0f ns", what, rects[watched[i]].link, rects[watched[i]].next_row,
                         rects[watched[i]].delivered == 0 ? "never buffered" : "never safe by the expected estimate", timeout));
        end
      end
      note($sformatf("%s: latest first packet %0.1f ns after its row was buffered and safe", what, worst));
    endtask

    // start a panel, or move a running one to its new timing and line
    task automatic panel_move(int link, real line_cycles, int lines, int te_line, int start_line);
      if (!panel_run[link]) begin
        panel_start(link, line_cycles, lines, te_line, start_line);
        return;
      end
      panel_line_ns[link] = line_cycles * core_period;
      panel_lines[link] = lines;
      panel_te_line[link] = te_line;
      panel_jump[link] = start_line;
    endtask

    // One-row rectangles at and above LINES, pushed in mid-frame on both
    // links, seven on link 0 and two on link 1 at another phase. Rows 300
    // and 1000 of link 0 and row 413 of link 1 are near the scan at the push
    // and wait for it to pass, and the others are safe at once.
    task automatic rows_past_lines_checks(int first);
      int watched [$];
      bit update_done;
      watchdog_ns += 200000.0;
      program_link(0, 229, 900, 10, 16, 8, 7, 256, OPCODES_RESET);
      program_link(1, 229, 900, 110, 16, 8, 7, 256, OPCODES_RESET);
      panel_move(0, 900, 229, 10, 8);
      panel_move(1, 900, 229, 110, 108);
      probe_update_done(update_done);
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      set_ctrl(2'b11);
      panel_te_enable = '{1'b1, 1'b1};
      wait_valid(0, 20000.0);
      wait_valid(1, 20000.0);

      // push at line 80 of link 0 and line 180 of link 1
      while (shadow_line(0, $realtime) != 80) #(100.0);
      note($sformatf("rectangles pushed at lines %0d and %0d", shadow_line(0, $realtime), shadow_line(1, $realtime)));
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group == first || rects[r].group == first + 1) watched.push_back(r);
      end
      fork
        push_groups_mixed(first, first + 1);
        watch_rows(watched, 60000.0, "rows past LINES");
      join

      // check that every slot is freed and the update reported done
      wait_slots(0, 0, 10000.0);
      if (update_done) csr_expect(REG_IRQ_STATUS, 32'hC00, 32'hC00, "UPDATE_DONE0 and UPDATE_DONE1 after every row was sent");
      wait_pass_through_drained();
      check_counts();
      check_irq("after rows past LINES");
    endtask

    task automatic run_rows_past_lines();
      bring_up();
      pt_mode = 1;
      rows_past_lines_checks(0);
    endtask

    function automatic int drift_case_since(int index);
      return 31 + 16 * index;
    endfunction

    // One case of the drift run: a full row far from the scan and a
    // one-group row two lines ahead of the estimate, at a count of lines
    // since TE. The composer is held until the short row's word reaches
    // the line banks 150 core cycles before the end of the estimate's line.
    task automatic drift_case(int group, int since);
      int a;
      int b;
      real line_end;
      real release_at;
      real delivered_at;
      a = 0;
      while (rects[a].group != group) a++;
      b = a + 1;
      line_end = shadow_accept[0] + real'(since + 1) * line_ns(0);
      release_at = line_end - real'(150 + 256) * core_period;

      // push a line ahead with the composer held
      if (release_at - line_ns(0) > $realtime) #(release_at - line_ns(0) - $realtime);
      cmp_idle_pct = 100;
      push_rect(a);
      push_rect(b);
      csr_sync();
      #(release_at - $realtime);
      cmp_idle_pct = 0;

      // note where the short row landed against the estimate and the panel
      while (rects[b].delivered == 0 && $realtime - release_at < 2000.0) #(core_period);
      delivered_at = $realtime;
      note($sformatf("%0d lines since TE: row %0d buffered %0.0f core cycles before the end of line %0d, panel %0.2f lines ahead",
                     since, rects[b].y, (line_end - delivered_at) / core_period, 20 + since,
                     (delivered_at - shadow_accept[0]) / panel_line_ns[0] - (delivered_at - shadow_accept[0]) / line_ns(0)));
    endtask

    // A panel whose line is 0.97/128 shorter than LINE_TIME, with TE at its
    // line 20 in every frame and a PHY that takes every word at once. No
    // row may be written while the panel scans it.
    task automatic drift_round_up_checks(int first);
      int torn;
      watchdog_ns += 800000.0;
      torn = scan_torn.size();
      phy_prompt[0] = 1'b1;
      program_link(0, 200, 4000, 20, 8, 8, 7, 256, OPCODES_RESET);
      panel_move(0, 4000.0 * (1.0 - 0.97 / 128.0), 200, 20, 18);
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      set_ctrl(2'b01);
      scan_check = 2'b01;
      panel_te_enable[0] = 1'b1;
      wait_valid(0, 20000.0);
      for (int index = 0; index < 7; index++) drift_case(first + index, drift_case_since(index));
      wait_traffic(200000.0, "drift cases");
      phy_prompt[0] = 1'b0;

      // name each torn row by its case
      for (int i = torn; i < scan_torn.size(); i++) begin
        int since;
        since = drift_case_since(rects[scan_torn[i] / 4096].group - first);
        fail($sformatf("drift: row %0d of the case at %0d lines since TE was written under the scan, so the drift term fell short of the panel's %0.2f-line lead (%0d >> %0d is %0d, rounded up %0d)",
                       scan_torn[i] % 4096, since, since * 0.97 / 128.0, since, reg_drift_shift[0], since >> reg_drift_shift[0],
                       (since + (1 << reg_drift_shift[0]) - 1) >> reg_drift_shift[0]));
      end

      // note when each short row left
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group >= first && rects[r].w == 1 && row_first_packet.exists(r * 4096 + rects[r].y)) begin
          note($sformatf("row %0d first sent at %0.1f ns, %0.2f lines after the push", rects[r].y,
                         row_first_packet[r * 4096 + rects[r].y],
                         (row_first_packet[r * 4096 + rects[r].y] - csr_raise_times[rects[r].push_id]) / line_ns(0)));
        end
      end
      wait_pass_through_drained();
      check_counts();
      check_irq("after the drift cases");
    endtask

    task automatic run_drift_round_up();
      bring_up();
      pt_mode = 1;
      drift_round_up_checks(0);
    endtask

    // One round of the composer run: a four-row rectangle loaded on each
    // link, no TE, and a word offered in every cycle until both are
    // buffered. TE sync is then turned off so that the rows leave and free
    // their slots for the next round.
    task automatic composer_round(int group);
      real start;
      int rows_before;
      set_ctrl(2'b11);
      cmp_idle_pct = 100;
      push_group(group);
      csr_sync();

      // wait for both rectangles to load
      start = $realtime;
      while (cmp_ready !== 2'b11 && $realtime - start < 5000.0) #(core_period);
      if (cmp_ready !== 2'b11) fail($sformatf("composer round %0d: cmp_ready %b after both rectangles were pushed", group, cmp_ready));
      rows_before = sb_rows_started[0] + sb_rows_started[1];

      // offer a word in every cycle
      cmp_strict_words = 0;
      cmp_first_take = -1;
      cmp_last_take = -1;
      cmp_other_run = '{0, 0};
      cmp_strict = 1'b1;
      cmp_idle_pct = 0;
      start = $realtime;
      while (!composer_idle() && $realtime - start < 20000.0) #(10.0);
      cmp_strict = 1'b0;
      if (cmp_strict_words != 2040) begin
        fail($sformatf("composer round %0d: %0d of 2040 words taken", group, cmp_strict_words));
      end
      else if (cmp_last_take - cmp_first_take + 1 != 2040) begin
        fail($sformatf("composer round %0d: 2040 words took %0d cycles", group, cmp_last_take - cmp_first_take + 1));
      end
      if (sb_rows_started[0] + sb_rows_started[1] != rows_before) fail("rows sent with TE sync on and no TE");

      // let the rows leave
      set_ctrl(2'b00);
      wait_traffic(100000.0, $sformatf("composer round %0d", group));
    endtask

    // Both links with TE sync on and no TE, each with four full rows loaded,
    // and a composer that picks its link at random in every cycle. Each half
    // holds 1,024 words, so all 1,020 words of a link have room. The rounds
    // go on until a link's last word has been offered three times after an
    // odd number of the other link's words.
    task automatic composer_ready_checks(int first);
      int round;
      watchdog_ns += 400000.0;
      for (int l = 0; l < 2; l++) begin
        program_link(l, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      end
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      scan_check = 2'b00;
      cmp_mode = 2;
      cmp_last_word_trials = 0;
      round = 0;
      while (cmp_last_word_trials < 3 && group_size(first + round) == 2 && error_count < error_limit) begin
        composer_round(first + round);
        round++;
      end
      note($sformatf("%0d rounds of 2040 words, a link's last word offered %0d times after an odd run of the other's",
                     round, cmp_last_word_trials));
      if (cmp_last_word_trials < 3) fail($sformatf("a link's last word met the other link's words only %0d times", cmp_last_word_trials));
      cmp_mode = 0;
      wait_pass_through_drained();
      check_counts();
      check_irq("after the composer rounds");
    endtask

    task automatic run_composer_ready();
      bring_up();
      pt_mode = 1;
      composer_ready_checks(0);
    endtask

    function automatic int case_rect(int group);
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group == group) return r;
      end
      fail($sformatf("no rectangle in group %0d of the case file", group));
      return 0;
    endfunction

    // Wait until shortly after the estimate of a link enters a line. The
    // tracker follows the TE pin by up to 6 core cycles.
    task automatic wait_line_start(int link, int line);
      real start;
      real next;
      start = $realtime;
      forever begin
        next = shadow_accept[link] + ($floor(($realtime - shadow_accept[link]) / line_ns(link)) + 1.0) * line_ns(link);
        #(next + 10.0 * core_period - $realtime);
        if (shadow_line(link, $realtime) == line) break;
        if ($realtime - start > 2.0 * reg_lines[link] * line_ns(link)) begin
          fail($sformatf("link %0d estimate never reached line %0d", link, line));
          break;
        end
      end
    endtask

    // Within one line of the link: hold the composer, write LINES, push the
    // rectangle, wait for its slot, and write LINES back. The estimate and
    // its count of lines since TE must not move meanwhile.
    task automatic lines_write_load(int r, int line, int lines, bit update_done);
      int link;
      int restore;
      int since;
      real start;
      bit [31:0] value;
      link = rects[r].link;
      restore = reg_lines[link];
      wait_line_start(link, line);
      start = $realtime;
      since = int'($floor((start - shadow_accept[link]) / line_ns(link)));
      cmp_hold[link] = 1'b1;
      set_lines(link, lines);
      check_track(link);
      push_rect(r);
      csr_sync();

      // wait for the slot
      forever begin
        csr_rd(REG_STATUS, value);
        if (value[8 + 8 * link +: 5] == 5'd1) break;
        if ($realtime - start > line_ns(link) / 2.0) begin
          fail($sformatf("link %0d: STATUS shows %0d slots in use %0.1f ns after the push", link, value[8 + 8 * link +: 5],
                         $realtime - start));
          break;
        end
      end
      note($sformatf("link %0d row %0d loaded with LINES %0d, %0.0f core cycles after the first write", link, rects[r].y,
                     lines, ($realtime - start) / core_period));
      set_lines(link, restore);

      // check the line held
      csr_rd(link_reg(link, TRACK), value);
      if (value[11:0] != 12'(line) || value[27:16] != 12'(since)) begin
        fail($sformatf("link %0d TRACK line %0d, %0d lines since TE after the LINES writes, expected %0d and %0d", link,
                       value[11:0], value[27:16], line, since));
      end
      if (int'($floor(($realtime - shadow_accept[link]) / line_ns(link))) != since) begin
        fail($sformatf("link %0d LINES writes and push took %0.1f ns, past the end of line %0d", link, $realtime - start, line));
      end
      check_track(link);
      if (update_done) begin
        csr_expect(REG_IRQ_STATUS, 32'h0, 32'h400 << link, $sformatf("UPDATE_DONE%0d with row %0d loaded", link, rects[r].y));
      end
    endtask

    // A one-row rectangle at row 1000 loaded under LINES 1812 on a 229-line
    // panel, with LINES back at 229 within the same line. Link 0 loads at
    // line 84, the row's own line, so the row waits for the scan to pass,
    // and link 1 loads at line 100, where the row is safe at once.
    task automatic lines_write_hang_checks(int first);
      int watched [$];
      bit update_done;
      real frames;
      watchdog_ns += 1600000.0;
      for (int l = 0; l < 2; l++) begin
        program_link(l, 229, 2000, 10, 16, 8, 7, 256, OPCODES_RESET);
        panel_move(l, 2000, 229, 10, 8);
      end
      probe_update_done(update_done);
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      set_ctrl(2'b11);
      scan_check = 2'b11;
      panel_te_enable = '{1'b1, 1'b1};
      wait_valid(0, 20000.0);
      wait_valid(1, 20000.0);

      // load each link's row and release it
      frames = 2.0 * 229 * line_ns(0);
      watched = {case_rect(first), case_rect(first + 1)};
      fork
        begin
          lines_write_load(watched[0], 84, 1812, update_done);
          cmp_hold[0] = 1'b0;
          lines_write_load(watched[1], 100, 1812, update_done);
          cmp_hold[1] = 1'b0;
        end
        watch_rows(watched, frames, "LINES written while the row was loaded");
      join

      // check that the slots free and the update is reported done
      wait_slots(0, 0, frames);
      if (update_done) csr_expect(REG_IRQ_STATUS, 32'hC00, 32'hC00, "UPDATE_DONE0 and UPDATE_DONE1 after row 1000 was sent");
      wait_pass_through_drained();
      check_counts();
      check_irq("after the LINES writes with row 1000 loaded");
    endtask

    task automatic run_lines_write_hang();
      bring_up();
      pt_mode = 1;
      lines_write_hang_checks(0);
    endtask

    // A one-row rectangle at row 1000 loaded under LINES 229 at estimate
    // line 996 of a 1812-line panel, with LINES back at 1812 within the same
    // line. The composer holds the row until the panel scans it, and the row
    // must then wait for the scan to pass. Link 1 runs eight lines behind
    // link 0.
    task automatic lines_write_scan_checks(int first);
      int watched [$];
      bit update_done;
      watchdog_ns += 400000.0;
      for (int l = 0; l < 2; l++) begin
        program_link(l, 1812, 2000, 950, 16, 8, 7, 256, OPCODES_RESET);
        panel_move(l, 2000, 1812, 950, 949 - 8 * l);
      end
      probe_update_done(update_done);
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      set_ctrl(2'b11);
      scan_check = 2'b11;
      panel_te_enable = '{1'b1, 1'b1};
      wait_valid(0, 40000.0);
      wait_valid(1, 40000.0);

      // load each link's row, and release it when the panel scans it
      watched = {case_rect(first), case_rect(first + 1)};
      fork
        begin
          for (int l = 0; l < 2; l++) begin
            lines_write_load(watched[l], 996, 229, update_done);
            while (panel_line[l] != 1000) #(20.0);
            note($sformatf("link %0d composer sends row 1000 as the panel scans it", l));
            cmp_hold[l] = 1'b0;
          end
        end
        watch_rows(watched, 80.0 * line_ns(0), "LINES written while the panel neared the row");
      join

      // note where each row left
      foreach (watched[i]) begin
        int key;
        key = watched[i] * 4096 + 1000;
        if (row_first_packet.exists(key)) begin
          note($sformatf("link %0d row 1000 first sent at estimate line %0d", i, shadow_line(i, row_first_packet[key])));
        end
      end

      // check that the slots free and the update is reported done
      wait_slots(0, 0, 20000.0);
      if (update_done) csr_expect(REG_IRQ_STATUS, 32'hC00, 32'hC00, "UPDATE_DONE0 and UPDATE_DONE1 after row 1000 was sent");
      wait_pass_through_drained();
      check_counts();
      check_irq("after the LINES writes near the scan");
    endtask

    task automatic run_lines_write_scan();
      bring_up();
      pt_mode = 1;
      lines_write_scan_checks(0);
    endtask

    function automatic int group_size(int group);
      int count;
      count = 0;
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group == group) count++;
      end
      return count;
    endfunction

    // The design files hold no more runs, so te_faults and te_drift_lock
    // carry the checks of the five runs above after their own, from a core
    // reset, with the rectangles of their case files from group 10 on. The
    // panels send no TE until a check starts them again.
    task automatic carry_checks(string name, int first);
      wait_traffic(20000.0, $sformatf("traffic before the %s checks", name));
      csr_sync();
      panel_te_enable = '{1'b0, 1'b0};
      reset_pulse(PIN_CORE, $realtime, 60.0);
      #(20 * core_period);
      note($sformatf("core reset for the %s checks", name));
      if (name == "rows_past_lines") rows_past_lines_checks(first);
      if (name == "drift_round_up") drift_round_up_checks(first);
      if (name == "composer_ready") composer_ready_checks(first);
      if (name == "lines_write_hang") lines_write_hang_checks(first);
      if (name == "lines_write_scan") lines_write_scan_checks(first);
    endtask

    task automatic run_formats();
      bring_up();
      pt_mode = 1;
      cmp_idle_pct = 10;
      program_link(0, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      program_link(1, 64, 1200, 0, 16, 6, 7, 256, 32'h3E662D2C);
      panel_start(1, 1200, 64, 0, 62);
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      set_ctrl(2'b10);
      scan_check = 2'b10;
      push_groups_mixed(0, 1);
      wait_traffic(400000.0, "formats");
      for (int l = 0; l < 2; l++) begin
        note($sformatf("link %0d: %0d set_pixel_format packets, %0d continued rows", l, sb_format_packets[l], sb_wmc_rows[l]));
        if (sb_format_packets[l] < 8) fail($sformatf("link %0d formats hardly interleaved", l));
      end
      wait_pass_through_drained();
      check_counts();
      check_irq("after formats");
    endtask

    task automatic run_dcs();
      bit [31:0] count_before;
      bit [31:0] value;
      int accepted;
      bring_up();
      pt_mode = 1;
      program_link(0, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      program_link(1, 1812, 4000, 0, 16, 8, 7, 256, 32'h7F773C2C);
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);

      // packets with no rectangle queued
      queue_dcs(0, 8'h05, 16'h0011, 1'b0, 1);
      queue_dcs(0, 8'h05, 16'h0029, 1'b0, 2);
      queue_dcs(0, 8'h15, 16'hFF51, 1'b0, 3);
      queue_dcs(0, 8'h39, 0, 1'b1, 4);
      queue_dcs(0, 8'h39, 7, 1'b1, 5);
      queue_dcs(0, 8'h29, 13, 1'b1, 6);
      queue_dcs(0, 8'h39, 1020, 1'b1, 7);
      begin
        real start;
        start = $realtime;
        while (dcs_expect_length[0].size() > 0 && $realtime - start < 20000.0) #(100.0);
        if (dcs_expect_length[0].size() > 0) fail("queued DCS packets not sent with no rectangle queued");
      end

      // packets between rows of a rectangle, with write_memory_continue at 0x3C,
      // and rows issued as soon as the slow composer has buffered them
      cmp_idle_pct = 92;
      fork
        push_group(0);
        begin
          repeat (5) begin
            #(rnd_range(RND_TEST, 1500, 4000) * 1.0);
            queue_random_dcs(1);
          end
        end
      join
      wait_traffic(200000.0, "DCS between rows");
      cmp_idle_pct = 0;
      note($sformatf("link 1: %0d continued rows, %0d DCS packets", sb_wmc_rows[1], sb_dcs_packets[1]));
      if (sb_wmc_rows[1] < 10) fail("write_memory_continue hardly used");

      // full queue behind a PHY that does not take
      phy_stall[0] = 1'b1;
      csr_rd(link_reg(0, DCS_STATUS), count_before);
      for (int i = 0; i < 300; i++) begin
        csr_wr(link_reg(0, DCS_DATA), {8'h00, 16'(i), 8'h05});
      end
      csr_rd(link_reg(0, DCS_STATUS), value);
      accepted = int'(value[31:16] - count_before[31:16]);
      note($sformatf("%0d of 300 words taken into the DCS queue, level %0d", accepted, value[8:0]));
      if (value[8:0] != 9'd256) fail($sformatf("DCS queue level %0d when full", value[8:0]));
      if (accepted >= 300 || accepted < 256) fail($sformatf("%0d words taken into a queue of 256", accepted));
      irq_expected[IRQ_DCS_ERR] = 1'b1;
      for (int i = 0; i < accepted; i++) begin
        bit [7:0] ecc;
        ecc = header_ecc(8'h05, 8'(i), 8'(i >> 8));
        dcs_expect_bytes[0].push_back(8'h05);
        dcs_expect_bytes[0].push_back(8'(i));
        dcs_expect_bytes[0].push_back(8'(i >> 8));
        dcs_expect_bytes[0].push_back(ecc);
        dcs_expect_length[0].push_back(4);
        dcs_expect_after[0].push_back($realtime);
        dcs_expect_id[0].push_back(-1);
      end
      dcs_pushes[0] += accepted;
      check_irq("with the DCS queue full");
      phy_stall[0] = 1'b0;
      wait_traffic(200000.0, "DCS queue drained");

      // Words written to a queue while its 800-byte packet is read out, so
      // that writes and reads of the queue meet in one cycle. The packet's
      // words stay counted until it has been read in full, so the queue keeps
      // room for the writes.
      for (int l = 0; l < 2; l++) begin
        queue_dcs(l, 8'h39, 800, 1'b1, 20 + l);
        wait_burst_kind(l, 3, 2, 20000.0);
        csr_prompt = 1'b1;
        queue_dcs(l, 8'h29, 64, 1'b1, 22 + l);
        queue_dcs(l, 8'h15, 16'h8051, 1'b0, 24 + l);
        queue_dcs(l, 8'h39, 23, 1'b1, 26 + l);
        csr_sync();
        csr_prompt = 1'b0;
        wait_traffic(20000.0, $sformatf("link %0d packets written during a read-out", l));
      end

      // link reset early in a 1,020-byte packet: it is still being read, so it goes again whole
      begin
        int cut;
        cut = bursts_cut[1];
        queue_dcs(1, 8'h39, 1020, 1'b1, 8);
        wait_burst_kind(1, 3, 6, 20000.0);
        reset_pulse(PIN_PPI, $realtime + 0.9, 40.0);
        wait_traffic(20000.0, "queued packet cut by a link reset");
        if (bursts_cut[1] - cut != 1) fail($sformatf("link 1 had %0d bursts cut by the link reset", bursts_cut[1] - cut));
      end
      wait_pass_through_drained();
      check_counts();
      check_irq("after DCS");
    endtask

    // Every slot loaded, the links alternating, while no estimate is valid.
    // Each link's first TE then makes all its rows safe in one cycle, and
    // they must leave in the model's round-robin order by slot. The panels
    // start here, each at its TE line.
    task automatic round_robin_from_reset(int group);
      int held [2];
      real start;
      bit buffered;
      if (order_count == 0 || order_slots != slots) begin
        fail($sformatf("round-robin order written for %0d slots, the block has %0d", order_slots, slots));
        return;
      end
      set_ctrl(2'b11);
      scan_check = 2'b11;
      push_group(group);

      // wait until the composer has delivered every row
      start = $realtime;
      do begin
        #(200.0);
        buffered = 1'b1;
        for (int r = 0; r < rect_count; r++) begin
          if (rects[r].group == group && rects[r].delivered < rects[r].h) buffered = 1'b0;
        end
      end while (!buffered && $realtime - start < 20000.0);
      if (!buffered) fail("round-robin rows not all delivered by the composer");
      held = '{0, 0};
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group == group) held[rects[r].link]++;
      end
      csr_expect(REG_STATUS, 32'(held[1]) << 16 | 32'(held[0]) << 8, 32'h001F1F03,
                 "STATUS with every slot loaded and no estimate valid");
      if (sb_rows_started[0] + sb_rows_started[1] != 0) fail("rows sent before any TE with TE sync on");

      // expected issue order from the model
      for (int k = 0; k < order_count; k++) begin
        bit [31:0] entry;
        entry = case_words[order_base + k];
        for (int r = 0; r < rect_count; r++) begin
          if (rects[r].ident == int'(entry[31:16])) order_expect[rects[r].link].push_back(r * 4096 + int'(entry[15:0]));
        end
      end
      note($sformatf("round-robin order of %0d and %0d rows from %0d slots", order_expect[0].size(), order_expect[1].size(),
                     held[0] + held[1]));
      panel_start(0, reg_line_time[0], reg_lines[0], reg_te_line[0], reg_te_line[0]);
      panel_start(1, reg_line_time[1], reg_lines[1], reg_te_line[1], reg_te_line[1]);
      wait_traffic(40000.0, "round-robin order");
      for (int l = 0; l < 2; l++) begin
        if (order_expect[l].size() > 0) fail($sformatf("link %0d: %0d rows of the round-robin order never sent", l,
                                                      order_expect[l].size()));
        order_expect[l].delete();
      end
      set_ctrl(2'b00);
      scan_check = 2'b00;
    endtask

    task automatic run_order();
      bit [31:0] value;
      int a;
      bring_up();
      pt_mode = 1;
      program_link(0, 40, 1000, 0, 16, 4, 7, 256, OPCODES_RESET);
      program_link(1, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      csr_wr(REG_IRQ_ENABLE, 32'h3FF);
      round_robin_from_reset(8);

      // fifteen link 0 rectangles loaded, link 1's rows first
      cmp_mode = 1;
      cmp_first_link = 1;
      cmp_idle_pct = 100;
      push_group(0);
      push_group(1);
      #(500.0);
      csr_expect(REG_STATUS, 32'h00010000 | 32'(slots - 1) << 8, 32'h001F1F00, "STATUS slots with link 0 holding all but one and link 1 one");
      cmp_idle_pct = 0;
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group == 1) wait_rect_done(r, 30000.0);
      end
      cmp_mode = 0;
      wait_traffic(100000.0, "slot sharing");

      // overlapping rectangles become safe in one cycle
      set_ctrl(2'b01);
      scan_check = 2'b01;
      wait_valid(0, 60000.0);
      while (!(panel_line[0] == 12)) #(20.0);
      #(100.0);
      push_group(2);
      wait_traffic(100000.0, "overlapping rectangles");

      // misplaced cmp_last on link 1
      a = 0;
      while (rects[a].group != 3) a++;
      last_override[a * 4096 + rects[a].y + 1] = 1;
      last_override[(a + 1) * 4096 + rects[a + 1].y] = 2;
      last_override[(a + 2) * 4096 + rects[a + 2].y + 2] = 3;
      irq_expected[IRQ_CMP_LAST + 1] = 1'b1;
      push_group(3);
      wait_traffic(100000.0, "misplaced cmp_last");
      #(4 * reg_period);
      if (csr_irq !== 1'b1) fail("csr_irq not set by CMP_LAST_ERR1");
      check_irq("after misplaced cmp_last");
      csr_wr(REG_IRQ_STATUS, 32'h2);
      irq_expected[IRQ_CMP_LAST + 1] = 1'b0;
      check_irq("after clearing CMP_LAST_ERR1");
      #(4 * reg_period);
      if (csr_irq !== 1'b0) fail("csr_irq still set after clearing");

      // overlapping pairs with every row safe once buffered
      push_group(4);
      wait_traffic(100000.0, "overlapping pairs without TE sync");

      // Guard at its bound: with a line time of 65,535 cycles the estimate
      // stays on TE_LINE with no line since TE, and ceil(P / 2) + LATENCY is
      // exactly one line for 30 packed bytes, so the guard is 2.
      set_ctrl(2'b00);
      scan_check = 2'b00;
      program_link(0, 40, 65535, 0, 16, 8, 7, 65535 - (30 + 5184 + 1) / 2, OPCODES_RESET);
      set_ctrl(2'b01);
      begin
        real asked;
        asked = $realtime;
        panel_line_ns[0] = 65535.0 * core_period;
        panel_jump[0] = 0;
        while (!(shadow_accept[0] > asked) && $realtime - asked < 5000.0) #(20.0);
      end
      wait_valid(0, 5000.0);
      csr_expect(link_reg(0, TRACK), 32'h0, 32'h0FFF0FFF, "TRACK of link 0 after TE");

      // A row one line past the guard and then one at the guard, each in
      // slot 6. Turning TE sync on for link 1 makes its estimate not valid,
      // so its rectangles keep slots 0 to 5 until it is turned off again.
      begin
        int b;
        int held;
        set_ctrl(2'b11);
        b = 0;
        while (rects[b].group != 9) b++;
        push_group(9);
        held = 0;
        for (int r = 0; r < rect_count; r++) begin
          if (rects[r].group == 9) held++;
        end
        wait_slots(0, held, 5000.0);
        while (rects[b].group != 10) b++;
        push_rect(b);
        if (rects[b].guard != 2) fail($sformatf("bench guard %0d for 30 packed bytes, expected 2", rects[b].guard));
        wait_rect_done(b, 20000.0);
        wait_slots(0, held, 5000.0);
        push_rect(b + 1);
        #(3000.0);
        if (rects[b + 1].received != 0) fail("row at d = guard sent from slot 6 while the estimate stood still");
        note($sformatf("rows one line past the guard and at it judged in slot %0d", held));
        set_ctrl(2'b01);
        for (int r = 0; r < rect_count; r++) begin
          if (rects[r].group == 9) wait_rect_done(r, 20000.0);
        end
        wait_slots(1, 0, 5000.0);
      end

      // the same two rows in slots 0 and 1
      a = 0;
      while (rects[a].group != 5) a++;
      push_rect(a);
      push_rect(a + 1);
      if (rects[a].guard != 2) fail($sformatf("bench guard %0d for 30 packed bytes, expected 2", rects[a].guard));
      wait_rect_done(a + 1, 20000.0);
      #(3000.0);
      csr_expect(link_reg(0, TRACK), 32'h0, 32'h0FFF0FFF, "TRACK of link 0 while the rows wait");
      if (rects[a].received != 0) fail("row at d = guard sent while the estimate stood still");
      set_ctrl(2'b00);
      wait_traffic(20000.0, "row at the guard after TE sync is off");

      // slot sharing again, after every slot has been used and freed
      cmp_mode = 1;
      cmp_first_link = 1;
      cmp_idle_pct = 100;
      push_group(6);
      push_group(7);
      #(500.0);
      csr_expect(REG_STATUS, 32'h00010000 | 32'(slots - 1) << 8, 32'h001F1F00, "STATUS slots again with link 0 holding all but one and link 1 one");
      cmp_idle_pct = 0;
      for (int r = 0; r < rect_count; r++) begin
        if (rects[r].group == 7) wait_rect_done(r, 30000.0);
      end
      cmp_mode = 0;
      wait_traffic(100000.0, "slot sharing again");
      wait_pass_through_drained();
      check_counts();
    endtask

    task automatic run_regs();
      bit [31:0] value;
      bit [11:0] unmapped [6];
      bring_up();

      // reset values
      csr_expect(link_reg(0, TRACK), 32'h0, 32'hFFFFFFFF, "TRACK of link 0 at reset");
      csr_expect(link_reg(1, TRACK), 32'h0, 32'hFFFFFFFF, "TRACK of link 1 at reset");
      csr_expect(REG_ID, 32'h44534901, 32'hFFFFFFFF, "ID");
      csr_expect(REG_ID + 12'd3, 32'h44534901, 32'hFFFFFFFF, "ID with address bits 1:0 set");
      csr_expect(REG_CTRL, 32'h0, 32'hFFFFFFFF, "CTRL");
      csr_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS");
      csr_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "IRQ_STATUS");
      csr_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFFFFFF, "IRQ_ENABLE");
      csr_expect(REG_SLOTS, 32'd9, 32'hFFFFFFFF, "SLOTS");
      for (int l = 0; l < 2; l++) begin
        csr_expect(link_reg(l, LINES), 32'd1812, 32'hFFFFFFFF, "LINES");
        csr_expect(link_reg(l, LINE_TIME), 32'd4000, 32'hFFFFFFFF, "LINE_TIME");
        csr_expect(link_reg(l, TE_LINE), 32'd0, 32'hFFFFFFFF, "TE_LINE");
        csr_expect(link_reg(l, TE_WINDOW), 32'd16, 32'hFFFFFFFF, "TE_WINDOW");
        csr_expect(link_reg(l, MARGIN), 32'h00070008, 32'hFFFFFFFF, "MARGIN");
        csr_expect(link_reg(l, LATENCY), 32'd256, 32'hFFFFFFFF, "LATENCY");
        csr_expect(link_reg(l, OPCODES), 32'h7F772D2C, 32'hFFFFFFFF, "OPCODES");
        csr_expect(link_reg(l, RECT_LO), 32'h0, 32'hFFFFFFFF, "RECT_LO");
        csr_expect(link_reg(l, RECT_HI), 32'h0, 32'hFFFFFFFF, "RECT_HI");
        csr_expect(link_reg(l, RECT_STATUS), 32'h0, 32'hFFFFFFFF, "RECT_STATUS");
        csr_expect(link_reg(l, DCS_DATA), 32'h0, 32'hFFFFFFFF, "DCS_DATA");
        csr_expect(link_reg(l, DCS_STATUS), 32'h0, 32'hFFFFFFFF, "DCS_STATUS");
        csr_expect(link_reg(l, ROWS_SENT), 32'h0, 32'hFFFFFFFF, "ROWS_SENT");
      end
      unmapped = '{12'h018, 12'h0FC, 12'h138, 12'h17C, 12'h1B8, 12'hFFC};
      foreach (unmapped[i]) begin
        csr_wr(unmapped[i], 32'hFFFFFFFF);
        csr_expect(unmapped[i], 32'h0, 32'hFFFFFFFF, $sformatf("unmapped 0x%03h", unmapped[i]));
      end

      // writable fields
      csr_wr(REG_IRQ_ENABLE, 32'hFFFFFFFF);
      csr_expect(REG_IRQ_ENABLE, 32'h3FF, 32'hFFFFFFFF, "IRQ_ENABLE mask");
      csr_wr(REG_IRQ_ENABLE, 32'h0);
      for (int l = 0; l < 2; l++) begin
        csr_wr(link_reg(l, LINES), 32'hFFFFFFFF);
        csr_expect(link_reg(l, LINES), 32'hFFF, 32'hFFFFFFFF, "LINES mask");
        csr_wr(link_reg(l, LINE_TIME), 32'hFFFFFFFF);
        csr_expect(link_reg(l, LINE_TIME), 32'hFFFF, 32'hFFFFFFFF, "LINE_TIME mask");
        csr_wr(link_reg(l, TE_LINE), 32'hFFFFFFFF);
        csr_expect(link_reg(l, TE_LINE), 32'hFFF, 32'hFFFFFFFF, "TE_LINE mask");
        csr_wr(link_reg(l, TE_WINDOW), 32'hFFFFFFFF);
        csr_expect(link_reg(l, TE_WINDOW), 32'hFFF, 32'hFFFFFFFF, "TE_WINDOW mask");
        csr_wr(link_reg(l, MARGIN), 32'hFFFFFFFF);
        csr_expect(link_reg(l, MARGIN), 32'h000F0FFF, 32'hFFFFFFFF, "MARGIN mask");
        csr_wr(link_reg(l, LATENCY), 32'hFFFFFFFF);
        csr_expect(link_reg(l, LATENCY), 32'hFFFF, 32'hFFFFFFFF, "LATENCY mask");
        csr_wr(link_reg(l, OPCODES), 32'h12345678);
        csr_expect(link_reg(l, OPCODES), 32'h12345678, 32'hFFFFFFFF, "OPCODES");
        csr_wr(link_reg(l, RECT_LO), 32'hFFFFFFFF);
        csr_expect(link_reg(l, RECT_LO), 32'h01FF01FF, 32'hFFFFFFFF, "RECT_LO mask");
        csr_wr(link_reg(l, RECT_STATUS), 32'hFFFFFFFF);
        csr_wr(link_reg(l, ROWS_SENT), 32'hFFFFFFFF);
        csr_expect(link_reg(l, RECT_STATUS), 32'h0, 32'hFFFFFFFF, "RECT_STATUS after a write");
        csr_expect(link_reg(l, ROWS_SENT), 32'h0, 32'hFFFFFFFF, "ROWS_SENT after a write");
        program_link(l, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      end
      csr_wr(REG_ID, 32'h0);
      csr_wr(REG_SLOTS, 32'h0);
      csr_wr(REG_STATUS, 32'hFFFFFFFF);
      csr_expect(REG_ID, 32'h44534901, 32'hFFFFFFFF, "ID after a write");
      csr_expect(REG_SLOTS, 32'd9, 32'hFFFFFFFF, "SLOTS after a write");
      csr_wr(REG_CTRL, 32'hFFFFFFFF);
      csr_expect(REG_CTRL, 32'h3, 32'hFFFFFFFF, "CTRL mask");
      csr_wr(REG_CTRL, 32'h0);

      // rejected descriptors and the interrupt
      csr_wr(REG_IRQ_ENABLE, 32'h0C0);
      csr_wr(link_reg(0, RECT_LO), 32'h00000000);
      csr_wr(link_reg(0, RECT_HI), 32'h00010000);
      csr_wr(link_reg(1, RECT_LO), 32'h00010000);
      csr_wr(link_reg(1, RECT_HI), 32'h00000000);
      csr_wr(link_reg(0, RECT_LO), 32'h00490000 | 200);
      csr_wr(link_reg(0, RECT_HI), 32'h00010000);
      csr_wr(link_reg(1, RECT_LO), 32'h00010000);
      csr_wr(link_reg(1, RECT_HI), 32'h000D0000 | 1800);
      irq_expected[IRQ_RECT_ERR] = 1'b1;
      irq_expected[IRQ_RECT_ERR + 1] = 1'b1;
      check_irq("after rejected descriptors");
      csr_expect(link_reg(0, RECT_STATUS), 32'h0, 32'hFFFFFFFF, "RECT_STATUS of link 0 after rejects");
      csr_expect(link_reg(1, RECT_STATUS), 32'h0, 32'hFFFFFFFF, "RECT_STATUS of link 1 after rejects");
      if (csr_irq !== 1'b1) fail("csr_irq not set by RECT_ERR");
      csr_wr(REG_IRQ_STATUS, 32'h040);
      irq_expected[IRQ_RECT_ERR] = 1'b0;
      check_irq("after clearing RECT_ERR0");
      if (csr_irq !== 1'b1) fail("csr_irq cleared with RECT_ERR1 still set");
      csr_wr(REG_IRQ_ENABLE, 32'h040);
      #(4 * reg_period);
      if (csr_irq !== 1'b0) fail("csr_irq set for a disabled bit");
      csr_wr(REG_IRQ_STATUS, 32'h080);
      irq_expected[IRQ_RECT_ERR + 1] = 1'b0;
      check_irq("after clearing RECT_ERR1");

      // full rectangle queue of link 1: all slots but one, then 64 entries, then one dropped
      csr_wr(link_reg(1, RECT_LO), 32'h00010005);
      cmp_ready_held_low[1] = 1'b0;
      for (int i = 0; i < slots + 64; i++) begin
        void'(csr_post(1'b1, link_reg(1, RECT_HI), 32'h00010000 | i, -1));
      end
      csr_expect(link_reg(1, RECT_LO), 32'h00010005, 32'hFFFFFFFF, "RECT_LO after pushes");
      csr_expect(link_reg(1, RECT_STATUS), 32'(slots + 63) << 16 | 32'd64, 32'hFFFF007F, "RECT_STATUS of a full queue");
      csr_expect(REG_STATUS, 32'(slots - 1) << 16, 32'h001F1F00, "STATUS with link 1 holding all but one slot");
      irq_expected[IRQ_RECT_ERR + 1] = 1'b1;
      check_irq("after the full queue");

      // descriptors at the limits, after a core reset clears the queue
      reset_pulse(PIN_CORE, $realtime, 40.0);
      #(4 * reg_period);
      csr_expect(link_reg(1, RECT_STATUS), 32'h0, 32'hFFFFFFFF, "RECT_STATUS after core_rst_n");
      csr_expect(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after core_rst_n");
      csr_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFFFFFF, "IRQ_STATUS after core_rst_n");
      program_link(0, 1812, 4000, 0, 16, 8, 7, 256, OPCODES_RESET);
      push_group(0);
      wait_traffic(100000.0, "descriptors at the limits");
      check_counts();
      check_irq("at the end");

      // The handshake works at any clock ratio. With core_clk forty times
      // slower, reg_clk takes the read data within one core cycle of the
      // acknowledge, so data captured a cycle late shows as the last read's.
      core_stretch = 40.0;
      #(200.0);
      note("register reads with core_clk forty times slower");
      csr_expect(REG_ID, 32'h44534901, 32'hFFFFFFFF, "ID at the slow core clock");
      csr_expect(REG_SLOTS, 32'd9, 32'hFFFFFFFF, "SLOTS at the slow core clock");
      for (int l = 0; l < 2; l++) begin
        csr_expect(link_reg(l, LINES), 32'd1812, 32'hFFFFFFFF, "LINES at the slow core clock");
        csr_expect(link_reg(l, LINE_TIME), 32'd4000, 32'hFFFFFFFF, "LINE_TIME at the slow core clock");
        csr_expect(link_reg(l, OPCODES), OPCODES_RESET, 32'hFFFFFFFF, "OPCODES at the slow core clock");
        csr_expect(link_reg(l, MARGIN), 32'h00070008, 32'hFFFFFFFF, "MARGIN at the slow core clock");
      end
      csr_wr(link_reg(1, TE_WINDOW), 32'd23);
      reg_te_window[1] = 23;
      csr_expect(link_reg(1, TE_WINDOW), 32'd23, 32'hFFFFFFFF, "TE_WINDOW written at the slow core clock");
      csr_expect(link_reg(1, LATENCY), 32'd256, 32'hFFFFFFFF, "LATENCY at the slow core clock");
      core_stretch = 1.0;
      #(200.0);
    endtask

  endclass

  Bench bench = new();

  initial begin : settings
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("error_limit=%d", error_limit));
    watchdog_ns = run_limit(test_name);
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = name_hash(test_name);
    end
    for (int i = 0; i < 16; i++) begin
      stream_state[i] = name_hash($sformatf("%0d.%0d", run_seed, i));
    end
    settings_ready = 1'b1;
  end

  initial begin : core_clock
    real high;
    wait (settings_ready);
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    #(0.31);
    forever begin
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(high * core_stretch);
      core_clk = 1'b0;
      #((core_period - high) * core_stretch);
    end
  end

  initial begin : ppi_clock
    real high;
    wait (settings_ready);
    high = $floor(ppi_period * 500.0 + 0.5) / 1000.0;
    #(1.17);
    forever begin
      ppi_clk = 1'b1;
      #(high);
      ppi_clk = 1'b0;
      #(ppi_period - high);
    end
  end

  initial begin : reg_clock
    real high;
    wait (settings_ready);
    high = $floor(reg_period * 500.0 + 0.5) / 1000.0;
    #(2.73);
    forever begin
      reg_clk = 1'b1;
      #(high);
      reg_clk = 1'b0;
      #(reg_period - high);
    end
  end

  always @(posedge core_clk) core_cycles <= core_cycles + 1;

  always @(posedge ppi_clk) ppi_cycles <= ppi_cycles + 1;

  always @(posedge reg_clk or negedge reg_rst_n) begin
    if (settings_ready) begin
      bench.csr_step();
      csr_req <= csr_req_next;
      csr_write <= csr_write_next;
      csr_addr <= csr_addr_next;
      csr_wdata <= csr_wdata_next;
    end
  end

  always @(posedge reg_clk) begin
    if (monitors_on) begin
      if (reg_rst_n !== 1'b1) begin
        if (csr_ack !== 1'b0) bench.fail("csr_ack not 0 during reg_rst_n");
        if (csr_irq !== 1'b0) bench.fail("csr_irq not 0 during reg_rst_n");
        if (reg_reset_seen && csr_rdata !== 32'h0) bench.fail("csr_rdata not cleared by reg_rst_n");
        reg_reset_seen = 1'b1;
      end
      else begin
        if ($isunknown(csr_ack) || $isunknown(csr_irq)) bench.fail("csr_ack or csr_irq unknown");
        if (csr_ack === 1'b1 && csr_req !== 1'b1) bench.fail("csr_ack without a request");
        if (csr_ack === 1'b1 && csr_ack_previous) bench.fail("csr_ack longer than one cycle");

        // read data changes only with the acknowledge and holds until the next one
        if ($isunknown(csr_rdata)) bench.fail("csr_rdata unknown");
        if (csr_ack !== 1'b1 && csr_rdata !== csr_rdata_previous) begin
          bench.fail($sformatf("csr_rdata changed from 0x%08h to 0x%08h without csr_ack", csr_rdata_previous, csr_rdata));
        end
        reg_reset_seen = 1'b0;
      end
      csr_ack_previous = csr_ack === 1'b1;
      csr_rdata_previous = csr_rdata;
    end
  end

  // Panels run as module processes, because the TE pins must be written
  // from module code for the simulator to propagate them.
  task automatic panel_process(int link);
    int line;
    int blank;
    while (!panel_run[link]) #(100.0);
    line = panel_start_line[link];
    blank = 0;
    forever begin
      panel_line[link] = blank > 0 ? -1 : line;
      bench.hist_push(link, $realtime, panel_line[link]);
      if (blank == 0 && line == panel_te_line[link] && panel_te_enable[link]) begin
        fork
          te_pulse(link, bench.rnd_range(RND_PANEL + link, 6, 40));
        join_none
      end
      if (blank == 0 && line == panel_glitch_line[link]) begin
        panel_glitch_line[link] = -1;
        fork
          begin
            #(300.0);
            te_pulse(link, 6);
          end
        join_none
      end
      #(panel_line_ns[link]);
      if (blank > 0) begin
        blank--;
      end
      else begin
        line++;
        if (line >= panel_lines[link]) begin
          line = 0;
          blank = panel_stretch[link];
          panel_stretch[link] = 0;
        end
      end
      if (panel_jump[link] >= 0) begin
        line = panel_jump[link];
        panel_jump[link] = -1;
        blank = 0;
      end
    end
  endtask

  task automatic te_pulse(int link, int width);
    bench.te_edge_seen(link, $realtime);
    panel_te_count[link]++;
    te_pin[link] = 1'b1;
    #(width * core_period);
    te_pin[link] = 1'b0;
  endtask

  initial begin : panel_0
    wait (settings_ready);
    panel_process(0);
  end

  initial begin : panel_1
    wait (settings_ready);
    panel_process(1);
  end

  // Resets are written here for the same reason, at times the bench asks for.
  initial begin : pin_sequencer
    pin_command_t command;
    wait (settings_ready);
    forever begin
      @(posedge ppi_clk);
      while (pin_commands.size() > 0 && pin_commands[0].at < $realtime + ppi_period) begin
        command = pin_commands.pop_front();
        if (command.at > $realtime) #(command.at - $realtime);
        bench.pin_before(command.pin, command.value);
        if (command.pin == PIN_CORE) core_rst_n = command.value;
        if (command.pin == PIN_PPI) ppi_rst_n = command.value;
        if (command.pin == PIN_REG) reg_rst_n = command.value;
        if (command.pin == PIN_PT) pt_rst_n = command.value;
        #(0.05);
        bench.pin_after(command.pin, command.value);
      end
    end
  end

  always @(posedge core_clk) begin
    if (monitors_on) begin
      bench.composer_edge();
      cmp_valid <= cmp_valid_next;
      cmp_link <= cmp_link_next;
      cmp_data <= cmp_data_next;
      cmp_last <= cmp_last_next;
    end
  end

  always @(posedge core_clk) begin
    if (monitors_on) bench.pass_through_edge();
    bench.pass_through_release_edge();
  end

  // Inputs change at the falling edge, so a path from fab_ready to
  // isp_ready or from isp_valid to fab_valid shows as a change before the
  // next rising edge.
  always @(negedge core_clk) begin
    if (monitors_on) begin
      bench.pass_through_drive();
      isp_data = isp_data_next;
      isp_be = isp_be_next;
      isp_valid = isp_valid_next;
      fab_ready = fab_ready_next;
    end
  end

  always @(posedge ppi_clk) begin
    if (monitors_on) begin
      bench.phy_edge(0);
      bench.phy_edge(1);
      hs_ready_pin <= hs_ready_next;
    end
  end

  // The checks that a run may carry raise its limit as they start.
  initial begin : watchdog
    wait (settings_ready);
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime);
    bench.fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
    $display("FIGURE cycles %0d", core_cycles);
    $finish;
  end

  initial begin : error_stop
    wait (error_count >= error_limit);
    #(10.0);
    if (!run_over) begin
      $display("FIGURE cycles %0d", core_cycles);
      $finish;
    end
  end

  initial begin : main
    wait (settings_ready);
    bench.note($sformatf("seed %0d, core period %0.4f ns", run_seed, core_period));
    bench.check_packing_vectors();
    bench.load_case();
    if (test_name == "workload") bench.run_workload();
    else if (test_name == "virus") bench.run_virus();
    else if (test_name == "rst_core") bench.run_rst_core();
    else if (test_name == "rst_ppi") bench.run_rst_ppi();
    else if (test_name == "rst_reg_pt") bench.run_rst_reg_pt();
    else if (test_name == "te_faults") begin
      bench.run_te_faults();
      bench.carry_checks("composer_ready", 10);
      bench.carry_checks("lines_write_hang", 34);
      bench.carry_checks("lines_write_scan", 36);
    end
    else if (test_name == "te_drift_lock") begin
      bench.run_te_drift_lock();
      bench.carry_checks("rows_past_lines", 10);
      bench.carry_checks("drift_round_up", 12);
    end
    else if (test_name == "rows_past_lines") bench.run_rows_past_lines();
    else if (test_name == "drift_round_up") bench.run_drift_round_up();
    else if (test_name == "composer_ready") bench.run_composer_ready();
    else if (test_name == "lines_write_hang") bench.run_lines_write_hang();
    else if (test_name == "lines_write_scan") bench.run_lines_write_scan();
    else if (test_name == "formats") bench.run_formats();
    else if (test_name == "dcs") bench.run_dcs();
    else if (test_name == "order") bench.run_order();
    else if (test_name == "regs") bench.run_regs();
    else bench.fail($sformatf("no run named %s", test_name));
    run_over = 1'b1;
    for (int l = 0; l < 2; l++) begin
      if (sb_safe_checked[l] > 0) begin
        bench.note($sformatf("link %0d: %0d rows checked against the safe condition, latest issue %0.0f ns before the first packet",
                             l, sb_safe_checked[l], sb_lookback_max[l]));
      end
    end
    $display("FIGURE cycles %0d", core_cycles);
    if (test_name == "workload") begin
      real rate;
      rate = bench.word_rate(0) < bench.word_rate(1) ? bench.word_rate(0) : bench.word_rate(1);
      $display("FIGURE ppi_word_rate_pct %0.2f", rate);
    end
    $finish;
  end

  // The verdict comes last, after the simulator's own line for $finish.
  final begin
    if (run_over && error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors%s", error_count, run_over ? "" : ", run not completed");
    end
  end

endmodule

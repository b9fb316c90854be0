// Packetizer unit testbench
`timescale 1ps / 1ps

module tb_packetizer;

  localparam int LINK = 0;
  localparam int CORE_HALF = 556;
  localparam int PPI_HALF = 1778;
  localparam logic [31:0] OPCODES = 32'h7F772D2C;

  typedef byte unsigned bytes_t[$];

  logic clk = 1'b0;
  logic ppi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic ppi_rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic iss_valid = 1'b0;
  logic iss_ready;
  logic [4:0] iss_slot = '0;
  logic [10:0] iss_row = '0;
  logic [9:0] iss_addr = '0;
  logic [8:0] iss_words = '0;
  logic [3:0] iss_offset = '0;
  logic iss_fmt = 1'b0;
  logic [8:0] iss_x = '0;
  logic [8:0] iss_w = '0;
  logic [10:0] iss_y_end = '0;
  logic sent;
  logic [4:0] sent_slot;

  logic rd_req;
  logic [10:0] rd_addr;
  logic rd_gnt;
  logic [127:0] rd_data;
  logic rd_valid;

  logic dcs_push = 1'b0;
  logic [31:0] dcs_wdata = '0;
  logic [8:0] dcs_level;
  logic dcs_full;

  logic [63:0] ppi_data;
  logic [7:0] ppi_byte_valid;
  logic ppi_hs_req;
  logic ppi_clk_req;
  logic ppi_hs_ready = 1'b0;

  always #(CORE_HALF) clk = !clk;
  always #(PPI_HALF) ppi_clk = !ppi_clk;

  packetizer #(
    .LINK(LINK)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .scan_en(scan_en),
    .iss_valid(iss_valid),
    .iss_ready(iss_ready),
    .iss_slot(iss_slot),
    .iss_row(iss_row),
    .iss_addr(iss_addr),
    .iss_words(iss_words),
    .iss_offset(iss_offset),
    .iss_fmt(iss_fmt),
    .iss_x(iss_x),
    .iss_w(iss_w),
    .iss_y_end(iss_y_end),
    .sent(sent),
    .sent_slot(sent_slot),
    .rd_req(rd_req),
    .rd_addr(rd_addr),
    .rd_gnt(rd_gnt),
    .rd_data(rd_data),
    .rd_valid(rd_valid),
    .opcodes(OPCODES),
    .dcs_push(dcs_push),
    .dcs_wdata(dcs_wdata),
    .dcs_level(dcs_level),
    .dcs_full(dcs_full),
    .ppi_clk(ppi_clk),
    .ppi_rst_n(ppi_rst_n),
    .ppi_data(ppi_data),
    .ppi_byte_valid(ppi_byte_valid),
    .ppi_hs_req(ppi_hs_req),
    .ppi_clk_req(ppi_clk_req),
    .ppi_hs_ready(ppi_hs_ready)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Line bank model with random grant stalls and a two-cycle read
  logic [127:0] bank [0:2047];
  logic grant_allow = 1'b1;
  int grant_percent = 75;
  logic [1:0] read_pipe_valid = '0;
  logic [10:0] read_pipe_addr [0:1];
  logic [127:0] read_data_reg;

  assign rd_gnt = rd_req & grant_allow;
  assign rd_valid = read_pipe_valid[1];
  assign rd_data = read_data_reg;

  always @(negedge clk) begin
    grant_allow <= ($urandom_range(99) < grant_percent);
  end

  always @(posedge clk) begin
    if (rd_req && rd_gnt && rd_addr[10] != LINK[0]) begin
      fail("read outside the link's half");
    end
    read_pipe_valid <= {read_pipe_valid[0], rd_req & rd_gnt};
    read_pipe_addr[0] <= rd_addr;
    read_pipe_addr[1] <= read_pipe_addr[0];
    if (read_pipe_valid[0]) begin
      read_data_reg <= bank[read_pipe_addr[0]];
    end
  end

  // Reference functions
  function automatic byte unsigned ecc_of(byte unsigned b0, byte unsigned b1, byte unsigned b2);
    // parity masks over the 24 header bits, from the ECC table
    logic [23:0] masks [6];
    logic [23:0] h;
    byte unsigned e;
    masks = '{24'hF12CB7, 24'hF2555B, 24'h749A6D, 24'hB8E38E, 24'hDF03F0, 24'hEFFC00};
    h = {b2, b1, b0};
    e = 0;
    for (int p = 0; p < 6; p++) begin
      e[p] = ^(h & masks[p]);
    end
    return e;
  endfunction

  function automatic logic [15:0] crc_of(bytes_t payload);
    logic [15:0] c;
    c = 16'hFFFF;
    foreach (payload[n]) begin
      for (int i = 0; i < 8; i++) begin
        logic feedback;
        feedback = c[0] ^ payload[n][i];
        c = c >> 1;
        if (feedback) begin
          c ^= 16'h8408;
        end
      end
    end
    return c;
  endfunction

  function automatic bytes_t short_packet(byte unsigned di, byte unsigned d0, byte unsigned d1);
    bytes_t p;
    p = '{di, d0, d1, ecc_of(di, d0, d1)};
    return p;
  endfunction

  function automatic bytes_t long_packet(byte unsigned di, bytes_t payload);
    bytes_t p;
    logic [15:0] wc;
    logic [15:0] crc;
    wc = payload.size();
    p = '{di, wc[7:0], wc[15:8], ecc_of(di, wc[7:0], wc[15:8])};
    foreach (payload[n]) begin
      p.push_back(payload[n]);
    end
    crc = crc_of(payload);
    p.push_back(crc[7:0]);
    p.push_back(crc[15:8]);
    return p;
  endfunction

  // Rows and the expected packet stream
  typedef struct {
    int slot;
    int y;
    int y_end;
    int x;
    int w;
    int fmt;
    int addr;
    int offset;
    int words;
  } row_t;

  bytes_t expected[$];
  string expected_name[$];
  row_t issued_rows[$];
  int sent_slots[$];

  bit model_fmt_known = 0;
  int model_fmt = 0;
  bit model_window = 0;
  row_t model_last;

  function automatic byte unsigned row_byte(row_t r, int k);
    logic [127:0] word;
    word = bank[{LINK[0], 10'((r.addr + k / 16) % 1024)}];
    return word[8 * (k % 16) +: 8];
  endfunction

  function automatic bytes_t row_pixels(row_t r);
    bytes_t out;
    for (int g = 0; g < r.w; g++) begin
      logic [119:0] group;
      for (int j = 0; j < 15; j++) begin
        group[8 * j +: 8] = row_byte(r, r.offset + 15 * g + j);
      end
      if (r.fmt == 1) begin
        for (int p = 0; p < 4; p++) begin
          out.push_back(group[30 * p + 22 +: 8]);
          out.push_back(group[30 * p + 12 +: 8]);
          out.push_back(group[30 * p + 2 +: 8]);
        end
      end
      else begin
        for (int j = 0; j < 15; j++) begin
          out.push_back(group[8 * j +: 8]);
        end
      end
    end
    return out;
  endfunction

  task automatic expect_packet(string name, bytes_t p);
    expected.push_back(p);
    expected_name.push_back(name);
  endtask

  // Apply the link rules to one row and queue its packets.
  task automatic expect_row(row_t r);
    bytes_t payload;
    bytes_t pixels;
    bit continues;
    int sc;
    int ec;
    if (!model_fmt_known || model_fmt != r.fmt) begin
      expect_packet("set_pixel_format", short_packet(8'h15, 8'h3A, r.fmt == 1 ? OPCODES[23:16] : OPCODES[31:24]));
      model_fmt_known = 1;
      model_fmt = r.fmt;
      model_window = 0;
    end
    continues = model_window && model_last.slot == r.slot && model_last.x == r.x && model_last.w == r.w && model_last.y_end == r.y_end && model_last.y + 1 == r.y;
    pixels = row_pixels(r);
    if (continues) begin
      payload = '{OPCODES[15:8]};
    end
    else begin
      sc = 4 * r.x;
      ec = 4 * (r.x + r.w) - 1;
      expect_packet("set_column_address", long_packet(8'h39, '{8'h2A, 8'(sc >> 8), 8'(sc), 8'(ec >> 8), 8'(ec)}));
      expect_packet("set_page_address", long_packet(8'h39, '{8'h2B, 8'(r.y >> 8), 8'(r.y), 8'(r.y_end >> 8), 8'(r.y_end)}));
      payload = '{OPCODES[7:0]};
    end
    foreach (pixels[n]) begin
      payload.push_back(pixels[n]);
    end
    expect_packet($sformatf("pixels y=%0d w=%0d fmt=%0d offset=%0d %s", r.y, r.w, r.fmt, r.offset, continues ? "continue" : "start"), long_packet(8'h39, payload));
    model_window = 1;
    model_last = r;
  endtask

  // Fill the row's words in the bank and issue it.
  int next_addr = 0;

  task automatic issue_row(int slot, int x, int w, int y, int y_end, int fmt, bit fresh_data = 1);
    row_t r;
    r.slot = slot;
    r.x = x;
    r.w = w;
    r.y = y;
    r.y_end = y_end;
    r.fmt = fmt;
    r.offset = (15 * x) % 16;
    r.words = (r.offset + 15 * w + 15) / 16;
    r.addr = next_addr;
    next_addr = (next_addr + r.words) % 1024;
    if (fresh_data) begin
      for (int i = 0; i < r.words; i++) begin
        bank[{LINK[0], 10'((r.addr + i) % 1024)}] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    expect_row(r);
    issued_rows.push_back(r);
    @(negedge clk);
    iss_valid = 1'b1;
    iss_slot = 5'(slot);
    iss_row = 11'(y);
    iss_addr = 10'(r.addr);
    iss_words = 9'(r.words);
    iss_offset = 4'(r.offset);
    iss_fmt = fmt[0];
    iss_x = 9'(x);
    iss_w = 9'(w);
    iss_y_end = 11'(y_end);
    do begin
      @(posedge clk);
    end while (!iss_ready);
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

  // Push one queued DCS packet and expect it on the link.
  task automatic push_word(logic [31:0] word);
    @(negedge clk);
    dcs_push = 1'b1;
    dcs_wdata = word;
    @(negedge clk);
    dcs_push = 1'b0;
  endtask

  task automatic push_command(byte unsigned di, bytes_t payload, bit long_form, bit expect_it = 1);
    if (long_form) begin
      push_word({1'b1, 7'd0, 16'(payload.size()), di});
      for (int n = 0; n < payload.size(); n += 4) begin
        logic [31:0] word;
        word = '0;
        for (int j = 0; j < 4 && n + j < payload.size(); j++) begin
          word[8 * j +: 8] = payload[n + j];
        end
        push_word(word);
      end
      if (expect_it) begin
        expect_packet("queued long command", long_packet(di, payload));
      end
    end
    else begin
      push_word({8'd0, payload[1], payload[0], di});
      if (expect_it) begin
        expect_packet("queued short command", short_packet(di, payload[0], payload[1]));
      end
    end
    model_window = 0;
  endtask

  // PHY model: hs_ready follows hs_req after a short random delay
  int ready_delay = 0;
  bit in_burst = 0;
  bit burst_cut = 0;
  bytes_t burst;
  int low_cycles = 0;
  int idle_since_burst = 0;
  bit last_word_seen = 0;
  bit clk_req_before = 0;
  int bursts_checked = 0;

  always @(negedge ppi_clk) begin
    if (ppi_hs_req && !ppi_hs_ready) begin
      if (ready_delay == 0) begin
        ppi_hs_ready <= 1'b1;
      end
      else begin
        ready_delay <= ready_delay - 1;
      end
    end
    else if (!ppi_hs_req) begin
      ppi_hs_ready <= 1'b0;
      ready_delay <= $urandom_range(3);
    end
  end

  task automatic finish_burst();
    bytes_t want;
    string name;
    bursts_checked++;
    if (expected.size() == 0) begin
      fail($sformatf("unexpected packet of %0d bytes, DI %02x", burst.size(), burst.size() > 0 ? burst[0] : 0));
      return;
    end
    want = expected.pop_front();
    name = expected_name.pop_front();
    if (burst.size() != want.size()) begin
      fail($sformatf("%s: %0d bytes received, %0d expected", name, burst.size(), want.size()));
      return;
    end
    foreach (want[n]) begin
      if (burst[n] !== want[n]) begin
        fail($sformatf("%s: byte %0d is %02x, expected %02x", name, n, burst[n], want[n]));
        return;
      end
    end
    $display("  %0t packet ok: %s (%0d bytes)", $time, name, burst.size());
  endtask

  always @(posedge ppi_clk) begin
    if (ppi_hs_req && !in_burst) begin
      in_burst = 1;
      burst_cut = 0;
      burst.delete();
      last_word_seen = 0;
      if (low_cycles < 1) begin
        fail("hs_req rose without a low cycle");
      end
      if (!clk_req_before) begin
        fail("hs_req rose without clk_req in the cycle before");
      end
    end
    if (in_burst && !ppi_hs_req) begin
      in_burst = 0;
      if (!burst_cut) begin
        if (!last_word_seen) begin
          fail("burst ended before its last word");
        end
        finish_burst();
      end
    end
    if (ppi_hs_req) begin
      low_cycles = 0;
      idle_since_burst = 0;
      if (dut.u_transmitter.word_valid !== 1'b1) begin
        fail("no word to present inside a burst");
      end
    end
    else begin
      low_cycles++;
      idle_since_burst++;
    end

    // take a word
    if (ppi_hs_req && ppi_hs_ready) begin
      bit partial;
      if (last_word_seen) begin
        fail("word taken after the last word");
      end
      partial = 0;
      for (int b = 0; b < 8; b++) begin
        int position;
        position = 2 * (b % 4) + b / 4;
        if (ppi_byte_valid[position]) begin
          if (partial) begin
            fail("byte valid after an invalid byte");
          end
          burst.push_back(ppi_data[16 * (b % 4) + 8 * (b / 4) +: 8]);
        end
        else begin
          partial = 1;
        end
      end
      if (dut.u_transmitter.word_last) begin
        last_word_seen = 1;
      end
      else if (partial) begin
        fail("partial word before the last word");
      end
    end

    if (clk_req_before && !ppi_clk_req && ppi_rst_n && idle_since_burst < 16) begin
      fail($sformatf("clk_req fell after %0d idle cycles", idle_since_burst));
    end
    clk_req_before = ppi_clk_req;
  end

  always @(posedge clk) begin
    if (sent) begin
      sent_slots.push_back(sent_slot);
    end
  end

  // Helpers
  task automatic wait_drained(int limit_cycles = 200000);
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || in_burst || sent_slots.size() < issued_rows.size()) && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit_cycles) begin
      fail($sformatf("time-out with %0d packets outstanding, %0d of %0d rows sent", expected.size(), sent_slots.size(), issued_rows.size()));
      while (expected.size() != 0) begin
        $display("    outstanding: %s", expected_name.pop_front());
        void'(expected.pop_front());
      end
    end
  endtask

  task automatic check_sent();
    if (sent_slots.size() != issued_rows.size()) begin
      fail($sformatf("%0d sent reports for %0d rows", sent_slots.size(), issued_rows.size()));
    end
    foreach (sent_slots[n]) begin
      if (n < issued_rows.size() && sent_slots[n] != issued_rows[n].slot) begin
        fail($sformatf("sent report %0d for slot %0d, expected slot %0d", n, sent_slots[n], issued_rows[n].slot));
      end
    end
  endtask

  task automatic reset_link(int ppi_cycles);
    @(negedge ppi_clk);
    ppi_rst_n = 1'b0;
    link_rst_n = 1'b0;
    burst_cut = 1;
    repeat (ppi_cycles) @(negedge ppi_clk);
    ppi_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    link_rst_n = 1'b1;
  endtask

  // Scenario
  initial begin
    int seed;
    int slot;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("grant=%d", grant_percent));
    $display("packetizer unit test, seed %0d", seed);
    for (int a = 0; a < 2048; a++) begin
      bank[a] = '0;
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
    @(negedge ppi_clk);
    ppi_rst_n = 1'b1;
    repeat (10) @(negedge clk);

    $display("step 1: queued commands with no rows");
    push_command(8'h05, '{8'h11, 8'h00}, 0);
    push_command(8'h39, '{8'h51, 8'hFF, 8'h7F}, 1);
    push_command(8'h39, '{}, 1);
    wait_drained();

    $display("step 2: one row of each format at every start offset");
    slot = 0;
    for (int x = 0; x < 16; x++) begin
      int w;
      w = (x % 5 == 0) ? 1 : $urandom_range(1, 40);
      issue_row(slot, x, w, 100 + x, 100 + x, x % 2);
      slot = (slot + 1) % 16;
      issue_row(slot, x + 7, $urandom_range(1, 24), 300 + x, 320 + x, 1 - x % 2);
      slot = (slot + 1) % 16;
    end
    wait_drained();
    check_sent();

    $display("step 3: full-width rows and the continuation rule");
    issue_row(3, 0, 272, 10, 12, 0);
    issue_row(3, 0, 272, 11, 12, 0);
    issue_row(3, 0, 272, 12, 12, 0);
    issue_row(4, 1, 271, 500, 501, 1);
    issue_row(4, 1, 271, 501, 501, 1);
    wait_drained();
    check_sent();

    $display("step 4: a queued command between two rows of one window");
    issue_row(5, 2, 200, 40, 41, 0);
    // Push once the row has started, so the command lands at its end.
    wait (in_burst);
    push_command(8'h39, '{8'h2C, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08}, 1, 0);
    begin
      bytes_t command;
      bytes_t pixels_first;
      command = long_packet(8'h39, '{8'h2C, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08});
      expected.push_back(command);
      expected_name.push_back("queued command between rows");
    end
    model_window = 0;
    issue_row(5, 2, 200, 41, 41, 0);
    wait_drained();
    check_sent();

    $display("step 5: link reset in the middle of a pixel burst");
    issue_row(6, 0, 272, 600, 601, 1);
    issue_row(6, 0, 272, 601, 601, 1);
    // wait for the first row's pixel burst to be well under way
    wait (expected.size() == 2);
    wait (in_burst && burst.size() > 800);
    begin
      row_t keep[$];
      keep = issued_rows;
      $display("  %0t link reset with %0d bytes of the burst sent", $time, burst.size());
      reset_link(12);
      expected.delete();
      expected_name.delete();
      model_fmt_known = 0;
      model_window = 0;
      for (int n = sent_slots.size(); n < keep.size(); n++) begin
        expect_row(keep[n]);
      end
    end
    wait_drained();
    check_sent();

    $display("step 6: back-to-back full-width rows with every read granted");
    grant_percent = 100;
    for (int n = 0; n < 4; n++) begin
      issue_row(7, 0, 272, 700 + n, 703, n / 2);
    end
    wait_drained();
    check_sent();

    $display("step 7: a full command queue drops the extra word");
    begin
      bytes_t payload;
      for (int n = 0; n < 1020; n++) begin
        payload.push_back(8'($urandom));
      end
      // Hold the link in reset so that nothing leaves while the queue fills.
      @(negedge ppi_clk);
      ppi_rst_n = 1'b0;
      link_rst_n = 1'b0;
      push_command(8'h39, payload, 1);
      @(negedge clk);
      if (dcs_level != 9'd256 || !dcs_full) begin
        fail($sformatf("queue level %0d, full %0d after 256 words", dcs_level, dcs_full));
      end
      push_word(32'hDEADBEEF);
      @(negedge clk);
      if (dcs_level != 9'd256) begin
        fail($sformatf("queue level %0d after a push to a full queue", dcs_level));
      end
      @(negedge ppi_clk);
      ppi_rst_n = 1'b1;
      repeat (2) @(negedge clk);
      link_rst_n = 1'b1;
      model_fmt_known = 0;
      wait_drained();
      @(negedge clk);
      if (dcs_level != 9'd0 || dcs_full) begin
        fail($sformatf("queue level %0d, full %0d after the packet left", dcs_level, dcs_full));
      end
    end

    $display("step 8: core reset in mid-burst, then a row in the first cycle after it");
    issue_row(8, 0, 272, 800, 801, 0);
    issue_row(8, 0, 272, 801, 801, 0);
    wait (in_burst && burst.size() > 1000);
    @(negedge clk);
    rst_n = 1'b0;
    ppi_rst_n = 1'b0;
    burst_cut = 1;
    repeat (4) @(negedge clk);
    if (iss_ready) begin
      fail("issue ready during the core reset");
    end
    repeat (10) @(negedge ppi_clk);
    ppi_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    expected.delete();
    expected_name.delete();
    issued_rows.delete();
    sent_slots.delete();
    model_fmt_known = 0;
    model_window = 0;
    issue_row(9, 3, 50, 900, 900, 1);
    wait_drained();
    check_sent();

    $display("%0d packets checked, %0d rows sent", bursts_checked, sent_slots.size());
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(400_000_000);
    $display("FAIL: simulation time-out");
    $fatal(1, "time-out");
  end

endmodule

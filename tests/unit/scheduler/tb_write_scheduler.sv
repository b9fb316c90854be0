// Write scheduler and line fill unit test
`timescale 1ns / 1ps
module tb_write_scheduler #(
  parameter int SLOTS = 16
);

  localparam int LINES = 100;
  localparam int LINE_TIME = 1000;
  localparam int LATENCY = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = ~clk;

  // rectangle queue model
  logic [1:0] rq_head_valid;
  logic rq_pop_req;
  logic rq_pop_link;
  logic rq_desc_valid = 1'b0;
  logic rq_desc_link = 1'b0;
  logic [63:0] rq_desc = '0;

  // scan seen by the scheduler
  logic [1:0] te_sync_en = 2'b00;
  logic [1:0] est_valid = 2'b00;
  logic [11:0] s_ahead [2];
  logic [12:0] hi_limit [2];

  // composer
  logic [127:0] cmp_data = '0;
  logic cmp_link = 1'b0;
  logic cmp_last = 1'b0;
  logic cmp_valid = 1'b0;
  logic [1:0] cmp_ready;
  logic [1:0] cmp_last_err;
  logic wr_en;
  logic [10:0] wr_addr;
  logic [127:0] wr_data;

  // packetizers
  logic iss_valid [2];
  logic iss_ready [2];
  logic [4:0] iss_slot [2];
  logic [10:0] iss_row [2];
  logic [9:0] iss_addr [2];
  logic [8:0] iss_words [2];
  logic [3:0] iss_offset [2];
  logic iss_fmt [2];
  logic [8:0] iss_x [2];
  logic [8:0] iss_w [2];
  logic [10:0] iss_y_end [2];
  logic sent [2];
  logic [4:0] sent_slot [2];
  logic [4:0] slots_used0;
  logic [4:0] slots_used1;

  // scheduler to line fill
  logic fill_load;
  logic fill_load_link;
  logic [4:0] fill_load_slot;
  logic [SLOTS*9-1:0] fill_slot_words;
  logic [SLOTS*11-1:0] fill_slot_rows;
  logic [SLOTS-1:0] fill_slot_sent;
  logic fill_done;
  logic [4:0] fill_done_slot;
  logic fill_done_first;
  logic [9:0] fill_done_addr;
  logic [1:0] fill_free;
  logic [4:0] fill_free_slot0;
  logic [4:0] fill_free_slot1;
  logic [1:0] fill_free_last;

  write_scheduler #(
    .SLOTS(SLOTS)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .rq_head_valid(rq_head_valid),
    .rq_pop_req(rq_pop_req),
    .rq_pop_link(rq_pop_link),
    .rq_desc_valid(rq_desc_valid),
    .rq_desc_link(rq_desc_link),
    .rq_desc(rq_desc),
    .te_sync_en(te_sync_en),
    .latency0(16'(LATENCY)),
    .latency1(16'(LATENCY)),
    .line_time0(16'(LINE_TIME)),
    .line_time1(16'(LINE_TIME)),
    .lines0(12'(LINES)),
    .lines1(12'(LINES)),
    .lines_write(2'b00),
    .est_valid(est_valid),
    .s_ahead0(s_ahead[0]),
    .s_ahead1(s_ahead[1]),
    .hi_limit0(hi_limit[0]),
    .hi_limit1(hi_limit[1]),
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
    .iss0_valid(iss_valid[0]),
    .iss0_ready(iss_ready[0]),
    .iss0_slot(iss_slot[0]),
    .iss0_row(iss_row[0]),
    .iss0_addr(iss_addr[0]),
    .iss0_words(iss_words[0]),
    .iss0_offset(iss_offset[0]),
    .iss0_fmt(iss_fmt[0]),
    .iss0_x(iss_x[0]),
    .iss0_w(iss_w[0]),
    .iss0_y_end(iss_y_end[0]),
    .sent0(sent[0]),
    .sent0_slot(sent_slot[0]),
    .iss1_valid(iss_valid[1]),
    .iss1_ready(iss_ready[1]),
    .iss1_slot(iss_slot[1]),
    .iss1_row(iss_row[1]),
    .iss1_addr(iss_addr[1]),
    .iss1_words(iss_words[1]),
    .iss1_offset(iss_offset[1]),
    .iss1_fmt(iss_fmt[1]),
    .iss1_x(iss_x[1]),
    .iss1_w(iss_w[1]),
    .iss1_y_end(iss_y_end[1]),
    .sent1(sent[1]),
    .sent1_slot(sent_slot[1]),
    .slots_used0(slots_used0),
    .slots_used1(slots_used1)
  );

  line_fill #(
    .SLOTS(SLOTS)
  ) u_fill (
    .clk(clk),
    .rst_n(rst_n),
    .core_rst_async_n(rst_n),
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

  // rectangles pushed by the test, in push order per link
  typedef struct {
    int id;
    int x;
    int w;
    int y;
    int h;
    int fmt;
  } rect_t;

  rect_t rects [$];
  int queue_ids [2][$];
  int stream_ids [2][$];
  int errors = 0;
  int last_errors [2] = '{0, 0};

  // issue log: rectangle id and row of each issue, per link
  int issued_id [2][$];
  int issued_row [2][$];
  int issue_count [2] = '{0, 0};
  int next_row [int];
  int sent_count [2] = '{0, 0};

  // ring contents
  logic [127:0] ring [0:2047];

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  function automatic int row_words(input int x, input int w);
    int offset = (16 - (x % 16)) % 16;
    return (offset + 15 * w + 15) / 16;
  endfunction

  function automatic int guard_of(input int w, input int fmt);
    int bytes = (fmt ? 12 * w : 15 * w) + 5184;
    int value = ((bytes + 1) / 2 + LATENCY) / LINE_TIME + 1;
    return value > 4095 ? 4095 : value;
  endfunction

  function automatic logic [127:0] tag(input int id, input int row, input int word);
    return {32'hC0C0A7A, 32'(id), 32'(row), 32'(word)};
  endfunction

  task automatic push_rect(input int link, input int x, input int w, input int y, input int h, input int fmt, output int id);
    rect_t r;
    id = rects.size();
    r.id = id;
    r.x = x;
    r.w = w;
    r.y = y;
    r.h = h;
    r.fmt = fmt;
    rects.push_back(r);
    queue_ids[link].push_back(id);
    stream_ids[link].push_back(id);
  endtask

  // rectangle queue: head valid while a descriptor waits and no pop is open
  logic pop_open = 1'b0;
  int pop_delay = 0;
  logic pop_link_held = 1'b0;
  assign rq_head_valid = {queue_ids[1].size() != 0 && !pop_open, queue_ids[0].size() != 0 && !pop_open};

  always @(posedge clk) begin
    rq_desc_valid <= 1'b0;
    if (rq_pop_req) begin
      if (!rq_head_valid[rq_pop_link]) fail("pop without a head");
      pop_open <= 1'b1;
      pop_link_held <= rq_pop_link;
      pop_delay <= 1;
    end
    else if (pop_open) begin
      if (pop_delay == 1) begin
        int id;
        rect_t r;
        id = queue_ids[pop_link_held].pop_front();
        r = rects[id];
        rq_desc_valid <= 1'b1;
        rq_desc_link <= pop_link_held;
        rq_desc <= {r.fmt[0], 4'd0, 11'(r.h), 5'd0, 11'(r.y), 7'd0, 9'(r.w), 7'd0, 9'(r.x)};
        pop_open <= 1'b0;
      end
      pop_delay <= pop_delay + 1;
    end
  end

  // composer: rows of each link in queue order, links interleaved at random
  int word_index [2] = '{0, 0};
  int row_index [2] = '{0, 0};
  logic [1:0] ready_seen = 2'b00;
  int bad_last_id = -1;
  logic composer_on = 1'b1;

  function automatic bit has_word(input int link);
    return stream_ids[link].size() != 0;
  endfunction

  task automatic offer(input int link);
    rect_t r = rects[stream_ids[link][0]];
    int words = row_words(r.x, r.w);
    cmp_valid = 1'b1;
    cmp_link = link[0];
    cmp_data = tag(r.id, r.y + row_index[link], word_index[link]);
    cmp_last = (word_index[link] == words - 1);
    if (r.id == bad_last_id && row_index[link] == 0) cmp_last = (word_index[link] == 0);
  endtask

  task automatic advance(input int link);
    rect_t r = rects[stream_ids[link][0]];
    word_index[link]++;
    if (word_index[link] == row_words(r.x, r.w)) begin
      word_index[link] = 0;
      row_index[link]++;
      if (row_index[link] == r.h) begin
        row_index[link] = 0;
        void'(stream_ids[link].pop_front());
      end
    end
  endtask

  always @(negedge clk) begin
    int pick;
    if (cmp_valid && ready_seen[cmp_link]) advance(int'(cmp_link));
    cmp_valid = 1'b0;
    if (composer_on && rst_n) begin
      pick = $urandom_range(0, 1);
      if (!has_word(pick) || ($urandom_range(0, 3) == 0 && has_word(1 - pick))) pick = 1 - pick;
      if (has_word(pick) && $urandom_range(0, 7) != 0) offer(pick);
    end
    ready_seen = cmp_ready;
  end

  // ring model
  always @(posedge clk) begin
    if (wr_en) ring[wr_addr] <= wr_data;
    for (int l = 0; l < 2; l++) if (cmp_last_err[l]) last_errors[l]++;
  end

  // packetizers: take an issue, report it sent some cycles later, in order
  int pending_slot [2][$];
  int pending_id [2][$];
  int pending_row [2][$];
  int pending_addr [2][$];
  int pending_words [2][$];
  int pending_time [2][$];
  int send_delay = 40;
  logic [1:0] ready_reg = 2'b00;

  task automatic check_issue(input int link);
    int slot = iss_slot[link];
    int row = iss_row[link];
    int addr = iss_addr[link];
    int words = iss_words[link];
    logic [127:0] first_word = ring[{link[0], 10'(addr)}];
    logic [127:0] last_word = ring[{link[0], 10'(addr + words - 1)}];
    int id = first_word[95:64];
    rect_t r;
    int d;
    int g;
    if (first_word[127:96] != 32'hC0C0A7A || id >= rects.size()) begin
      fail($sformatf("link %0d issue at %0d holds no row", link, addr));
      return;
    end
    r = rects[id];
    if (row != r.y + next_row[id]) fail($sformatf("rectangle %0d: row %0d issued, expected row %0d", id, row, r.y + next_row[id]));
    next_row[id]++;
    if (first_word[63:32] != row || first_word[31:0] != 0) fail($sformatf("link %0d issue row %0d at %0d holds row %0d word %0d", link, row, addr, first_word[63:32], first_word[31:0]));
    if (last_word != tag(id, row, words - 1)) fail($sformatf("link %0d issue row %0d last word wrong", link, row));
    if (words != row_words(r.x, r.w)) fail("issue word count");
    if (iss_offset[link] != (16 - r.x % 16) % 16) fail("issue offset");
    if (iss_x[link] != r.x || iss_w[link] != r.w || iss_fmt[link] != r.fmt[0] || iss_y_end[link] != r.y + r.h - 1) fail("issue window fields");
    if (te_sync_en[link]) begin
      g = guard_of(r.w, r.fmt);
      d = (row - int'(s_ahead[link]) + LINES) % LINES;
      if (!est_valid[link] || !(g < d && d < int'(hi_limit[link])))
        fail($sformatf("link %0d row %0d issued unsafe: d %0d guard %0d hi %0d", link, row, d, g, hi_limit[link]));
    end
    issued_id[link].push_back(id);
    issued_row[link].push_back(row);
    pending_slot[link].push_back(slot);
    pending_id[link].push_back(id);
    pending_row[link].push_back(row);
    pending_addr[link].push_back(addr);
    pending_words[link].push_back(words);
    pending_time[link].push_back(send_delay);
    issue_count[link]++;
  endtask

  assign iss_ready[0] = ready_reg[0];
  assign iss_ready[1] = ready_reg[1];

  always @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      sent[l] <= 1'b0;
      if (iss_valid[l] && iss_ready[l]) check_issue(l);
      ready_reg[l] <= rst_n && pending_slot[l].size() < 2;
      if (pending_slot[l].size() != 0) begin
        if (pending_time[l][0] > 0) begin
          pending_time[l][0]--;
        end
        else begin
          // the row must still be in the ring when its burst ends
          for (int k = 0; k < pending_words[l][0]; k++) begin
            if (ring[{l[0], 10'(pending_addr[l][0] + k)}] != tag(pending_id[l][0], pending_row[l][0], k))
              fail($sformatf("link %0d row %0d overwritten before sent", l, pending_row[l][0]));
          end
          sent[l] <= 1'b1;
          sent_slot[l] <= 5'(pending_slot[l][0]);
          sent_count[l]++;
          void'(pending_slot[l].pop_front());
          void'(pending_id[l].pop_front());
          void'(pending_row[l].pop_front());
          void'(pending_addr[l].pop_front());
          void'(pending_words[l].pop_front());
          void'(pending_time[l].pop_front());
        end
      end
    end
  end

  // slot limit per link
  always @(posedge clk) begin
    if (slots_used0 > SLOTS - 1 || slots_used1 > SLOTS - 1) fail("link holds more than SLOTS - 1 slots");
  end

  task automatic wait_issues(input int link, input int count, input int limit);
    int t = 0;
    while (issue_count[link] < count && t < limit) begin
      @(negedge clk);
      t++;
    end
    if (issue_count[link] < count) fail($sformatf("link %0d: %0d issues of %0d after %0d cycles", link, issue_count[link], count, limit));
  endtask

  task automatic wait_idle(input int limit);
    int t = 0;
    while ((slots_used0 != 0 || slots_used1 != 0 || queue_ids[0].size() != 0 || queue_ids[1].size() != 0 ||
            stream_ids[0].size() != 0 || stream_ids[1].size() != 0 || pop_open || rq_desc_valid) && t < limit) begin
      @(negedge clk);
      t++;
    end
    if (slots_used0 != 0 || slots_used1 != 0) fail($sformatf("slots still used after %0d cycles: %0d %0d", limit, slots_used0, slots_used1));
  endtask

  int id;
  int id_b;
  int id_c;
  int base;
  int alternations;
  int first_e;
  int last_d;
  int expected_rows;

  // Stimulus changes at the falling edge, as registers in the design would
  // change it after the rising edge.
  initial begin
    s_ahead[0] = 0;
    s_ahead[1] = 0;
    hi_limit[0] = 13'(LINES - 8);
    hi_limit[1] = 13'(LINES - 8);
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    $display("scheduler: one rectangle loaded, buffered and issued with sync off");
    push_rect(0, 5, 8, 10, 4, 0, id);
    wait_issues(0, 4, 2000);
    wait_idle(2000);

    $display("scheduler: rows wait while unsafe and go once safe");
    te_sync_en = 2'b11;
    est_valid = 2'b11;
    s_ahead[0] = 12'd7;
    base = issue_count[0];
    push_rect(0, 0, 8, 10, 4, 1, id);
    repeat (1500) @(negedge clk);
    if (issue_count[0] != base) fail("row issued inside the guard");
    s_ahead[0] = 12'd40;
    hi_limit[0] = 13'd60;
    repeat (500) @(negedge clk);
    if (issue_count[0] != base) fail("row issued beyond hi_limit");
    s_ahead[0] = 12'd95;
    hi_limit[0] = 13'(LINES - 8);
    wait_issues(0, base + 4, 2000);
    wait_idle(2000);

    $display("scheduler: no rows while the estimate is not valid");
    est_valid[1] = 1'b0;
    s_ahead[1] = 12'd0;
    base = issue_count[1];
    push_rect(1, 200, 30, 50, 3, 0, id);
    repeat (1500) @(negedge clk);
    if (issue_count[1] != base) fail("row issued without a valid estimate");
    est_valid[1] = 1'b1;
    wait_issues(1, base + 3, 2000);
    wait_idle(2000);

    $display("scheduler: round-robin between two rectangles of one link");
    est_valid[0] = 1'b0;
    base = issue_count[0];
    push_rect(0, 0, 8, 20, 6, 0, id_b);
    push_rect(0, 100, 8, 20, 6, 0, id_c);
    repeat (3000) @(negedge clk);
    s_ahead[0] = 12'd0;
    est_valid[0] = 1'b1;
    wait_issues(0, base + 12, 3000);
    alternations = 0;
    for (int i = base + 1; i < base + 12; i++) if (issued_id[0][i] != issued_id[0][i - 1]) alternations++;
    if (alternations != 11) begin
      fail($sformatf("round-robin: %0d alternations in 12 issues", alternations));
      for (int i = base; i < base + 12; i++) $display("  issue %0d: rectangle %0d row %0d", i, issued_id[0][i], issued_row[0][i]);
    end
    wait_idle(3000);

    $display("scheduler: an overlapping younger rectangle waits for the older");
    est_valid[1] = 1'b0;
    base = issue_count[1];
    push_rect(1, 0, 16, 40, 5, 0, id_b);
    push_rect(1, 8, 16, 42, 5, 0, id_c);
    repeat (3000) @(negedge clk);
    s_ahead[1] = 12'd0;
    est_valid[1] = 1'b1;
    wait_issues(1, base + 10, 3000);
    first_e = 99;
    last_d = -1;
    for (int i = base; i < base + 10; i++) begin
      if (issued_id[1][i] == id_b) last_d = i;
      if (issued_id[1][i] == id_c && first_e == 99) first_e = i;
    end
    if (last_d > first_e) fail("younger overlapping rectangle issued before the older finished");
    wait_idle(3000);

    $display("scheduler: full-width rows fill the ring and wait for space");
    te_sync_en = 2'b00;
    send_delay = 600;
    base = issue_count[0];
    push_rect(0, 0, 272, 0, 12, 0, id);
    push_rect(1, 1, 271, 3, 12, 1, id);
    wait_issues(0, base + 12, 40000);
    wait_idle(40000);
    send_delay = 40;

    $display("scheduler: many small rectangles recycle slots");
    base = issue_count[0] + issue_count[1];
    expected_rows = 0;
    for (int i = 0; i < 40; i++) begin
      push_rect(i % 2, (i * 7) % 260, 1 + i % 11, (i * 13) % 90, 1 + i % 3, i % 2, id);
      expected_rows += 1 + i % 3;
    end
    wait_idle(60000);
    if (issue_count[0] + issue_count[1] != base + expected_rows)
      fail($sformatf("small rectangles: %0d rows issued, expected %0d", issue_count[0] + issue_count[1] - base, expected_rows));

    $display("scheduler: a misplaced cmp_last raises the error of its link");
    bad_last_id = rects.size();
    push_rect(1, 16, 10, 0, 2, 0, id);
    wait_idle(4000);
    if (last_errors[1] != 2 || last_errors[0] != 0) fail($sformatf("cmp_last errors %0d %0d, expected 0 2", last_errors[0], last_errors[1]));

    if (sent_count[0] != issue_count[0] || sent_count[1] != issue_count[1]) fail("rows issued but not sent");
    $display("scheduler: %0d and %0d rows issued and sent", issue_count[0], issue_count[1]);
    if (errors == 0) $display("PASS tb_write_scheduler");
    else $display("FAIL tb_write_scheduler: %0d errors", errors);
    $finish;
  end

endmodule

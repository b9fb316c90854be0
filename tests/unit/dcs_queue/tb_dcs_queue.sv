// DCS queue unit testbench
`timescale 1ps / 1ps

module tb_dcs_queue;

  localparam int DEPTH = 256;
  localparam int HALF = 556;
  localparam int MAX_ERRORS = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_rst_n = 1'b0;
  logic push = 1'b0;
  logic [31:0] wdata = '0;
  logic rd_req = 1'b0;
  logic commit = 1'b0;
  logic [8:0] level;
  logic full;
  logic [8:0] avail;
  logic rd_gnt;
  logic rd_valid;
  logic [31:0] rd_data;

  always #(HALF) clk = !clk;

  dcs_queue dut (
    .clk(clk),
    .rst_n(rst_n),
    .link_rst_n(link_rst_n),
    .push(push),
    .wdata(wdata),
    .level(level),
    .full(full),
    .avail(avail),
    .rd_req(rd_req),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .commit(commit)
  );

  // Reference queue of the words pushed and not yet committed, oldest first.
  // The low 24 bits of a word count the pushes, so a message can name the push.
  logic [31:0] words[$];
  int read_index = 0;
  logic expect_valid = 1'b0;
  logic [31:0] expect_data = '0;

  int cycle = 0;
  int errors = 0;
  int pushes = 0;
  int dropped = 0;
  int reads = 0;
  int reread = 0;
  int collisions = 0;
  int link_resets = 0;
  int commits = 0;
  int committed = 0;
  int cleared = 0;
  int full_cycles = 0;

  // Per-phase stimulus, in percent a cycle and link resets per thousand cycles
  int push_percent = 50;
  int read_percent = 50;
  int commit_percent = 10;
  int reset_permille = 0;
  int reset_left = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic string describe(logic [31:0] word);
    return $sformatf("0x%08h (push %0d)", word, word[23:0]);
  endfunction

  // Check the registered outputs against the model after a rising edge
  task automatic check_state();
    if (level !== 9'(words.size())) begin
      fail($sformatf("level %0d, expected %0d", level, words.size()));
    end
    if (full !== (words.size() == DEPTH)) begin
      fail($sformatf("full %0b at level %0d", full, words.size()));
    end
    if (avail !== 9'(words.size() - read_index)) begin
      fail($sformatf("avail %0d, expected %0d", avail, words.size() - read_index));
    end
    if (rd_valid !== expect_valid) begin
      fail($sformatf("rd_valid %0b, expected %0b", rd_valid, expect_valid));
    end
    else if (expect_valid && rd_data !== expect_data) begin
      fail($sformatf("read %s, expected %s", describe(rd_data), describe(expect_data)));
    end
  endtask

  // Pick the inputs for the next rising edge
  task automatic drive();
    if (reset_left == 0 && $urandom_range(999) < reset_permille) begin
      reset_left = $urandom_range(1, 4);
      link_resets++;
    end
    link_rst_n = (reset_left == 0);
    if (reset_left != 0) begin
      reset_left--;
    end

    push = ($urandom_range(99) < push_percent);
    wdata = {8'($urandom), 24'(pushes)};
    rd_req = ($urandom_range(99) < read_percent);

    // Commit only in a cycle with no read request, as the packet builder does.
    commit = link_rst_n && !rd_req && read_index != 0 && ($urandom_range(99) < commit_percent);
  endtask

  // Check the grant and step the model to the state after the rising edge
  task automatic step();
    bit push_taken;
    bit read_open;
    bit grant_expected;

    push_taken = push && words.size() < DEPTH;
    read_open = read_index < words.size();
    grant_expected = rd_req && !push_taken && read_open;

    if (push && !push_taken) begin
      dropped++;
    end
    if (words.size() == DEPTH) begin
      full_cycles++;
    end

    // The grant is not used while the link is in reset, so it is not checked then.
    if (link_rst_n) begin
      if (rd_req && push_taken && read_open) begin
        collisions++;
      end
      if (rd_gnt !== grant_expected) begin
        fail($sformatf("rd_gnt %0b, expected %0b (rd_req %0b, push taken %0b, avail %0d)",
          rd_gnt, grant_expected, rd_req, push_taken, words.size() - read_index));
      end
    end

    expect_valid = 1'b0;
    if (!link_rst_n) begin
      reread += read_index;
      read_index = 0;
    end
    else begin
      if (commit) begin
        commits++;
        committed += read_index;
        repeat (read_index) void'(words.pop_front());
        read_index = 0;
      end

      // Follow the queue's own grant, so that a wrong grant also shows in the data.
      if (rd_gnt === 1'b1) begin
        if (read_index < words.size()) begin
          expect_valid = 1'b1;
          expect_data = words[read_index];
          read_index++;
          reads++;
        end
        else begin
          fail($sformatf("read granted with no unread word (level %0d)", words.size()));
        end
      end
    end

    if (push_taken) begin
      words.push_back(wdata);
      pushes++;
    end
  endtask

  // Run one cycle, inputs driven after the falling edge
  task automatic tick();
    @(negedge clk);
    cycle++;
    check_state();
    drive();
    #1;
    step();
  endtask

  // Set the stimulus of a phase
  task automatic set_phase(int push_chance, int read_chance, int commit_chance, int reset_chance);
    push_percent = push_chance;
    read_percent = read_chance;
    commit_percent = commit_chance;
    reset_permille = reset_chance;
  endtask

  // Pick a random phase: fill, drain, meetings of push and read, link resets
  task automatic random_phase();
    case ($urandom_range(5))
      0: set_phase(80, 20, 30, 0);
      1: set_phase(10, 80, 50, 5);
      2: set_phase(45, 90, 50, 0);
      3: set_phase(60, 90, 40, 0);
      4: set_phase(40, 80, 40, 30);
      default: set_phase(50, 90, 30, 10);
    endcase
  endtask

  // Clear the queue and the model with the core reset
  task automatic core_reset();
    @(negedge clk);
    cleared += words.size();
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    push = 1'b0;
    rd_req = 1'b0;
    commit = 1'b0;
    words.delete();
    read_index = 0;
    expect_valid = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    link_rst_n = 1'b1;
  endtask

  // Run a phase, cut short by too many errors
  task automatic run_phase(int length);
    repeat (length) begin
      if (errors >= MAX_ERRORS) break;
      tick();
    end
  endtask

  // Read and commit every word left, then leave the inputs idle
  task automatic drain();
    set_phase(0, 100, 0, 0);
    repeat (DEPTH * 2 + 20) begin
      if (errors >= MAX_ERRORS || (words.size() == 0 && reset_left == 0)) break;
      tick();
      if (read_index == words.size() && !expect_valid) begin
        commit_percent = 100;
        read_percent = 0;
      end
      else begin
        commit_percent = 0;
        read_percent = 100;
      end
    end
    @(negedge clk);
    cycle++;
    check_state();
    push = 1'b0;
    rd_req = 1'b0;
    commit = 1'b0;
  endtask

  initial begin
    int seed;
    int cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 4000;
    end
    void'($urandom(seed));
    $display("dcs_queue unit test, seed %0d, %0d cycles", seed, cycles);

    core_reset();

    // Fill the queue until pushes are dropped, with no reads
    set_phase(90, 0, 0, 0);
    run_phase(320);
    $display("- cycle %0d: level %0d, %0d pushes dropped", cycle, words.size(), dropped);

    // Run random phases, with one core reset half way
    while (cycle < cycles && errors < MAX_ERRORS) begin
      int length;
      random_phase();
      length = $urandom_range(80, 400);
      run_phase(length);
      if (cycle >= cycles / 2 && cycle - length < cycles / 2) begin
        $display("- cycle %0d: core reset at level %0d", cycle, words.size());
        core_reset();
      end
      $display("- cycle %0d: level %0d, %0d pushes, %0d reads, %0d collisions, %0d errors",
        cycle, words.size(), pushes, reads, collisions, errors);
    end

    if (errors < MAX_ERRORS) begin
      drain();

      // Every word pushed has been committed exactly once, or cleared by the core reset
      if (words.size() != 0 || level != 0 || avail != 0) begin
        fail($sformatf("%0d words left after the drain (level %0d, avail %0d)", words.size(), level, avail));
      end
      if (pushes != committed + cleared) begin
        fail($sformatf("%0d words pushed, %0d committed and %0d cleared", pushes, committed, cleared));
      end

      // Refuse a run whose stimulus missed the cases that matter
      if (collisions < 100) fail($sformatf("only %0d collisions", collisions));
      if (dropped == 0) fail("the queue was never full when pushed");
      if (reread == 0) fail("no link reset rewound a read");
      if (commits == 0) fail("no commit");
    end
    else begin
      $display("- stopped after %0d errors", errors);
    end

    $display("seed %0d: %0d cycles, %0d pushes (%0d dropped when full), %0d reads (%0d read again after %0d link resets), %0d collisions, %0d commits, %0d full cycles",
      seed, cycle, pushes, dropped, reads, reread, link_resets, collisions, commits, full_cycles);
    if (errors == 0) begin
      $display("PASS tb_dcs_queue seed %0d", seed);
    end
    else begin
      $display("FAIL tb_dcs_queue seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule

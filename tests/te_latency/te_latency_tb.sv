// TE to decision latency
`timescale 1ns / 1fs
module te_latency_tb;

  // clocks, with the core period from +period_ns
  real core_period = 1.111;
  localparam real PPI_PERIOD = 3.5556;
  localparam real REG_PERIOD = 10.0;

  // link 0 settings
  // With LINE_TIME at its largest the estimate stands still between trials,
  // and MARGIN_BASE = LINES - 3 leaves hi_limit at 3. With a guard of 1 only
  // the row two lines ahead of s is then safe, so each TE releases one row.
  localparam int LINES = 256;
  localparam int LINE_TIME = 65535;
  localparam int MARGIN_BASE = LINES - 3;
  localparam int DRIFT_SHIFT = 7;
  localparam int TE_WINDOW = 16;
  localparam int FIRST_ROW = 16;
  localparam int ROWS = 80;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_LINES0 = 12'h100;
  localparam bit [11:0] REG_LINE_TIME0 = 12'h104;
  localparam bit [11:0] REG_TE_LINE0 = 12'h108;
  localparam bit [11:0] REG_TE_WINDOW0 = 12'h10C;
  localparam bit [11:0] REG_MARGIN0 = 12'h110;
  localparam bit [11:0] REG_RECT_LO0 = 12'h11C;
  localparam bit [11:0] REG_RECT_HI0 = 12'h120;
  localparam bit [11:0] REG_RECT_STATUS0 = 12'h124;
  localparam bit [11:0] REG_ROWS_SENT0 = 12'h130;

  localparam int MAX_TRIALS = 64;
  localparam int WATCH_EDGES = 16;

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
  wire [1:0] cmp_ready;

  // pass-through
  wire isp_ready;
  wire [255:0] fab_data;
  wire [31:0] fab_be;
  wire fab_valid;

  // PPI links
  wire [63:0] ppi0_data;
  wire [7:0] ppi0_byte_valid;
  wire ppi0_hs_req;
  wire ppi0_clk_req;
  wire [63:0] ppi1_data;
  wire [7:0] ppi1_byte_valid;
  wire ppi1_hs_req;
  wire ppi1_clk_req;

  // tearing effect and register port
  logic te0 = 1'b0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_irq;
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
    .isp_data(256'd0),
    .isp_be(32'd0),
    .isp_valid(1'b0),
    .isp_ready(isp_ready),
    .fab_data(fab_data),
    .fab_be(fab_be),
    .fab_valid(fab_valid),
    .fab_ready(1'b1),
    .ppi0_data(ppi0_data),
    .ppi0_byte_valid(ppi0_byte_valid),
    .ppi0_hs_req(ppi0_hs_req),
    .ppi0_hs_ready(1'b1),
    .ppi0_clk_req(ppi0_clk_req),
    .ppi1_data(ppi1_data),
    .ppi1_byte_valid(ppi1_byte_valid),
    .ppi1_hs_req(ppi1_hs_req),
    .ppi1_hs_ready(1'b1),
    .ppi1_clk_req(ppi1_clk_req),
    .te0(te0),
    .te1(1'b0),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Probe the issue register, the tracker and the rectangle's slot
  wire issue_valid = dut.u_write_scheduler.iss0_valid;
  wire issue_ready = dut.u_write_scheduler.iss0_ready;
  wire [10:0] issue_row = dut.u_write_scheduler.iss0_row;
  wire row_sent = dut.u_write_scheduler.sent0;
  wire tracker_valid = dut.u_tracker0.est_valid;
  wire [11:0] tracker_ahead = dut.u_tracker0.s_ahead;
  wire [12:0] tracker_limit = dut.u_tracker0.hi_limit;
  wire [15:0] tracker_timer = dut.u_tracker0.line_timer;
  wire [11:0] tracker_line = dut.estimate0;
  wire [11:0] tracker_since = dut.lines_since_te0;
  wire slot_busy = dut.u_write_scheduler.slot[0].u_slot.busy;
  wire slot_has_row = dut.u_write_scheduler.slot[0].u_slot.has_row;
  wire [10:0] slot_row = dut.u_write_scheduler.slot[0].u_slot.y;
  wire [10:0] slot_buffered = dut.u_write_scheduler.slot[0].u_slot.buffered;
  wire [13:0] slot_ahead_term = dut.u_write_scheduler.slot[0].u_slot.ahead_term;

  int limit = 6;
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("%0.6f ns ERROR %s", $realtime, text);
  endfunction

  // Run the clocks
  initial begin
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #1.17;
    forever begin
      ppi_clk = 1'b1;
      #(PPI_PERIOD / 2.0);
      ppi_clk = 1'b0;
      #(PPI_PERIOD / 2.0);
    end
  end

  initial begin
    #2.73;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  // Count core edges and note the time of the last one
  int edge_count = 0;
  real edge_time = 0.0;

  always @(posedge core_clk) begin
    edge_count = edge_count + 1;
    edge_time = $realtime;
  end

  // Stream the rectangle's single-word rows on link 0
  bit stream_on = 1'b0;
  int rows_streamed = 0;

  always @(posedge core_clk) begin
    if (cmp_valid && cmp_ready[0]) begin
      rows_streamed = rows_streamed + 1;
    end
    if (stream_on && rows_streamed < ROWS) begin
      cmp_valid <= 1'b1;
      cmp_link <= 1'b0;
      cmp_last <= 1'b1;
      cmp_data <= {4{32'(FIRST_ROW + rows_streamed)}};
    end
    else begin
      cmp_valid <= 1'b0;
    end
  end

  // Record every issue taken by the packetizer and every row reported sent
  int issue_count = 0;
  int last_issued_row = -1;
  int sent_count = 0;

  always @(posedge core_clk) begin
    if (issue_valid && issue_ready) begin
      issue_count = issue_count + 1;
      last_issued_row = int'(issue_row);
    end
    if (row_sent) begin
      sent_count = sent_count + 1;
    end
  end

  // Access the register port with the four-phase handshake
  task automatic csr_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data);
    int edges;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= address;
    csr_wdata <= data;
    edges = 0;
    read_data = 32'd0;
    forever begin
      @(posedge reg_clk);
      edges++;
      if (csr_ack === 1'b1) begin
        read_data = csr_rdata;
        break;
      end
      if (edges > 200) begin
        fail($sformatf("no csr_ack for the access at 0x%03h", address));
        break;
      end
    end
    csr_req <= 1'b0;
  endtask

  task automatic csr_set(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    csr_access(1'b1, address, data, unused);
  endtask

  task automatic csr_get(input bit [11:0] address, output bit [31:0] data);
    csr_access(1'b0, address, 32'd0, data);
  endtask

  // Wait a number of core cycles, ending on a falling edge
  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Trial plan
  real trial_offset [MAX_TRIALS];
  bit trial_missed [MAX_TRIALS];
  string trial_kind [MAX_TRIALS];
  int trial_total = 0;

  task automatic add_trial(input real offset, input bit missed, input string kind);
    trial_offset[trial_total] = offset;
    trial_missed[trial_total] = missed;
    trial_kind[trial_total] = kind;
    trial_total++;
  endtask

  // Results
  int decision_cycles [MAX_TRIALS];
  int estimate_cycles [MAX_TRIALS];
  real decision_ns [MAX_TRIALS];
  real estimate_ns [MAX_TRIALS];

  // Raise te0 at a phase, then find the edges of the estimate and the decision
  // A missed capture stands for a first stage that resolves late: the stage
  // is forced to its old value over the edge that follows the pin edge, so the
  // second edge captures the TE instead.
  task automatic run_trial(input int index);
    int row;
    int te_line;
    int te_edge;
    real te_time;
    real next_edge_time;
    bit estimate_seen;
    bit decision_seen;

    row = FIRST_ROW + index;
    te_line = row - 2;
    estimate_cycles[index] = 99;
    decision_cycles[index] = 99;
    estimate_ns[index] = 0.0;
    decision_ns[index] = 0.0;

    // Load the new TE line
    csr_set(REG_TE_LINE0, 32'(te_line));

    // Wait until the previous row has left and the link is idle
    for (int i = 0; i < 5000 && sent_count < index; i++) begin
      core_wait(1);
    end
    if (sent_count < index) fail($sformatf("trial %0d: row %0d never reported sent", index, row - 1));
    core_wait(40);

    // Check that a row is buffered but not safe under the current estimate
    if (issue_count != index) fail($sformatf("trial %0d: %0d rows issued before TE, expected %0d", index, issue_count, index));
    if (issue_valid !== 1'b0) fail($sformatf("trial %0d: issue register full before TE", index));
    if (issue_ready !== 1'b1) fail($sformatf("trial %0d: packetizer not ready before TE", index));
    if (ppi0_hs_req !== 1'b0) fail($sformatf("trial %0d: link 0 burst in progress before TE", index));
    if (!slot_busy || !slot_has_row || slot_buffered == 0) fail($sformatf("trial %0d: no row buffered (has_row %0d buffered %0d)", index, slot_has_row, slot_buffered));
    if (int'(slot_row) != row) fail($sformatf("trial %0d: next row %0d, expected %0d", index, slot_row, row));
    if (!tracker_valid || int'(tracker_line) != row - 3 || int'(tracker_ahead) != row - 3) begin
      fail($sformatf("trial %0d: estimate %0d s_ahead %0d valid %0d, expected %0d", index, tracker_line, tracker_ahead, tracker_valid, row - 3));
    end
    if (tracker_since != 0) fail($sformatf("trial %0d: %0d lines since TE, the estimate has moved", index, tracker_since));

    // Raise te0 at the chosen offset after a rising edge
    @(posedge core_clk);
    #(trial_offset[index]);
    te0 = 1'b1;
    te_time = $realtime;
    te_edge = edge_count;
    next_edge_time = edge_time + core_period;
    if (trial_missed[index]) begin
      force dut.u_tracker0.u_te_sync.capture = 1'b0;
      #(next_edge_time + 0.1 - $realtime);
      release dut.u_tracker0.u_te_sync.capture;
      #0.01;
      if (dut.u_tracker0.u_te_sync.capture !== 1'b0 || edge_count != te_edge + 1) begin
        fail($sformatf("trial %0d: missed capture not set up", index));
      end
    end

    // Watch the tracker and the issue register after each edge
    estimate_seen = 1'b0;
    decision_seen = 1'b0;
    for (int i = 0; i < WATCH_EDGES && !decision_seen; i++) begin
      @(negedge core_clk);
      if (!estimate_seen && tracker_valid && int'(tracker_line) == te_line && int'(tracker_ahead) == te_line &&
          tracker_timer == 16'(LINE_TIME - 1)) begin
        estimate_seen = 1'b1;
        estimate_cycles[index] = edge_count - te_edge;
        estimate_ns[index] = edge_time - te_time;
      end
      if (issue_valid) begin
        decision_seen = 1'b1;
        decision_cycles[index] = edge_count - te_edge;
        decision_ns[index] = edge_time - te_time;
        if (int'(issue_row) != row) fail($sformatf("trial %0d: row %0d issued, expected %0d", index, issue_row, row));
        if (!estimate_seen) fail($sformatf("trial %0d: issue before the estimate loaded", index));
      end
    end
    if (!decision_seen) fail($sformatf("trial %0d: no issue within %0d edges of TE", index, WATCH_EDGES));

    // Hold te0 high and low for longer than the minimum pulse
    core_wait(8);
    te0 = 1'b0;
    core_wait(8);

    $display("trial %2d  %-12s offset %8.6f ns  row %3d  estimate %0d edges %6.3f ns  decision %0d edges %6.3f ns",
      index, trial_kind[index], trial_offset[index], row, estimate_cycles[index], estimate_ns[index],
      decision_cycles[index], decision_ns[index]);
  endtask

  int worst;
  int best;
  int worst_estimate;
  int best_estimate;
  real worst_ns;
  real best_ns;
  int histogram [0:99];
  bit [31:0] value;

  initial begin
    if ($value$plusargs("limit=%d", limit)) begin
      $display("limit %0d core cycles from the plusarg", limit);
    end
    else begin
      $display("limit %0d core cycles", limit);
    end
    void'($value$plusargs("period_ns=%f", core_period));
    $display("core period %0.4f ns", core_period);

    // Plan the trials
    for (int i = 0; i < 50; i++) begin
      add_trial((i + 0.5) * core_period / 50.0, 1'b0, "spread");
    end
    add_trial(0.000001, 1'b0, "after edge");
    add_trial(0.001, 1'b0, "after edge");
    add_trial(0.002, 1'b0, "after edge");
    add_trial(0.005, 1'b0, "after edge");
    add_trial(core_period - 0.005, 1'b0, "before edge");
    add_trial(core_period - 0.002, 1'b0, "before edge");
    add_trial(core_period - 0.001, 1'b0, "before edge");
    add_trial(core_period - 0.000001, 1'b0, "before edge");
    add_trial(core_period - 0.020, 1'b1, "missed");
    add_trial(core_period - 0.005, 1'b1, "missed");
    add_trial(core_period - 0.001, 1'b1, "missed");
    add_trial(core_period - 0.000001, 1'b1, "missed");
    if (FIRST_ROW + trial_total + 2 > ROWS + FIRST_ROW) fail("more trials than rows");

    // Reset every domain for longer than 8 register clock cycles
    $display("reset");
    #200.0;
    core_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    ppi_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #100.0;

    // Program link 0
    $display("program link 0: LINES %0d LINE_TIME %0d MARGIN_BASE %0d, TE sync on", LINES, LINE_TIME, MARGIN_BASE);
    csr_get(REG_ID, value);
    if (value != 32'h44534901) fail($sformatf("ID read 0x%08h", value));
    csr_set(REG_LINES0, 32'(LINES));
    csr_set(REG_LINE_TIME0, 32'(LINE_TIME));
    csr_set(REG_TE_LINE0, 32'(FIRST_ROW - 3));
    csr_set(REG_TE_WINDOW0, 32'(TE_WINDOW));
    csr_set(REG_MARGIN0, (32'(DRIFT_SHIFT) << 16) | 32'(MARGIN_BASE));
    csr_set(REG_CTRL, 32'h1);

    // Load one rectangle one group wide, one word a row
    $display("load rectangle X 0 W 1 Y %0d H %0d and stream its rows", FIRST_ROW, ROWS);
    csr_set(REG_RECT_LO0, 32'h0001_0000);
    csr_set(REG_RECT_HI0, (32'(ROWS) << 16) | 32'(FIRST_ROW));
    csr_get(REG_RECT_STATUS0, value);
    if (value[31:16] != 16'd1) fail($sformatf("RECT_STATUS0 push count %0d", value[31:16]));
    stream_on = 1'b1;
    core_wait(400);
    if (!slot_busy || slot_buffered == 0) fail("rectangle not loaded into slot 0 or no row buffered");
    if (int'(slot_ahead_term) != FIRST_ROW - 2) fail($sformatf("guard is not 1 line (ahead term %0d)", slot_ahead_term));
    if (issue_count != 0) fail("row issued without a valid estimate");
    $display("slot 0 holds %0d buffered rows, guard 1 line", slot_buffered);

    // Take a first TE that sets s three lines behind the first row
    $display("first TE at line %0d", FIRST_ROW - 3);
    te0 = 1'b1;
    core_wait(8);
    te0 = 1'b0;
    core_wait(400);
    if (!tracker_valid || int'(tracker_line) != FIRST_ROW - 3) fail("first TE not accepted");
    if (int'(tracker_limit) != LINES - MARGIN_BASE) fail($sformatf("hi_limit %0d, expected %0d", tracker_limit, LINES - MARGIN_BASE));
    if (issue_count != 0) fail("row issued while not safe");

    // Run the trials
    $display("%0d trials, core period %0.3f ns", trial_total, core_period);
    for (int index = 0; index < trial_total; index++) begin
      run_trial(index);
    end

    // Check the rows on the link
    core_wait(2000);
    csr_get(REG_ROWS_SENT0, value);
    if (int'(value[15:0]) != trial_total) fail($sformatf("ROWS_SENT0 %0d, expected %0d", value[15:0], trial_total));
    if (issue_count != trial_total || last_issued_row != FIRST_ROW + trial_total - 1) begin
      fail($sformatf("%0d rows issued up to row %0d, expected %0d up to %0d", issue_count, last_issued_row, trial_total, FIRST_ROW + trial_total - 1));
    end

    // Summarize
    worst = 0;
    best = 99;
    worst_estimate = 0;
    best_estimate = 99;
    worst_ns = 0.0;
    best_ns = 1.0e9;
    for (int i = 0; i < 100; i++) histogram[i] = 0;
    for (int i = 0; i < trial_total; i++) begin
      histogram[decision_cycles[i]]++;
      if (decision_cycles[i] > worst) worst = decision_cycles[i];
      if (decision_cycles[i] < best) best = decision_cycles[i];
      if (estimate_cycles[i] > worst_estimate) worst_estimate = estimate_cycles[i];
      if (estimate_cycles[i] < best_estimate) best_estimate = estimate_cycles[i];
      if (decision_ns[i] > worst_ns) worst_ns = decision_ns[i];
      if (decision_ns[i] < best_ns) best_ns = decision_ns[i];
    end
    for (int i = 0; i < 100; i++) begin
      if (histogram[i] > 0) $display("decision after %0d edges: %0d trials", i, histogram[i]);
    end
    $display("pin to estimate: %0d to %0d edges", best_estimate, worst_estimate);
    $display("pin to decision: %0d to %0d edges, %0.3f to %0.3f ns (limit %0.3f ns)",
      best, worst, best_ns, worst_ns, limit * core_period);
    $display("errors: %0d", error_count);
    $display("FIGURE te_to_decision_cycles %0d", worst);
    if (worst <= limit && error_count == 0) begin
      $display("PASS");
      $finish;
    end
    else begin
      $display("FAIL");
      $fatal(1, "TE to decision latency %0d edges against a limit of %0d, %0d errors", worst, limit, error_count);
    end
  end

  // Stop a run that hangs
  initial begin
    #2000000.0;
    $display("FAIL");
    $fatal(1, "time-out");
  end

endmodule

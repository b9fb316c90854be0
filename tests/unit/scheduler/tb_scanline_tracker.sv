// Scanline tracker unit test
`timescale 1ns / 1ps
module tb_scanline_tracker;

  localparam int LINES = 100;
  localparam int LINE_TIME = 10;
  localparam int TE_LINE = 3;
  localparam int TE_WINDOW = 4;
  localparam int MARGIN_BASE = 8;
  localparam int DRIFT_SHIFT = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic te = 1'b0;
  logic sync_en = 1'b1;
  logic est_valid;
  logic [11:0] s_ahead;
  logic [12:0] hi_limit;
  logic [11:0] estimate;
  logic [11:0] lines_since_te;
  logic glitch;
  logic missing;

  int errors = 0;
  int glitches = 0;
  int missings = 0;

  always #0.5 clk = ~clk;

  scanline_tracker u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .te(te),
    .sync_en(sync_en),
    .lines(12'(LINES)),
    .line_time(16'(LINE_TIME)),
    .te_line(12'(TE_LINE)),
    .te_window(12'(TE_WINDOW)),
    .margin_base(12'(MARGIN_BASE)),
    .drift_shift(4'(DRIFT_SHIFT)),
    .est_valid(est_valid),
    .s_ahead(s_ahead),
    .hi_limit(hi_limit),
    .estimate(estimate),
    .lines_since_te(lines_since_te),
    .glitch(glitch),
    .missing(missing)
  );

  // count event pulses
  always @(posedge clk) begin
    if (glitch) glitches++;
    if (missing) missings++;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("FAIL %0t: %s (estimate %0d since %0d s_ahead %0d hi %0d valid %0d)",
        $time, what, estimate, lines_since_te, s_ahead, hi_limit, est_valid);
    end
  endtask

  // raise TE just after an edge and count edges until the estimate loads
  task automatic pulse_te(output int edges);
    @(negedge clk);
    te = 1'b1;
    edges = 0;
    for (int i = 0; i < 10; i++) begin
      @(posedge clk);
      edges++;
      #0.1;
      if (est_valid && estimate == 12'(TE_LINE) && lines_since_te == 0 && s_ahead == 12'(TE_LINE)) break;
    end
    repeat (5) @(posedge clk);
    @(negedge clk);
    te = 1'b0;
    repeat (5) @(posedge clk);
  endtask

  task automatic wait_line(input int line);
    while (estimate != 12'(line)) @(posedge clk);
    #0.1;
  endtask

  int edges;
  int expected_drift;
  int expected_ahead;
  int expected_limit;

  initial begin
    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    $display("tracker: not valid after reset");
    check(!est_valid, "valid after reset");

    $display("tracker: first edge is accepted, latency from the pin");
    pulse_te(edges);
    check(edges == 3, $sformatf("estimate loaded %0d edges after the pin, expected 3", edges));
    check(hi_limit == 13'(LINES - MARGIN_BASE), "hi_limit at TE");

    $display("tracker: lines advance every LINE_TIME cycles with drift");
    repeat (40 * LINE_TIME) @(posedge clk);
    #0.1;
    repeat (3) @(posedge clk);
    #0.1;
    check(lines_since_te >= 39 && lines_since_te <= 41, "lines since TE after 40 lines");
    check(estimate == 12'((TE_LINE + lines_since_te) % LINES), "estimate follows the line count");
    expected_drift = (lines_since_te + (1 << DRIFT_SHIFT) - 1) >> DRIFT_SHIFT;
    expected_ahead = (estimate + expected_drift) % LINES;
    expected_limit = LINES - MARGIN_BASE - 2 * expected_drift;
    check(s_ahead == 12'(expected_ahead), $sformatf("s_ahead %0d, expected %0d", s_ahead, expected_ahead));
    check(hi_limit == 13'(expected_limit), $sformatf("hi_limit %0d, expected %0d", hi_limit, expected_limit));

    $display("tracker: an edge in mid-frame is a glitch");
    pulse_te(edges);
    check(glitches == 1, "glitch counted");
    check(lines_since_te > 40, "glitch ignored");

    $display("tracker: an edge inside the window wraps the frame");
    wait_line(LINES - 1);
    pulse_te(edges);
    check(lines_since_te < 3, "edge in window accepted");
    check(glitches == 1, "no glitch for an edge in the window");

    $display("tracker: missing TE after one and a half frames");
    repeat ((LINES + LINES / 2 - 5) * LINE_TIME) @(posedge clk);
    #0.1;
    check(est_valid && missings == 0, "still valid before the limit");
    repeat (10 * LINE_TIME) @(posedge clk);
    #0.1;
    check(!est_valid && missings == 1, "missing after the limit");

    $display("tracker: any edge is accepted while not valid");
    pulse_te(edges);
    check(est_valid && glitches == 1, "edge accepted after missing");

    $display("tracker: enabling sync clears valid");
    sync_en = 1'b0;
    repeat (3) @(posedge clk);
    sync_en = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    check(!est_valid, "valid cleared by sync enable");

    $display("tracker: glitch of one short pulse while valid");
    pulse_te(edges);
    check(est_valid, "valid again");
    repeat (30 * LINE_TIME) @(posedge clk);
    @(negedge clk);
    te = 1'b1;
    repeat (4) @(negedge clk);
    te = 1'b0;
    repeat (10) @(posedge clk);
    check(glitches == 2, "short pulse in mid-frame is a glitch");

    if (errors == 0) $display("PASS tb_scanline_tracker");
    else $display("FAIL tb_scanline_tracker: %0d errors", errors);
    $finish;
  end

endmodule

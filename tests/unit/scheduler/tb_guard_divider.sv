// Guard divider unit test
`timescale 1ns / 1ps
module tb_guard_divider;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic fmt = 1'b0;
  logic [8:0] width = '0;
  logic [15:0] latency = '0;
  logic [15:0] line_time = '0;
  logic done;
  logic [11:0] guard;

  int errors = 0;

  always #0.5 clk = ~clk;

  guard_divider u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .fmt(fmt),
    .width(width),
    .latency(latency),
    .line_time(line_time),
    .done(done),
    .guard(guard)
  );

  function automatic int expected(input int w, input int f, input int l, input int t);
    longint bytes = (f ? 12 * w : 15 * w) + 5184;
    longint value = ((bytes + 1) / 2 + l) / t + 1;
    return value > 4095 ? 4095 : int'(value);
  endfunction

  task automatic run(input int w, input int f, input int l, input int t);
    int cycles = 0;
    @(negedge clk);
    width = 9'(w);
    fmt = f[0];
    latency = 16'(l);
    line_time = 16'(t);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!done && cycles < 40) begin
      @(negedge clk);
      cycles++;
    end
    if (!done || guard != 12'(expected(w, f, l, t))) begin
      errors++;
      $display("FAIL W %0d fmt %0d latency %0d line time %0d: guard %0d, expected %0d", w, f, l, t, guard, expected(w, f, l, t));
    end
  endtask

  initial begin
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    $display("guard: corner cases");
    run(272, 0, 65535, 1);
    run(1, 1, 0, 65535);
    run(8, 0, 256, 1000);
    run(8, 1, 256, 1000);
    run(272, 0, 256, 4000);
    run(100, 1, 3000, 2908);
    run(100, 1, 3000, 2909);
    $display("guard: random descriptors and settings");
    for (int i = 0; i < 300; i++) begin
      run($urandom_range(1, 272), $urandom_range(0, 1), $urandom_range(0, 65535), 1 + ($urandom_range(1, 65535) >> $urandom_range(0, 15)));
    end
    if (errors == 0) $display("PASS tb_guard_divider");
    else $display("FAIL tb_guard_divider: %0d errors", errors);
    $finish;
  end

endmodule

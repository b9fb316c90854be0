// Wrapper test
`timescale 1ps / 1ps

module tb_wrappers;

  localparam int PERIOD = 1000;

  logic clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic test_mode = 1'b0;
  wire rst_n;
  logic [3:0] d = 4'd0;
  wire [3:0] q;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  wire gated_clk;
  int gated_edges = 0;
  int errors = 0;

  always #(PERIOD / 2) clk = !clk;

  reset_sync u_reset (.clk(clk), .rst_in_n(rst_pin_n), .test_mode(test_mode), .rst_out_n(rst_n));
  sync_bits #(.WIDTH(4)) u_sync (.clk(clk), .rst_n(rst_n), .d(d), .q(q));
  clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic settle;
    @(posedge clk);
    #(PERIOD / 4);
  endtask

  int edges_before;

  initial begin
    $display("wrappers: reset synchronizer");
    repeat (3) settle;
    if (rst_n !== 1'b0) fail("reset released while the pin is low");
    rst_pin_n = 1'b1;
    settle;
    if (rst_n !== 1'b0) fail("reset released after one edge");
    settle;
    if (rst_n !== 1'b1) fail("reset not released after two edges");
    #(PERIOD / 8);
    rst_pin_n = 1'b0;
    #1;
    if (rst_n !== 1'b0) fail("reset not asserted at once");
    settle;
    rst_pin_n = 1'b1;
    test_mode = 1'b1;
    #1;
    if (rst_n !== 1'b1) fail("test mode does not follow the pin");
    rst_pin_n = 1'b0;
    #1;
    if (rst_n !== 1'b0) fail("test mode does not follow the pin");
    rst_pin_n = 1'b1;
    test_mode = 1'b0;
    repeat (2) settle;

    $display("wrappers: two-flop synchronizer");
    d = 4'hA;
    settle;
    if (q !== 4'h0) fail("synchronizer passed data after one edge");
    settle;
    if (q !== 4'hA) fail("synchronizer did not pass data after two edges");
    rst_pin_n = 1'b0;
    settle;
    if (q !== 4'h0) fail("synchronizer not cleared by reset");
    rst_pin_n = 1'b1;
    repeat (3) settle;

    $display("wrappers: clock gate");
    edges_before = gated_edges;
    repeat (5) settle;
    if (gated_edges != edges_before) fail("gated clock runs while disabled");
    enable = 1'b1;
    repeat (5) settle;
    if (gated_edges != edges_before + 5) fail($sformatf("gated clock gave %0d edges for 5 enabled cycles", gated_edges - edges_before));
    enable = 1'b0;
    test_enable = 1'b1;
    edges_before = gated_edges;
    repeat (5) settle;
    if (gated_edges != edges_before + 5) fail("test enable does not open the gate");
    test_enable = 1'b0;
    edges_before = gated_edges;
    @(negedge clk);
    #(PERIOD / 8);
    enable = 1'b1;
    #(PERIOD / 8);
    enable = 1'b0;
    @(posedge clk);
    #1;
    if (gated_edges != edges_before) fail("enable glitch while the clock was low passed through");
    edges_before = gated_edges;
    @(posedge clk);
    #(PERIOD / 8);
    enable = 1'b1;
    @(negedge clk);
    #1;
    if (gated_clk !== 1'b0) fail("gated clock high while the clock is low");
    enable = 1'b0;
    #1;

    if (errors != 0) begin
      $fatal(1, "wrappers: FAIL with %0d errors", errors);
    end
    $display("wrappers: PASS");
    $finish;
  end

endmodule

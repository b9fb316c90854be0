// Pass-through test
`timescale 1ps / 1ps

module tb_pass_through;

  localparam int PERIOD = 1111;

  logic clk = 1'b0;
  logic pt_rst_pin_n = 1'b0;
  wire rst_n;
  logic [255:0] isp_data = 256'd0;
  logic [31:0] isp_be = 32'd0;
  logic isp_valid = 1'b0;
  wire isp_ready;
  wire [255:0] fab_data;
  wire [31:0] fab_be;
  wire fab_valid;
  logic fab_ready = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  reset_sync u_reset (.clk(clk), .rst_in_n(pt_rst_pin_n), .test_mode(1'b0), .rst_out_n(rst_n));

  pass_through dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .isp_data(isp_data), .isp_be(isp_be), .isp_valid(isp_valid), .isp_ready(isp_ready),
    .fab_data(fab_data), .fab_be(fab_be), .fab_valid(fab_valid), .fab_ready(fab_ready)
  );

  int errors = 0;
  logic [287:0] in_flight[$];
  int sent = 0;
  int received = 0;
  int stall_cycles = 0;
  int source_rate = 100;
  int sink_rate = 100;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // scoreboard
  always @(posedge clk) begin
    if (isp_valid && isp_ready) begin
      in_flight.push_back({isp_be, isp_data});
      sent++;
    end
    if (fab_valid && fab_ready) begin
      if (in_flight.size() == 0) begin
        fail("beat out of nothing");
      end
      else if ({fab_be, fab_data} !== in_flight.pop_front()) begin
        fail("beat changed or out of order");
      end
      received++;
    end
    if (isp_valid && !isp_ready && rst_n) begin
      stall_cycles++;
    end
  end

  // source and sink, changing their inputs late in the cycle
  always @(posedge clk) begin
    #(PERIOD * 3 / 4);
    if (!isp_valid || isp_ready) begin
      isp_valid = $urandom_range(99, 0) < source_rate;
      isp_data = {8{$urandom}};
      isp_be = $urandom;
    end
    fab_ready = $urandom_range(99, 0) < sink_rate;
  end

  // No path runs from fab_ready to isp_ready or from isp_valid to fab_valid.
  always @(negedge clk) begin
    logic ready_before;
    logic valid_before;
    #(PERIOD / 8);
    ready_before = isp_ready;
    valid_before = fab_valid;
    fab_ready = !fab_ready;
    isp_valid = !isp_valid;
    #1;
    if (isp_ready !== ready_before || fab_valid !== valid_before) fail("combinational path through the slice");
    fab_ready = !fab_ready;
    isp_valid = !isp_valid;
  end

  task automatic run(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  int sent_before;
  int received_before;

  initial begin
    $display("pass-through: reset");
    run(4);
    if (isp_ready !== 1'b0 || fab_valid !== 1'b0) fail("ready or valid high in reset");
    pt_rst_pin_n = 1'b1;
    run(3);

    $display("pass-through: full rate");
    source_rate = 100;
    sink_rate = 100;
    run(10);
    sent_before = sent;
    received_before = received;
    run(1000);
    $display("pass-through: %0d beats in, %0d out in 1000 cycles", sent - sent_before, received - received_before);
    if (sent - sent_before != 1000 || received - received_before != 1000) fail("not one beat a cycle");

    $display("pass-through: random back-pressure");
    source_rate = 70;
    sink_rate = 50;
    run(5000);
    source_rate = 100;
    sink_rate = 20;
    run(2000);
    sink_rate = 100;
    source_rate = 30;
    run(2000);
    $display("pass-through: %0d beats in, %0d out, %0d stalled cycles", sent, received, stall_cycles);
    if (stall_cycles == 0) fail("back-pressure not exercised");

    $display("pass-through: reset in mid-traffic");
    source_rate = 100;
    sink_rate = 50;
    repeat (20) begin
      run($urandom_range(40, 5));
      #($urandom_range(PERIOD - 1, 1));
      pt_rst_pin_n = 1'b0;
      #1;
      if (isp_ready !== 1'b0 || fab_valid !== 1'b0) fail("ready or valid still high after the reset pin fell");
      run(8);
      in_flight.delete();
      pt_rst_pin_n = 1'b1;
      run(1);
      if (fab_valid !== 1'b0) fail("beat left over after reset");
    end
    sink_rate = 100;
    run(50);
    $display("pass-through: %0d beats in, %0d out", sent, received);

    if (errors != 0) begin
      $fatal(1, "pass-through: FAIL with %0d errors", errors);
    end
    $display("pass-through: PASS");
    $finish;
  end

endmodule

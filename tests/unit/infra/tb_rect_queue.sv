// Rectangle queue test
`timescale 1ps / 1ps

module tb_rect_queue;

  localparam int PERIOD = 1111;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic push_valid = 1'b0;
  logic push_link = 1'b0;
  logic [63:0] push_desc = 64'd0;
  wire [1:0] full;
  wire [6:0] level0;
  wire [6:0] level1;
  wire [1:0] head_valid;
  logic pop_req = 1'b0;
  logic pop_link = 1'b0;
  wire desc_valid;
  wire desc_link;
  wire [63:0] desc;

  always #(PERIOD / 2) clk = !clk;

  rect_queue dut (
    .clk(clk), .rst_n(rst_n),
    .push_valid(push_valid), .push_link(push_link), .push_desc(push_desc),
    .full(full), .level0(level0), .level1(level1), .head_valid(head_valid),
    .pop_req(pop_req), .pop_link(pop_link),
    .desc_valid(desc_valid), .desc_link(desc_link), .desc(desc)
  );

  int errors = 0;
  logic [63:0] model[2][$];
  logic [63:0] expected[$];
  logic expected_link[$];
  int popped = 0;
  int pushes_meeting_pops = 0;
  int cycle = 0;
  int pop_cycle[$];
  bit busy[2] = '{1'b0, 1'b0};
  int busy_until[2];

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // check every cycle against the model
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (desc_valid) begin
        logic [63:0] want;
        logic want_link;
        int issued;
        if (expected.size() == 0) begin
          fail("descriptor without a pop");
        end
        else begin
          want = expected.pop_front();
          want_link = expected_link.pop_front();
          issued = pop_cycle.pop_front();
          if (desc !== want || desc_link !== want_link) begin
            fail($sformatf("popped %h on link %0d, expected %h on link %0d", desc, desc_link, want, want_link));
          end
          if (cycle - issued != 2) begin
            fail($sformatf("descriptor %0d cycles after its pop", cycle - issued));
          end
          popped++;
        end
      end
      for (int n = 0; n < 2; n++) begin
        if (busy[n] && head_valid[n]) begin
          fail("head_valid high before the popped descriptor was out");
        end
      end
      if (push_valid && pop_req) begin
        pushes_meeting_pops++;
      end
    end
  end

  // drive one cycle: an optional push and an optional pop
  task automatic step(input bit do_push, input bit link, input bit do_pop, input bit from_link);
    @(negedge clk);
    push_valid = do_push;
    push_link = link;
    push_desc = {$urandom, $urandom};
    pop_req = 1'b0;
    pop_link = from_link;
    if (do_push) begin
      if (model[link].size() < 64) begin
        if (full[link]) fail("full with room left");
        model[link].push_back(push_desc);
      end
      else if (!full[link]) begin
        fail("not full with 64 entries");
      end
    end
    if (do_pop && head_valid[from_link]) begin
      pop_req = 1'b1;
      expected.push_back(model[from_link].pop_front());
      expected_link.push_back(from_link);
      pop_cycle.push_back(cycle);
    end
    @(posedge clk);
    #1;
    for (int n = 0; n < 2; n++) begin
      if (busy[n] && desc_valid && desc_link == n) begin
        busy[n] = 1'b0;
      end
    end
    if (pop_req) begin
      busy[pop_link] = 1'b1;
    end
    push_valid = 1'b0;
    pop_req = 1'b0;
  endtask

  task automatic check_levels(string where);
    if (level0 !== model[0].size() || level1 !== model[1].size()) begin
      fail($sformatf("%s: levels %0d and %0d, model %0d and %0d", where, level0, level1, model[0].size(), model[1].size()));
    end
  endtask

  int i;

  initial begin
    $display("queue: reset");
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (head_valid !== 2'b00 || full !== 2'b00 || level0 !== 7'd0) fail("not empty after reset");

    $display("queue: fill link 0 to full, with one push past it");
    for (i = 0; i < 65; i++) begin
      step(1'b1, 1'b0, 1'b0, 1'b0);
    end
    step(1'b0, 1'b0, 1'b0, 1'b0);
    check_levels("full");
    if (full !== 2'b01) fail("link 0 not full");

    $display("queue: push link 1 while link 0 pops");
    for (i = 0; i < 20; i++) begin
      step(1'b1, 1'b1, 1'b1, 1'b0);
    end
    repeat (4) step(1'b0, 1'b0, 1'b0, 1'b0);
    check_levels("interleaved");

    $display("queue: drain both links as fast as head_valid allows");
    for (i = 0; i < 400; i++) begin
      step(1'b0, 1'b0, 1'b1, i[0]);
    end
    repeat (4) step(1'b0, 1'b0, 1'b0, 1'b0);
    check_levels("drained");
    if (level0 != 0 || level1 != 0 || head_valid != 2'b00) fail("not empty after draining");

    $display("queue: random pushes and pops, wrapping the pointers");
    for (i = 0; i < 4000; i++) begin
      step($urandom_range(2, 0) == 0, $urandom_range(1, 0), $urandom_range(1, 0), $urandom_range(1, 0));
    end
    repeat (4) step(1'b0, 1'b0, 1'b0, 1'b0);
    check_levels("random");

    $display("queue: %0d descriptors popped, %0d pushes met a pop", popped, pushes_meeting_pops);
    if (expected.size() != 0) fail("pops without a descriptor");
    if (pushes_meeting_pops == 0) fail("no push met a pop");
    if (errors != 0) begin
      $fatal(1, "queue: FAIL with %0d errors", errors);
    end
    $display("queue: PASS");
    $finish;
  end

endmodule

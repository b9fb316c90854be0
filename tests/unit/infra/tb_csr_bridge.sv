// Register port bridge test
`timescale 1ps / 1ps

module tb_csr_bridge;

  localparam int CORE_PERIOD = 1111;
  localparam int REG_PERIOD = 10000;
  localparam logic [31:0] DATA_MASK = 32'h5A5A_A5A5;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic reg_rst_pin_n = 1'b0;
  wire core_rst_n;
  wire reg_rst_n;

  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = 12'd0;
  logic [31:0] csr_wdata = 32'd0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire core_req;
  wire core_write;
  wire [11:0] core_addr;
  wire [31:0] core_wdata;
  logic core_ack = 1'b0;
  logic [31:0] core_rdata = 32'd0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  initial begin
    #3217;
    forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
  end

  reset_sync u_core_reset (.clk(core_clk), .rst_in_n(core_rst_pin_n), .test_mode(1'b0), .rst_out_n(core_rst_n));
  reset_sync u_reg_reset (.clk(reg_clk), .rst_in_n(reg_rst_pin_n), .test_mode(1'b0), .rst_out_n(reg_rst_n));

  csr_bridge dut (
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .csr_req(csr_req), .csr_write(csr_write), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack), .csr_rdata(csr_rdata),
    .clk(core_clk), .rst_n(core_rst_n),
    .core_req(core_req), .core_write(core_write), .core_addr(core_addr), .core_wdata(core_wdata),
    .core_ack(core_ack), .core_rdata(core_rdata)
  );

  int errors = 0;
  int core_epoch = 0;
  int next_id = 1;
  int current_id = 0;
  int request_epoch = 0;
  int waiting_cycles = 0;
  int acked = 0;
  int abandoned = 0;
  int executed = 0;
  int last_exec_id = 0;
  int executions[string];
  bit traffic_on = 1'b1;
  bit back_to_back = 1'b0;
  event request_raised;

  function automatic string key(int id, int epoch);
    return $sformatf("%0d/%0d", id, epoch);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // register master
  always @(posedge reg_clk) begin
    if (!reg_rst_pin_n) begin
      if (csr_req) begin
        abandoned++;
      end
      csr_req <= 1'b0;
      if (csr_ack) begin
        fail("csr_ack high during reg reset");
      end
    end
    else if (csr_req) begin
      waiting_cycles <= waiting_cycles + 1;
      if (waiting_cycles > 1000) begin
        fail($sformatf("access %0d never acknowledged", current_id));
        $fatal(1, "hang");
      end
      if (csr_ack) begin
        if (csr_rdata !== (current_id ^ DATA_MASK)) begin
          fail($sformatf("access %0d acknowledged with data %h", current_id, csr_rdata));
        end
        if (core_epoch == request_epoch && !executions.exists(key(current_id, core_epoch))) begin
          fail($sformatf("access %0d acknowledged but not executed", current_id));
        end
        acked++;
        csr_req <= 1'b0;
        if (traffic_on && back_to_back) begin
          csr_req <= 1'b1;
          csr_write <= next_id[0];
          csr_addr <= next_id[11:0];
          csr_wdata <= next_id;
          current_id <= next_id;
          request_epoch <= core_epoch;
          next_id <= next_id + 1;
          waiting_cycles <= 0;
          -> request_raised;
        end
      end
    end
    else begin
      if (csr_ack) begin
        fail("csr_ack without a request");
      end
      if (traffic_on) begin
        csr_req <= 1'b1;
        csr_write <= next_id[0];
        csr_addr <= next_id[11:0];
        csr_wdata <= next_id;
        current_id <= next_id;
        request_epoch <= core_epoch;
        next_id <= next_id + 1;
        waiting_cycles <= 0;
        -> request_raised;
      end
    end
  end

  // csr_ack must fall with the reset pin
  always @(negedge reg_rst_pin_n) begin
    #1;
    if (csr_ack !== 1'b0) begin
      fail("csr_ack not cleared at once by reg reset");
    end
  end

  // core responder
  int ack_delay = 0;
  int longest_delay = 3;
  bit responding = 1'b0;
  logic [31:0] response;

  always @(posedge core_clk) begin
    core_ack <= 1'b0;
    if (!core_rst_n) begin
      responding <= 1'b0;
    end
    else begin
      if (core_req) begin
        string k;
        k = key(core_wdata, core_epoch);
        if (responding) begin
          fail("core_req while an access is open");
        end
        if (core_addr !== core_wdata[11:0] || core_write !== core_wdata[0]) begin
          fail("core access fields inconsistent");
        end
        if (executions.exists(k)) begin
          fail($sformatf("access %0d executed twice in one core epoch", core_wdata));
        end
        if (core_wdata < last_exec_id) begin
          fail($sformatf("access %0d executed after access %0d", core_wdata, last_exec_id));
        end
        executions[k] = 1;
        executed++;
        last_exec_id = core_wdata;
        responding <= 1'b1;
        response <= core_wdata ^ DATA_MASK;
        ack_delay <= $urandom_range(longest_delay, 0);
      end
      else if (responding) begin
        if (ack_delay == 0) begin
          core_ack <= 1'b1;
          core_rdata <= response;
          responding <= 1'b0;
        end
        else begin
          ack_delay <= ack_delay - 1;
        end
      end
    end
  end

  always @(negedge core_rst_pin_n) begin
    core_epoch++;
  end

  task automatic run_accesses(int count);
    int target;
    target = acked + count;
    while (acked < target) begin
      @(posedge reg_clk);
    end
  endtask

  task automatic reset_reg_at(int offset);
    @(request_raised);
    #(offset);
    reg_rst_pin_n = 1'b0;
    repeat (8 + $urandom_range(2, 0)) @(posedge reg_clk);
    #(REG_PERIOD / 4);
    reg_rst_pin_n = 1'b1;
  endtask

  task automatic reset_core_at(int offset);
    @(request_raised);
    #(offset);
    core_rst_pin_n = 1'b0;
    repeat (8 + $urandom_range(24, 0)) @(posedge core_clk);
    #(CORE_PERIOD / 3);
    core_rst_pin_n = 1'b1;
  endtask

  int offset;
  int abandoned_before;
  int phase_hits[string];
  int abandoned_completions = 0;

  // record the handshake phase that each reset meets
  function automatic string phase_name();
    return $sformatf("request %0d, core busy %0d, core ack %0d, ack seen %0d",
                     dut.request_level, dut.core_busy, dut.ack_level, dut.ack_seen);
  endfunction

  always @(negedge reg_rst_pin_n) begin
    phase_hits[{"reg reset: ", phase_name()}]++;
  end

  always @(negedge core_rst_pin_n) begin
    phase_hits[{"core reset: ", phase_name()}]++;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && dut.core_busy && core_ack && (dut.core_abandoned || !dut.request_seen)) begin
      abandoned_completions++;
    end
  end

  initial begin
    $display("bridge: reset");
    repeat (10) @(posedge reg_clk);
    core_rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;

    $display("bridge: plain traffic");
    back_to_back = 1'b0;
    run_accesses(50);
    back_to_back = 1'b1;
    run_accesses(50);
    $display("bridge: %0d acknowledged, %0d executed", acked, executed);

    $display("bridge: reg reset swept across the handshake");
    for (offset = 0; offset < 80000; offset = offset + 700) begin
      back_to_back = offset[0];
      reset_reg_at(offset);
      run_accesses(3);
    end
    $display("bridge: %0d acknowledged, %0d abandoned, %0d executed", acked, abandoned, executed);

    $display("bridge: reg reset against slow core answers");
    longest_delay = 250;
    for (offset = 0; offset < 240000; offset = offset + 6000) begin
      back_to_back = offset[0];
      reset_reg_at(offset);
      run_accesses(2);
    end
    longest_delay = 3;
    $display("bridge: %0d acknowledged, %0d abandoned, %0d executed", acked, abandoned, executed);

    $display("bridge: core reset swept across the handshake");
    abandoned_before = abandoned;
    for (offset = 0; offset < 80000; offset = offset + 700) begin
      back_to_back = !offset[0];
      reset_core_at(offset);
      run_accesses(3);
    end
    if (abandoned != abandoned_before) begin
      fail("a core reset cost an access");
    end
    $display("bridge: %0d acknowledged, %0d abandoned, %0d executed", acked, abandoned, executed);

    foreach (phase_hits[name]) begin
      $display("bridge: %3d x %s", phase_hits[name], name);
    end
    $display("bridge: %0d accesses completed in the core without an acknowledge", abandoned_completions);
    if (abandoned_completions == 0) begin
      fail("no access was cut in the core by a reg reset");
    end
    if (errors != 0) begin
      $fatal(1, "bridge: FAIL with %0d errors", errors);
    end
    $display("bridge: PASS");
    $finish;
  end

endmodule

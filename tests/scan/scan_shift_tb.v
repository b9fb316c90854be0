// Scan shift bench
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam CHAINS = 8;
  localparam PATTERN = 256;
  localparam HEAD = 64;
  localparam MOST_SHIFTS = 8192;
  localparam real HALF_PERIOD = 5.0;

  // clocks, 100 MHz each, a third of a period apart
  reg core_clk = 1'b0;
  reg ppi_clk = 1'b0;
  reg reg_clk = 1'b0;

  initial begin
    forever #(HALF_PERIOD) core_clk = ~core_clk;
  end

  initial begin
    #(HALF_PERIOD * 2.0 / 3.0);
    forever #(HALF_PERIOD) ppi_clk = ~ppi_clk;
  end

  initial begin
    #(HALF_PERIOD * 4.0 / 3.0);
    forever #(HALF_PERIOD) reg_clk = ~reg_clk;
  end

  // shift mode, every other input idle
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  wire [1:0] cmp_ready;
  wire isp_ready;
  wire [255:0] fab_data;
  wire [31:0] fab_be;
  wire fab_valid;
  wire [63:0] ppi0_data;
  wire [7:0] ppi0_byte_valid;
  wire ppi0_hs_req;
  wire ppi0_clk_req;
  wire [63:0] ppi1_data;
  wire [7:0] ppi1_byte_valid;
  wire ppi1_hs_req;
  wire ppi1_clk_req;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_irq;

  cocoara_dsi dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .pt_rst_n(1'b1),
    .ppi_clk(ppi_clk),
    .ppi_rst_n(1'b1),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b1),
    .cmp_data(128'd0),
    .cmp_link(1'b0),
    .cmp_last(1'b0),
    .cmp_valid(1'b0),
    .cmp_ready(cmp_ready),
    .isp_data(256'd0),
    .isp_be(32'd0),
    .isp_valid(1'b0),
    .isp_ready(isp_ready),
    .fab_data(fab_data),
    .fab_be(fab_be),
    .fab_valid(fab_valid),
    .fab_ready(1'b0),
    .ppi0_data(ppi0_data),
    .ppi0_byte_valid(ppi0_byte_valid),
    .ppi0_hs_req(ppi0_hs_req),
    .ppi0_hs_ready(1'b0),
    .ppi0_clk_req(ppi0_clk_req),
    .ppi1_data(ppi1_data),
    .ppi1_byte_valid(ppi1_byte_valid),
    .ppi1_hs_req(ppi1_hs_req),
    .ppi1_hs_ready(1'b0),
    .ppi1_clk_req(ppi1_clk_req),
    .te0(1'b0),
    .te1(1'b0),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chains from the plusargs
  integer chain_count;
  integer length [0:CHAINS-1];
  integer clock_of [0:CHAINS-1];
  integer shifts;
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  reg pattern [0:CHAINS*MOST_SHIFTS-1];
  reg seen [0:CHAINS*MOST_SHIFTS-1];
  reg ready = 1'b0;
  reg [2:0] finished = 3'b000;
  reg [8*16-1:0] key;
  reg [31:0] lfsr;
  integer run;
  integer run_left;
  integer value;
  integer active;
  integer c;
  integer n;

  initial begin
    if (!$value$plusargs("chains=%d", chain_count) || chain_count < 1 || chain_count > CHAINS) begin
      $display("BENCH ERROR no or bad +chains");
      $finish;
    end
    if (!$value$plusargs("active=%h", active)) begin
      active = (1 << chain_count) - 1;
    end
    shifts = 0;
    for (c = 0; c < chain_count; c = c + 1) begin
      $sformat(key, "length%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("BENCH ERROR no +length%0d", c);
        $finish;
      end
      length[c] = value;
      $sformat(key, "clock%0d=%%d", c);
      if (!$value$plusargs(key, value)) begin
        $display("BENCH ERROR no +clock%0d", c);
        $finish;
      end
      clock_of[c] = value;
      if (active[c] && length[c] + PATTERN > shifts) begin
        shifts = length[c] + PATTERN;
      end
      errors[c] = 0;
      first_error[c] = -1;
    end
    if (shifts >= MOST_SHIFTS) begin
      $display("BENCH ERROR %0d shifts needed, the bench holds %0d", shifts, MOST_SHIFTS);
      $finish;
    end

    // Build each chain's pattern from a random head of its own and then runs of growing length
    // The runs keep few flops toggling in a cycle, which sets the run time of a zero-delay gate
    // simulation, and their lengths differ, so that no shift count but the right one fits.
    for (c = 0; c < chain_count; c = c + 1) begin
      lfsr = 32'h1D872B41 ^ (c * 32'h9E3779B9);
      run = 1;
      run_left = 1 + c;
      for (n = 0; n < shifts; n = n + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        if (n < HEAD) begin
          pattern[c * MOST_SHIFTS + n] = lfsr[0];
        end else begin
          pattern[c * MOST_SHIFTS + n] = run[0];
          run_left = run_left - 1;
          if (run_left == 0) begin
            run = run + 1;
            run_left = run;
          end
        end
      end
    end
    $display("shifting %0d cycles on each clock", shifts);
    $fflush;
    ready = 1'b1;
  end

  // Compare the scan outputs of one clock's chains after n shifts, then present input bit n
  task step;
    input integer clock;
    input integer n;
    integer c;
    reg expected;
    begin
      for (c = 0; c < chain_count; c = c + 1) begin
        if (active[c] && clock_of[c] == clock) begin
          seen[c * MOST_SHIFTS + n] = scan_out[c];
          if (n >= length[c]) begin
            expected = pattern[c * MOST_SHIFTS + n - length[c]] ^ length[c][0];
            if (scan_out[c] !== expected) begin
              if (errors[c] == 0) begin
                first_error[c] = n;
              end
              errors[c] = errors[c] + 1;
            end
          end
          if (n < shifts) begin
            scan_in[c] = pattern[c * MOST_SHIFTS + n];
          end
        end
      end
    end
  endtask

  initial begin : core_side
    integer n;
    wait (ready);
    step(0, 0);
    for (n = 1; n <= shifts; n = n + 1) begin
      @(negedge core_clk);
      step(0, n);
      if (n % 512 == 0) begin
        $display("core_clk: %0d shifts", n);
        $fflush;
      end
    end
    finished[0] = 1'b1;
  end

  initial begin : ppi_side
    integer n;
    wait (ready);
    step(1, 0);
    for (n = 1; n <= shifts; n = n + 1) begin
      @(negedge ppi_clk);
      step(1, n);
    end
    finished[1] = 1'b1;
  end

  initial begin : reg_side
    integer n;
    wait (ready);
    step(2, 0);
    for (n = 1; n <= shifts; n = n + 1) begin
      @(negedge reg_clk);
      step(2, n);
    end
    finished[2] = 1'b1;
  end

  // Find the shift count and polarity at which a failed chain's output follows its input
  task diagnose;
    input integer c;
    integer delay;
    integer polarity;
    integer k;
    integer fits;
    integer found_delay;
    integer found_polarity;
    begin
      found_delay = -1;
      found_polarity = 0;
      for (delay = 0; delay + 32 <= shifts && found_delay < 0; delay = delay + 1) begin
        for (polarity = 0; polarity < 2 && found_delay < 0; polarity = polarity + 1) begin
          fits = 1;
          for (k = delay; k <= shifts && fits; k = k + 1) begin
            if (seen[c * MOST_SHIFTS + k] !== (pattern[c * MOST_SHIFTS + k - delay] ^ polarity)) begin
              fits = 0;
            end
          end
          if (fits) begin
            found_delay = delay;
            found_polarity = polarity;
          end
        end
      end
      if (found_delay < 0) begin
        $display("  chain %0d: the pattern does not come out at any shift count", c);
      end else begin
        $display("  chain %0d: the pattern comes out after %0d shifts, %0s", c, found_delay,
          found_polarity ? "inverted" : "true");
      end
    end
  endtask

  // Report each chain
  integer passed;
  integer failed;
  initial begin
    wait (finished == 3'b111);
    passed = 0;
    failed = 0;
    for (c = 0; c < chain_count; c = c + 1) begin
      if (!active[c]) begin
      end else if (errors[c] == 0) begin
        $display("chain %0d: %0d flops, pattern seen", c, length[c]);
        passed = passed + 1;
      end else begin
        $display("chain %0d: %0d flops, pattern not seen (%0d of %0d bits wrong, first after %0d shifts, expected %0s)",
          c, length[c], errors[c], shifts - length[c] + 1, first_error[c], length[c][0] ? "inverted" : "true");
        diagnose(c);
        failed = failed + 1;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

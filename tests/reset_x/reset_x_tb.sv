// Reset from an unknown state
`timescale 1ns / 1ps
module reset_x_tb;

  localparam real CORE_PERIOD = 1.111;
  localparam real PPI_PERIOD = 3.5556;
  localparam real REG_PERIOD = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 100;

  // clocks
  logic core_clk = 1'b0;
  logic ppi_clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(PPI_PERIOD / 2.0) ppi_clk = ~ppi_clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // resets, and the planted fault that leaves core_rst_n high
  logic core_rst_n = 1'b0;
  logic pt_rst_n = 1'b0;
  logic ppi_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  bit no_core_reset;

  initial begin
    no_core_reset = $test$plusargs("no_core_reset");
    core_rst_n = no_core_reset;
  end

  // idle inputs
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
  wire [7:0] scan_out;

  cocoara_dsi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pt_rst_n(pt_rst_n),
    .ppi_clk(ppi_clk),
    .ppi_rst_n(ppi_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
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
    .te0(1'b0),
    .te1(1'b0),
    .csr_req(1'b0),
    .csr_write(1'b0),
    .csr_addr(12'd0),
    .csr_wdata(32'd0),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // phases: 0 before the last 8 reset cycles, 1 in them, 2 after the release
  int phase = 0;

  // Control outputs: unknown bits seen after the release, and bits other than 0 late in the reset
  localparam int CONTROLS = 11;
  string control_name [CONTROLS] = '{"cmp_ready", "isp_ready", "fab_valid", "ppi0_hs_req", "ppi0_clk_req",
    "ppi0_byte_valid", "ppi1_hs_req", "ppi1_clk_req", "ppi1_byte_valid", "csr_ack", "csr_irq"};
  // 1 where the interface gives the output as 0 from the assertion of its reset
  bit control_low_in_reset [CONTROLS] = '{1, 1, 1, 1, 1, 0, 1, 1, 0, 1, 1};
  int control_unknown [CONTROLS];
  int control_unknown_first [CONTROLS];
  int control_high_in_reset [CONTROLS];
  int control_samples [CONTROLS];

  function automatic logic [7:0] control_value(int index);
    case (index)
      0: control_value = {6'd0, cmp_ready};
      1: control_value = {7'd0, isp_ready};
      2: control_value = {7'd0, fab_valid};
      3: control_value = {7'd0, ppi0_hs_req};
      4: control_value = {7'd0, ppi0_clk_req};
      5: control_value = ppi0_byte_valid;
      6: control_value = {7'd0, ppi1_hs_req};
      7: control_value = {7'd0, ppi1_clk_req};
      8: control_value = ppi1_byte_valid;
      9: control_value = {7'd0, csr_ack};
      default: control_value = {7'd0, csr_irq};
    endcase
  endfunction

  // Sample one domain's control outputs at its clock edge
  task automatic sample_controls(int first, int last);
    logic [7:0] value;
    for (int index = first; index <= last; index++) begin
      value = control_value(index);
      if (phase == 1 && control_low_in_reset[index] && value !== 8'd0) begin
        control_high_in_reset[index]++;
      end
      if (phase == 2) begin
        control_samples[index]++;
        if ($isunknown(value)) begin
          if (control_unknown[index] == 0) begin
            control_unknown_first[index] = control_samples[index];
          end
          control_unknown[index]++;
        end
      end
    end
  endtask

  // Data outputs: unknown while qualified is a failure, unknown while idle is allowed and counted
  localparam int DATA = 5;
  string data_name [DATA] = '{"fab_data, fab_be", "ppi0_data", "ppi1_data", "csr_rdata", "scan_out"};
  string data_rule [DATA] = '{"valid only with fab_valid", "valid bytes only with ppi0_hs_req and ppi0_byte_valid",
    "valid bytes only with ppi1_hs_req and ppi1_byte_valid", "valid only with csr_ack",
    "no functional information"};
  int data_bad [DATA];
  int data_idle_unknown [DATA];

  function automatic bit lanes_unknown(logic [63:0] data, logic [7:0] byte_valid);
    lanes_unknown = 1'b0;
    for (int lane_byte = 0; lane_byte < 8; lane_byte++) begin
      if (byte_valid[lane_byte] === 1'b1 && $isunknown(data[8 * lane_byte +: 8])) begin
        lanes_unknown = 1'b1;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    sample_controls(0, 2);
    if (phase == 2) begin
      if (fab_valid === 1'b1 && $isunknown({fab_data, fab_be})) data_bad[0]++;
      if (fab_valid !== 1'b1 && $isunknown({fab_data, fab_be})) data_idle_unknown[0]++;
    end
  end

  always @(posedge ppi_clk) begin
    sample_controls(3, 8);
    if (phase == 2) begin
      if (ppi0_hs_req === 1'b1 && lanes_unknown(ppi0_data, ppi0_byte_valid)) data_bad[1]++;
      if (ppi0_hs_req !== 1'b1 && $isunknown(ppi0_data)) data_idle_unknown[1]++;
      if (ppi1_hs_req === 1'b1 && lanes_unknown(ppi1_data, ppi1_byte_valid)) data_bad[2]++;
      if (ppi1_hs_req !== 1'b1 && $isunknown(ppi1_data)) data_idle_unknown[2]++;
    end
  end

  always @(posedge reg_clk) begin
    sample_controls(9, 10);
    if (phase == 2) begin
      if (csr_ack === 1'b1 && $isunknown(csr_rdata)) data_bad[3]++;
      if (csr_ack !== 1'b1 && $isunknown(csr_rdata)) data_idle_unknown[3]++;
      if ($isunknown(scan_out)) data_idle_unknown[4]++;
    end
  end

  // Reset for 16 cycles of the slowest clock, release, and run 100 cycles of it
  int passed = 0;
  int failed = 0;
  initial begin
    $display("resets %0s asserted for %0d reg_clk cycles", no_core_reset ? "but core_rst_n" : "all",
      RESET_CYCLES);
    repeat (RESET_CYCLES / 2) @(negedge reg_clk);
    phase = 1;
    repeat (RESET_CYCLES / 2) @(negedge reg_clk);
    #(REG_PERIOD / 4.0);
    core_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    ppi_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    phase = 2;
    $display("resets released at %0t, running %0d reg_clk cycles with idle inputs", $time, RUN_CYCLES);
    repeat (RUN_CYCLES / 2) @(posedge reg_clk);
    $display("%0d cycles after the release", RUN_CYCLES / 2);
    repeat (RUN_CYCLES / 2) @(posedge reg_clk);

    for (int index = 0; index < CONTROLS; index++) begin
      if (control_samples[index] == 0) begin
        $display("FAIL %0s: never sampled", control_name[index]);
        failed++;
      end else if (control_unknown[index] == 0) begin
        $display("pass %0s: known in all %0d cycles after the release", control_name[index],
          control_samples[index]);
        passed++;
      end else begin
        $display("FAIL %0s: unknown in %0d of %0d cycles after the release, first in cycle %0d, last value %b",
          control_name[index], control_unknown[index], control_samples[index], control_unknown_first[index],
          control_value(index));
        failed++;
      end
      if (control_low_in_reset[index]) begin
        if (control_high_in_reset[index] == 0) begin
          $display("pass %0s: 0 in the last %0d reset cycles", control_name[index], RESET_CYCLES / 2);
          passed++;
        end else begin
          $display("FAIL %0s: other than 0 in %0d samples of the last %0d reset cycles", control_name[index],
            control_high_in_reset[index], RESET_CYCLES / 2);
          failed++;
        end
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_bad[index] == 0) begin
        $display("pass %0s: known wherever valid (%0s), unknown in %0d idle cycles", data_name[index],
          data_rule[index], data_idle_unknown[index]);
        passed++;
      end else begin
        $display("FAIL %0s: unknown in %0d cycles where valid", data_name[index], data_bad[index]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

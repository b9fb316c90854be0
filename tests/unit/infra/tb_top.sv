// Top-level register path test
`timescale 1ps / 1ps

module tb_top;

  localparam int CORE_PERIOD = 1111;
  localparam int PPI_PERIOD = 3556;
  localparam int REG_PERIOD = 10000;

  logic core_clk = 1'b0;
  logic ppi_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pt_rst_n = 1'b0;
  logic ppi_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = 12'd0;
  logic [31:0] csr_wdata = 32'd0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_irq;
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
  wire [7:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(PPI_PERIOD / 2) ppi_clk = !ppi_clk;
  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

  cocoara_dsi #(.SLOTS(16)) dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .pt_rst_n(pt_rst_n),
    .ppi_clk(ppi_clk), .ppi_rst_n(ppi_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .cmp_data(128'd0), .cmp_link(1'b0), .cmp_last(1'b0), .cmp_valid(1'b0), .cmp_ready(cmp_ready),
    .isp_data(256'd0), .isp_be(32'd0), .isp_valid(1'b0), .isp_ready(isp_ready),
    .fab_data(fab_data), .fab_be(fab_be), .fab_valid(fab_valid), .fab_ready(1'b1),
    .ppi0_data(ppi0_data), .ppi0_byte_valid(ppi0_byte_valid), .ppi0_hs_req(ppi0_hs_req),
    .ppi0_hs_ready(1'b1), .ppi0_clk_req(ppi0_clk_req),
    .ppi1_data(ppi1_data), .ppi1_byte_valid(ppi1_byte_valid), .ppi1_hs_req(ppi1_hs_req),
    .ppi1_hs_ready(1'b1), .ppi1_clk_req(ppi1_clk_req),
    .te0(1'b0), .te1(1'b0),
    .csr_req(csr_req), .csr_write(csr_write), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack), .csr_rdata(csr_rdata), .csr_irq(csr_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] result);
    int cycles;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= is_write;
    csr_addr <= address;
    csr_wdata <= data;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (!csr_ack && cycles < 100);
    if (!csr_ack) fail($sformatf("no acknowledge for %h", address));
    result = csr_rdata;
    csr_req <= 1'b0;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  logic [31:0] unused;
  logic [31:0] value;

  initial begin
    $display("top: reset");
    repeat (10) @(posedge reg_clk);
    core_rst_n = 1'b1;
    pt_rst_n = 1'b1;
    ppi_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);

    $display("top: control outputs known after reset");
    if ((^{cmp_ready, isp_ready, fab_valid, ppi0_hs_req, ppi0_clk_req, ppi1_hs_req, ppi1_clk_req, csr_ack, csr_irq, scan_out}) === 1'bx) begin
      fail($sformatf("a control output is unknown after reset: cmp_ready %b, isp_ready %b, fab_valid %b, ppi0 %b%b, ppi1 %b%b, csr_ack %b, csr_irq %b",
                     cmp_ready, isp_ready, fab_valid, ppi0_hs_req, ppi0_clk_req, ppi1_hs_req, ppi1_clk_req, csr_ack, csr_irq));
    end

    $display("top: register reads through the port");
    expect_reg(12'h000, 32'h44534901, "ID");
    expect_reg(12'h014, 32'd16, "SLOTS");
    expect_reg(12'h100, 32'd1812, "LINES0");
    expect_reg(12'h198, 32'h7F772D2C, "OPCODES1");

    $display("top: descriptor push and error interrupt");
    access(1'b1, 12'h010, 32'h0000_00C0, unused);
    access(1'b1, 12'h19C, {7'd0, 9'd8, 7'd0, 9'd4}, unused);
    access(1'b1, 12'h1A0, {1'b0, 4'd0, 11'd4, 5'd0, 11'd100}, unused);
    // The scheduler may already have loaded the descriptor into a slot.
    access(1'b0, 12'h1A4, 32'd0, value);
    if (value[31:16] !== 16'd1 || value[6:0] > 7'd1) fail($sformatf("RECT_STATUS1 reads %h after one push", value));
    if (csr_irq !== 1'b0) fail("csr_irq high without an error");
    access(1'b1, 12'h1A0, {1'b0, 4'd0, 11'd0, 5'd0, 11'd100}, unused);
    repeat (4) @(posedge reg_clk);
    if (csr_irq !== 1'b1) fail("csr_irq low after a rejected descriptor");
    expect_reg(12'h00C, 32'h0000_0080, "IRQ_STATUS");
    access(1'b1, 12'h00C, 32'h0000_0080, unused);
    repeat (4) @(posedge reg_clk);
    if (csr_irq !== 1'b0) fail("csr_irq high after the clear");

    if (errors != 0) begin
      $fatal(1, "top: FAIL with %0d errors", errors);
    end
    $display("top: PASS");
    $finish;
  end

endmodule

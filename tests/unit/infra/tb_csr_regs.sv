// Register file test
`timescale 1ps / 1ps

module tb_csr_regs;

  localparam int PERIOD = 1111;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic req = 1'b0;
  logic write = 1'b0;
  logic [11:0] addr = 12'd0;
  logic [31:0] wdata = 32'd0;
  wire ack;
  wire [31:0] rdata;
  wire irq;
  wire [1:0] te_sync_en;
  wire [11:0] lines0, lines1, te_line0, te_line1, te_window0, te_window1, margin_base0, margin_base1;
  wire [15:0] line_time0, line_time1, latency0, latency1;
  wire [3:0] drift_shift0, drift_shift1;
  wire [31:0] opcodes0, opcodes1;
  wire rect_push;
  wire rect_push_link;
  wire [63:0] rect_push_desc;
  logic [1:0] rect_full = 2'b00;
  logic [6:0] rect_level0 = 7'd0;
  logic [6:0] rect_level1 = 7'd0;
  wire [1:0] dcs_push;
  wire [31:0] dcs_wdata;
  logic [8:0] dcs_level0 = 9'd0;
  logic [8:0] dcs_level1 = 9'd0;
  logic [1:0] dcs_full = 2'b00;
  logic [1:0] te_valid = 2'b00;
  logic [11:0] estimate0 = 12'd0;
  logic [11:0] estimate1 = 12'd0;
  logic [11:0] lines_since_te0 = 12'd0;
  logic [11:0] lines_since_te1 = 12'd0;
  logic [1:0] te_glitch = 2'b00;
  logic [1:0] te_missing = 2'b00;
  logic [1:0] cmp_last_err = 2'b00;
  logic [1:0] row_sent = 2'b00;
  logic [4:0] slots_used0 = 5'd0;
  logic [4:0] slots_used1 = 5'd0;

  always #(PERIOD / 2) clk = !clk;

  csr_regs #(.SLOTS(16)) dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .req(req), .write(write), .addr(addr), .wdata(wdata), .ack(ack), .rdata(rdata), .irq(irq),
    .te_sync_en(te_sync_en), .lines0(lines0), .lines1(lines1), .line_time0(line_time0), .line_time1(line_time1),
    .te_line0(te_line0), .te_line1(te_line1), .te_window0(te_window0), .te_window1(te_window1),
    .margin_base0(margin_base0), .margin_base1(margin_base1), .drift_shift0(drift_shift0), .drift_shift1(drift_shift1),
    .latency0(latency0), .latency1(latency1), .opcodes0(opcodes0), .opcodes1(opcodes1),
    .rect_push(rect_push), .rect_push_link(rect_push_link), .rect_push_desc(rect_push_desc),
    .rect_full(rect_full), .rect_level0(rect_level0), .rect_level1(rect_level1),
    .dcs_push(dcs_push), .dcs_wdata(dcs_wdata), .dcs_level0(dcs_level0), .dcs_level1(dcs_level1), .dcs_full(dcs_full),
    .te_valid(te_valid), .estimate0(estimate0), .estimate1(estimate1),
    .lines_since_te0(lines_since_te0), .lines_since_te1(lines_since_te1),
    .te_glitch(te_glitch), .te_missing(te_missing), .cmp_last_err(cmp_last_err), .row_sent(row_sent),
    .slots_used0(slots_used0), .slots_used1(slots_used1)
  );

  int errors = 0;
  int rect_pushes = 0;
  int dcs_pushes[2] = '{0, 0};
  logic [63:0] last_desc;
  logic last_link;
  logic [31:0] last_dcs_word;

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // watch the queue pushes
  always @(posedge clk) begin
    if (rect_push) begin
      rect_pushes++;
      last_desc = rect_push_desc;
      last_link = rect_push_link;
    end
    for (int n = 0; n < 2; n++) begin
      if (dcs_push[n]) begin
        dcs_pushes[n]++;
        last_dcs_word = dcs_wdata;
      end
    end
  end

  task automatic access(input bit is_write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] result);
    int cycles;
    @(negedge clk);
    req = 1'b1;
    write = is_write;
    addr = address;
    wdata = data;
    @(negedge clk);
    req = 1'b0;
    addr = 12'hxxx;
    wdata = 32'hxxxxxxxx;
    cycles = 0;
    while (!ack) begin
      @(negedge clk);
      cycles++;
      if (cycles > 10) begin
        fail($sformatf("no acknowledge for %h", address));
        break;
      end
    end
    result = rdata;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
    @(negedge clk);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", name, address, value, expected));
    end
  endtask

  task automatic pulse(ref logic [1:0] signal, input logic [1:0] value);
    @(negedge clk);
    signal = value;
    @(negedge clk);
    signal = 2'b00;
  endtask

  int n;
  logic [11:0] base;
  logic [31:0] value;

  initial begin
    $display("regs: reset");
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    $display("regs: reset values");
    expect_reg(12'h000, 32'h44534901, "ID");
    expect_reg(12'h004, 32'd0, "CTRL");
    expect_reg(12'h008, 32'd0, "STATUS");
    expect_reg(12'h00C, 32'd0, "IRQ_STATUS");
    expect_reg(12'h010, 32'd0, "IRQ_ENABLE");
    expect_reg(12'h014, 32'd16, "SLOTS");
    for (n = 0; n < 2; n++) begin
      base = 12'h100 + 12'h080 * n;
      expect_reg(base + 12'h00, 32'd1812, "LINES");
      expect_reg(base + 12'h04, 32'd4000, "LINE_TIME");
      expect_reg(base + 12'h08, 32'd0, "TE_LINE");
      expect_reg(base + 12'h0C, 32'd16, "TE_WINDOW");
      expect_reg(base + 12'h10, 32'h00070008, "MARGIN");
      expect_reg(base + 12'h14, 32'd256, "LATENCY");
      expect_reg(base + 12'h18, 32'h7F772D2C, "OPCODES");
      expect_reg(base + 12'h1C, 32'd0, "RECT_LO");
      expect_reg(base + 12'h20, 32'd0, "RECT_HI");
      expect_reg(base + 12'h24, 32'd0, "RECT_STATUS");
      expect_reg(base + 12'h28, 32'd0, "DCS_DATA");
      expect_reg(base + 12'h2C, 32'd0, "DCS_STATUS");
      expect_reg(base + 12'h30, 32'd0, "ROWS_SENT");
      expect_reg(base + 12'h34, 32'd0, "TRACK");
    end
    if (te_sync_en !== 2'b00 || lines0 !== 12'd1812 || lines1 !== 12'd1812 || line_time0 !== 16'd4000 ||
        te_window1 !== 12'd16 || margin_base0 !== 12'd8 || drift_shift1 !== 4'd7 || latency0 !== 16'd256 ||
        opcodes1 !== 32'h7F772D2C || te_line0 !== 12'd0) begin
      fail("configuration outputs differ from the reset values");
    end

    $display("regs: unmapped addresses");
    expect_reg(12'h018, 32'd0, "unmapped 0x018");
    expect_reg(12'h0FC, 32'd0, "unmapped 0x0FC");
    expect_reg(12'h138, 32'd0, "unmapped 0x138");
    expect_reg(12'h1FC, 32'd0, "unmapped 0x1FC");
    expect_reg(12'h200, 32'd0, "unmapped 0x200");
    expect_reg(12'hF00, 32'd0, "unmapped 0xF00");
    write_reg(12'h200, 32'hFFFFFFFF);
    write_reg(12'h000, 32'hFFFFFFFF);
    write_reg(12'h014, 32'hFFFFFFFF);
    expect_reg(12'h000, 32'h44534901, "ID after a write");
    expect_reg(12'h014, 32'd16, "SLOTS after a write");

    $display("regs: write and read back, reserved bits");
    write_reg(12'h004, 32'hFFFFFFFF);
    expect_reg(12'h004, 32'h3, "CTRL");
    write_reg(12'h010, 32'hFFFFFFFF);
    expect_reg(12'h010, 32'h3FF, "IRQ_ENABLE");
    for (n = 0; n < 2; n++) begin
      base = 12'h100 + 12'h080 * n;
      write_reg(base + 12'h00, 32'hFFFF_F000 | (12'd100 + n));
      write_reg(base + 12'h04, 32'hABCD_0000 | (16'd1234 + n));
      write_reg(base + 12'h08, 32'hFFFF_F000 | (12'd50 + n));
      write_reg(base + 12'h0C, 32'hFFFF_F000 | (12'd9 + n));
      write_reg(base + 12'h10, 32'hFFF3_F123 + n);
      write_reg(base + 12'h14, 32'h5555_0000 | (16'd777 + n));
      write_reg(base + 12'h18, 32'h3A2B_3C2C + n);
      write_reg(base + 12'h1C, 32'hFFFF_FFFF);
    end
    for (n = 0; n < 2; n++) begin
      base = 12'h100 + 12'h080 * n;
      expect_reg(base + 12'h00, 12'd100 + n, "LINES");
      expect_reg(base + 12'h04, 16'd1234 + n, "LINE_TIME");
      expect_reg(base + 12'h08, 12'd50 + n, "TE_LINE");
      expect_reg(base + 12'h0C, 12'd9 + n, "TE_WINDOW");
      expect_reg(base + 12'h10, 32'h0003_0123 + n, "MARGIN");
      expect_reg(base + 12'h14, 16'd777 + n, "LATENCY");
      expect_reg(base + 12'h18, 32'h3A2B_3C2C + n, "OPCODES");
      expect_reg(base + 12'h1C, 32'h01FF_01FF, "RECT_LO");
    end
    if (te_sync_en !== 2'b11 || lines1 !== 12'd101 || line_time0 !== 16'd1234 || te_line1 !== 12'd51 ||
        te_window0 !== 12'd9 || margin_base1 !== 12'h124 || drift_shift0 !== 4'd3 || latency1 !== 16'd778 ||
        opcodes0 !== 32'h3A2B3C2C) begin
      fail("configuration outputs differ from the written values");
    end

    $display("regs: interrupt status, enable and W1C");
    write_reg(12'h010, 32'd0);
    pulse(cmp_last_err, 2'b10);
    pulse(te_missing, 2'b01);
    pulse(te_glitch, 2'b11);
    expect_reg(12'h00C, 32'h0000_0036, "IRQ_STATUS after events");
    repeat (3) @(negedge clk);
    if (irq !== 1'b0) fail("irq high with no enable");
    write_reg(12'h010, 32'h0000_0004);
    repeat (3) @(negedge clk);
    if (irq !== 1'b1) fail("irq low with an enabled bit set");
    write_reg(12'h00C, 32'h0000_0004);
    repeat (3) @(negedge clk);
    if (irq !== 1'b0) fail("irq high after the enabled bit was cleared");
    expect_reg(12'h00C, 32'h0000_0032, "IRQ_STATUS after W1C");

    // a TE glitch on link 0 arrives in the cycle of the clearing write
    @(negedge clk);
    req = 1'b1;
    write = 1'b1;
    addr = 12'h00C;
    wdata = 32'h0000_03FF;
    @(negedge clk);
    req = 1'b0;
    te_glitch = 2'b01;
    @(negedge clk);
    te_glitch = 2'b00;
    while (!ack) @(negedge clk);
    expect_reg(12'h00C, 32'h0000_0010, "IRQ_STATUS after an event met its clear");
    write_reg(12'h00C, 32'h0000_0010);
    expect_reg(12'h00C, 32'h0000_0000, "IRQ_STATUS cleared");

    $display("regs: descriptor checks and pushes");
    write_reg(12'h010, 32'h0000_00C0);
    // X = 10, W = 262 reaches 272 exactly, Y = 1000, H = 812 reaches 1812 exactly
    write_reg(12'h11C, {7'd0, 9'd262, 7'd0, 9'd10});
    write_reg(12'h120, {1'b1, 4'd0, 11'd812, 5'd0, 11'd1000});
    if (rect_pushes != 1 || last_link !== 1'b0 || last_desc !== {1'b1, 4'd0, 11'd812, 5'd0, 11'd1000, 7'd0, 9'd262, 7'd0, 9'd10}) begin
      fail($sformatf("valid descriptor not pushed as expected: %0d pushes, %h", rect_pushes, last_desc));
    end
    expect_reg(12'h11C, {7'd0, 9'd262, 7'd0, 9'd10}, "RECT_LO kept after a push");
    expect_reg(12'h124, 32'h0001_0000, "RECT_STATUS push count");
    expect_reg(12'h00C, 32'd0, "IRQ_STATUS after a valid push");
    // X + W = 273
    write_reg(12'h11C, {7'd0, 9'd263, 7'd0, 9'd10});
    write_reg(12'h120, {1'b0, 4'd0, 11'd1, 5'd0, 11'd0});
    // W = 0
    write_reg(12'h11C, {7'd0, 9'd0, 7'd0, 9'd10});
    write_reg(12'h120, {1'b0, 4'd0, 11'd1, 5'd0, 11'd0});
    // H = 0
    write_reg(12'h11C, {7'd0, 9'd1, 7'd0, 9'd0});
    write_reg(12'h120, {1'b0, 4'd0, 11'd0, 5'd0, 11'd0});
    // Y + H = 1813
    write_reg(12'h120, {1'b0, 4'd0, 11'd813, 5'd0, 11'd1000});
    if (rect_pushes != 1) fail("an invalid descriptor was pushed");
    expect_reg(12'h00C, 32'h0000_0040, "RECT_ERR0 after rejects");
    expect_reg(12'h124, 32'h0001_0000, "RECT_STATUS count after rejects");
    repeat (3) @(negedge clk);
    if (irq !== 1'b1) fail("irq low with RECT_ERR0 enabled");
    write_reg(12'h00C, 32'h0000_0040);
    // link 1, full queue, then room again
    rect_level1 = 7'd64;
    rect_full = 2'b10;
    write_reg(12'h19C, {7'd0, 9'd272, 7'd0, 9'd0});
    write_reg(12'h1A0, {1'b0, 4'd0, 11'd1812, 5'd0, 11'd0});
    if (rect_pushes != 1) fail("a descriptor was pushed into a full queue");
    expect_reg(12'h00C, 32'h0000_0080, "RECT_ERR1 after a full drop");
    expect_reg(12'h1A4, 32'h0000_0040, "RECT_STATUS level 64 and no count");
    rect_full = 2'b00;
    rect_level1 = 7'd63;
    write_reg(12'h1A0, {1'b0, 4'd0, 11'd1812, 5'd0, 11'd0});
    if (rect_pushes != 2 || last_link !== 1'b1) fail("link 1 descriptor not pushed");
    expect_reg(12'h1A4, 32'h0001_003F, "RECT_STATUS link 1");
    write_reg(12'h00C, 32'h0000_00FF);

    $display("regs: DCS pushes");
    write_reg(12'h128, 32'hC0DE_0001);
    write_reg(12'h1A8, 32'hC0DE_0002);
    if (dcs_pushes[0] != 1 || dcs_pushes[1] != 1 || last_dcs_word !== 32'hC0DE_0002) fail("DCS words not pushed");
    dcs_full = 2'b01;
    dcs_level0 = 9'd256;
    write_reg(12'h128, 32'hC0DE_0003);
    if (dcs_pushes[0] != 1) fail("DCS word pushed into a full queue");
    expect_reg(12'h00C, 32'h0000_0100, "DCS_ERR0");
    expect_reg(12'h12C, 32'h0001_0100, "DCS_STATUS link 0");
    dcs_level1 = 9'd5;
    expect_reg(12'h1AC, 32'h0001_0005, "DCS_STATUS link 1");

    $display("regs: status inputs");
    te_valid = 2'b10;
    slots_used0 = 5'd15;
    slots_used1 = 5'd3;
    estimate0 = 12'd1811;
    lines_since_te0 = 12'd4095;
    estimate1 = 12'd7;
    lines_since_te1 = 12'd300;
    expect_reg(12'h008, 32'h0003_0F02, "STATUS");
    expect_reg(12'h134, 32'h0FFF_0713, "TRACK link 0");
    expect_reg(12'h1B4, 32'h012C_0007, "TRACK link 1");
    for (n = 0; n < 5; n++) begin
      pulse(row_sent, 2'b01);
    end
    pulse(row_sent, 2'b11);
    expect_reg(12'h130, 32'd6, "ROWS_SENT link 0");
    expect_reg(12'h1B0, 32'd1, "ROWS_SENT link 1");

    $display("regs: reset clears everything");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expect_reg(12'h004, 32'd0, "CTRL after reset");
    expect_reg(12'h00C, 32'd0, "IRQ_STATUS after reset");
    expect_reg(12'h124, 32'd0, "RECT_STATUS after reset");
    expect_reg(12'h130, 32'd0, "ROWS_SENT after reset");
    expect_reg(12'h100, 32'd1812, "LINES after reset");
    expect_reg(12'h198, 32'h7F772D2C, "OPCODES after reset");
    expect_reg(12'h19C, 32'd0, "RECT_LO after reset");

    if (errors != 0) begin
      $fatal(1, "regs: FAIL with %0d errors", errors);
    end
    $display("regs: PASS");
    $finish;
  end

endmodule

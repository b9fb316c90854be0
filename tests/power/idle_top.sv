// Idle power stimulus
`timescale 1ns/1ps

module idle_top;

  // register map
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_SLOTS = 12'h014;
  localparam int LINES = 'h00;
  localparam int LINE_TIME = 'h04;
  localparam int TE_LINE = 'h08;
  localparam int TE_WINDOW = 'h0C;
  localparam int MARGIN = 'h10;
  localparam int LATENCY = 'h14;
  localparam int OPCODES = 'h18;
  localparam int RECT_LO = 'h1C;
  localparam int RECT_HI = 'h20;
  localparam int TRACK = 'h34;
  localparam bit [31:0] OPCODES_RESET = 32'h7F772D2C;

  // panel and window
  // TE is held for 23 core cycles, the middle of the bench's random 6 to 40,
  // so that every run toggles the same way.
  localparam int FRAME_LINES = 40;
  localparam int TE_WIDTH_CYCLES = 23;
  localparam int WINDOW_CYCLES = 200000;
  localparam int FAULT_CYCLE = 20000;

  real core_period = 1.111;
  real ppi_period = 3.555;
  real reg_period = 10.0;
  string dump_file = "activity.saif";
  string fault = "";
  int line_cycles [2] = '{2000, 2100};
  int panel_start_line [2] = '{37, 36};
  bit [1:0] panel_run = 2'b00;
  bit window_open = 1'b0;
  int window_cycle = 0;
  int te_in_window [2] = '{0, 0};
  bit settings_ready = 1'b0;
  int errors = 0;
  string first_error = "";
  bit run_over = 1'b0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ppi_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pt_rst_n = 1'b0;
  logic ppi_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // composer and pass-through
  logic [127:0] cmp_data = '0;
  logic cmp_link = 1'b0;
  logic cmp_last = 1'b0;
  logic cmp_valid = 1'b0;
  wire [1:0] cmp_ready;
  logic [255:0] isp_data = '0;
  logic [31:0] isp_be = '0;
  logic isp_valid = 1'b0;
  wire isp_ready;
  wire [255:0] fab_data;
  wire [31:0] fab_be;
  wire fab_valid;
  logic fab_ready = 1'b1;

  // PPI links
  wire [63:0] ppi0_data;
  wire [7:0] ppi0_byte_valid;
  wire ppi0_hs_req;
  wire ppi0_clk_req;
  wire [63:0] ppi1_data;
  wire [7:0] ppi1_byte_valid;
  wire ppi1_hs_req;
  wire ppi1_clk_req;
  logic ppi0_hs_ready = 1'b0;
  logic ppi1_hs_ready = 1'b0;

  // tearing effect
  logic [1:0] te_pin = 2'b00;

  // register port
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire csr_irq;

  // test pins
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  cocoara_dsi dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pt_rst_n(pt_rst_n),
    .ppi_clk(ppi_clk),
    .ppi_rst_n(ppi_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .cmp_data(cmp_data),
    .cmp_link(cmp_link),
    .cmp_last(cmp_last),
    .cmp_valid(cmp_valid),
    .cmp_ready(cmp_ready),
    .isp_data(isp_data),
    .isp_be(isp_be),
    .isp_valid(isp_valid),
    .isp_ready(isp_ready),
    .fab_data(fab_data),
    .fab_be(fab_be),
    .fab_valid(fab_valid),
    .fab_ready(fab_ready),
    .ppi0_data(ppi0_data),
    .ppi0_byte_valid(ppi0_byte_valid),
    .ppi0_hs_req(ppi0_hs_req),
    .ppi0_hs_ready(ppi0_hs_ready),
    .ppi0_clk_req(ppi0_clk_req),
    .ppi1_data(ppi1_data),
    .ppi1_byte_valid(ppi1_byte_valid),
    .ppi1_hs_req(ppi1_hs_req),
    .ppi1_hs_ready(ppi1_hs_ready),
    .ppi1_clk_req(ppi1_clk_req),
    .te0(te_pin[0]),
    .te1(te_pin[1]),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_irq(csr_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic void note(string text);
    $display("%0.3f ns idle: %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    if (errors == 0) first_error = text;
    errors++;
    $display("%0.3f ns idle: ERROR %s", $realtime, text);
  endfunction

  function automatic bit [11:0] link_reg(int link, int offset);
    return 12'(256 + 128 * link + offset);
  endfunction

  // Read the settings
  initial begin : settings
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("fault=%s", fault));
    settings_ready = 1'b1;
  end

  // Run the clocks in the bench's phases
  initial begin : core_clock
    real high;
    wait (settings_ready);
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    #(0.31);
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin : ppi_clock
    real high;
    high = $floor(ppi_period * 500.0 + 0.5) / 1000.0;
    #(1.17);
    forever begin
      ppi_clk = 1'b1;
      #(high);
      ppi_clk = 1'b0;
      #(ppi_period - high);
    end
  end

  initial begin : reg_clock
    real high;
    high = $floor(reg_period * 500.0 + 0.5) / 1000.0;
    #(2.73);
    forever begin
      reg_clk = 1'b1;
      #(high);
      reg_clk = 1'b0;
      #(reg_period - high);
    end
  end

  // Pulse TE once a frame from the panel's start line on
  task automatic panel(int link);
    real line_ns;
    line_ns = line_cycles[link] * core_period;
    wait (panel_run[link]);
    #((FRAME_LINES - panel_start_line[link]) * line_ns);
    forever begin
      if (window_open) te_in_window[link]++;
      te_pin[link] = 1'b1;
      #(TE_WIDTH_CYCLES * core_period);
      te_pin[link] = 1'b0;
      #(FRAME_LINES * line_ns - TE_WIDTH_CYCLES * core_period);
    end
  endtask

  initial panel(0);
  initial panel(1);

  // Access a register with the four-phase handshake
  task automatic csr_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    int edges;
    @(posedge reg_clk);
    csr_req <= 1'b1;
    csr_write <= write;
    csr_addr <= addr;
    csr_wdata <= wdata;
    edges = 0;
    do begin
      @(posedge reg_clk);
      edges++;
    end while (csr_ack !== 1'b1 && edges < 2000);
    if (csr_ack !== 1'b1) fail($sformatf("no csr_ack for the access at 0x%03h", addr));
    rdata = csr_rdata;
    csr_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic csr_wr(bit [11:0] addr, bit [31:0] data);
    bit [31:0] unused;
    csr_access(1'b1, addr, data, unused);
  endtask

  task automatic csr_rd(bit [11:0] addr, output bit [31:0] data);
    csr_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic program_link(int link, int lines, int line_time, int te_line, int te_window,
                              int margin_base, int drift_shift, int latency, bit [31:0] opcodes);
    csr_wr(link_reg(link, LINES), lines);
    csr_wr(link_reg(link, LINE_TIME), line_time);
    csr_wr(link_reg(link, TE_LINE), te_line);
    csr_wr(link_reg(link, TE_WINDOW), te_window);
    csr_wr(link_reg(link, MARGIN), margin_base | drift_shift << 16);
    csr_wr(link_reg(link, LATENCY), latency);
    csr_wr(link_reg(link, OPCODES), opcodes);
  endtask

  // Check the idle ports at each core edge of the window
  // cmp_ready rises only for a reserved row, so an idle block holds it at 0.
  int hs_req_cycles = 0;
  int clk_req_cycles = 0;
  int fab_valid_cycles = 0;
  int cmp_ready_cycles = 0;
  int irq_cycles = 0;
  int csr_busy_cycles = 0;

  task automatic check_window_edge();
    if (ppi0_hs_req !== 1'b0 || ppi1_hs_req !== 1'b0) hs_req_cycles++;
    if (ppi0_clk_req !== 1'b0 || ppi1_clk_req !== 1'b0) clk_req_cycles++;
    if (fab_valid !== 1'b0) fab_valid_cycles++;
    if (cmp_ready !== 2'b00) cmp_ready_cycles++;
    if (csr_irq !== 1'b0) irq_cycles++;
    if (csr_req !== 1'b0 || csr_ack !== 1'b0) csr_busy_cycles++;
  endtask

  // Inject a fault inside the window on request
  initial begin : fault_injection
    wait (window_open && window_cycle >= FAULT_CYCLE);
    if (fault == "rect") begin
      note("fault: pushing one rectangle on link 0");
      csr_wr(link_reg(0, RECT_LO), 32'd0 | 32'd8 << 16);
      csr_wr(link_reg(0, RECT_HI), 32'd20 | 32'd2 << 16);
    end
    else if (fault == "isp") begin
      note("fault: offering one pass-through beat");
      @(negedge core_clk);
      isp_data = {8{32'hA5C3_0F96}};
      isp_be = '1;
      isp_valid = 1'b1;
      @(negedge core_clk);
      isp_valid = 1'b0;
    end
  end

  task automatic run_idle();
    bit [31:0] value;
    bit [31:0] track;
    real window_start;

    // Release the resets in the bench's order
    #(205.0);
    reg_rst_n = 1'b1;
    #(3.7);
    ppi_rst_n = 1'b1;
    #(1.3);
    core_rst_n = 1'b1;
    #(2.9);
    pt_rst_n = 1'b1;
    #(4 * reg_period);
    note("resets released");
    csr_rd(REG_SLOTS, value);
    note($sformatf("SLOTS reads %0d", value));

    // Program both links and start their panels
    for (int l = 0; l < 2; l++) begin
      program_link(l, FRAME_LINES, line_cycles[l], 0, 16, 8, 7, 256, OPCODES_RESET);
      panel_run[l] = 1'b1;
    end
    csr_wr(REG_IRQ_ENABLE, 32'h3FF);
    csr_wr(REG_CTRL, 32'h3);
    note("links programmed, IRQ_ENABLE 0x3FF, TE sync on");

    // Wait one frame of the slower panel for the trackers to lock
    repeat (FRAME_LINES * line_cycles[1]) @(posedge core_clk);

    // Check the lock and the interrupts before the window
    csr_rd(REG_STATUS, value);
    if (value[1:0] != 2'b11) fail($sformatf("STATUS 0x%08h, estimates not valid on both links", value));
    if (value[20:16] != 5'd0 || value[12:8] != 5'd0) fail($sformatf("STATUS 0x%08h shows slots in use", value));
    for (int l = 0; l < 2; l++) begin
      csr_rd(link_reg(l, TRACK), track);
      if (track[27:16] > 12'(FRAME_LINES)) begin
        fail($sformatf("link %0d TRACK 0x%08h, no TE accepted in the last frame", l, track));
      end
      note($sformatf("link %0d estimate line %0d, %0d lines since TE", l, track[11:0], track[27:16]));
    end
    csr_rd(REG_IRQ_STATUS, value);
    if (value != 32'h0) fail($sformatf("IRQ_STATUS 0x%08h before the window", value));
    note($sformatf("STATUS and IRQ_STATUS read, trackers locked"));

    // Let the register bridge settle before the window opens
    repeat (8) @(posedge reg_clk);

    // Open the dump for the window alone
    // $dumpon and $dumpoff do nothing in Verilator, so the dump opens here and
    // the run ends with the window. Its SAIF still counts the time before the
    // opening in DURATION and in each T0.
    @(posedge core_clk);
    $dumpfile(dump_file);
    $dumpvars(0, idle_top.dut);
    $dumpon;
    window_open = 1'b1;
    window_start = $realtime;
    note($sformatf("window opened at %0d ps, activity to %s", longint'(window_start * 1000.0), dump_file));

    for (window_cycle = 0; window_cycle < WINDOW_CYCLES; ) begin
      @(posedge core_clk);
      window_cycle++;
      check_window_edge();
      if (window_cycle % 50000 == 0) note($sformatf("%0d core cycles of the window", window_cycle));
    end
    $dumpoff;
    window_open = 1'b0;
    note("window closed");

    // Judge the window
    if (hs_req_cycles > 0) fail($sformatf("ppi hs_req high in %0d core cycles", hs_req_cycles));
    if (clk_req_cycles > 0) fail($sformatf("ppi clk_req high in %0d core cycles", clk_req_cycles));
    if (fab_valid_cycles > 0) fail($sformatf("fab_valid high in %0d core cycles", fab_valid_cycles));
    if (cmp_ready_cycles > 0) fail($sformatf("cmp_ready not 0 in %0d core cycles", cmp_ready_cycles));
    if (irq_cycles > 0) fail($sformatf("csr_irq high in %0d core cycles", irq_cycles));
    if (csr_busy_cycles > 0) fail($sformatf("register port busy in %0d core cycles", csr_busy_cycles));
    for (int l = 0; l < 2; l++) begin
      if (te_in_window[l] < 2) fail($sformatf("only %0d TE pulses on te%0d in the window", te_in_window[l], l));
    end
    note($sformatf("TE pulses in the window: %0d on te0, %0d on te1", te_in_window[0], te_in_window[1]));
    $display("FIGURE cycles %0d", window_cycle);
    run_over = 1'b1;
  endtask

  initial begin : main
    wait (settings_ready);
    if (!(core_period > 0.0)) begin
      fail($sformatf("core period %0.4f ns is not positive", core_period));
    end
    else if (fault != "" && fault != "rect" && fault != "isp") begin
      fail($sformatf("no fault named %s", fault));
    end
    else begin
      note($sformatf("core period %0.4f ns, byte clock %0.4f ns, register clock %0.4f ns", core_period, ppi_period,
                     reg_period));
      run_idle();
    end
    $finish;
  end

  // The verdict comes last, after the simulator's own line for $finish.
  final begin
    if (run_over && errors == 0) begin
      $display("BENCH PASS");
    end
    else if (run_over) begin
      $display("BENCH FAIL: %s (%0d errors)", first_error, errors);
    end
    else begin
      $display("BENCH FAIL: %s (%0d errors, run not completed)", first_error, errors);
    end
  end

endmodule

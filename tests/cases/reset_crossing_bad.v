// Link reset in a counter's next state
module cocoara_dsi(core_clk, ppi_rst_n, test_mode, report, ppi0_hs_req, done_out);
  input core_clk;
  input ppi_rst_n;
  input test_mode;
  input report;
  output ppi0_hs_req;
  output [1:0] done_out;
  wire one;
  wire zero;
  wire capture_n;
  wire capture;
  wire settled_n;
  wire test_term_n;
  wire link_rst_n;
  wire link_rst;
  wire link_rst_core;
  wire link_rst_core_n;
  wire issued_count;
  wire issued_n;
  wire issued_next;
  wire count;
  wire done_low;
  wire carry;
  wire [1:0] done_n;
  wire [1:0] done_next;
  wire gate_enable;
  wire report_clk;
  wire sent_slot_n;
  wire sent_slot;

  TIEHIx1_ASAP7_75t_R tie_high (
    .H(one)
  );
  TIELOx1_ASAP7_75t_R tie_low (
    .L(zero)
  );

  // synchronizer, cleared by the pin
  DFFASRHQNx1_ASAP7_75t_R \u_link_reset.capture$_DFF_PN0_  (
    .QN(capture_n),
    .CLK(core_clk),
    .D(one),
    .RESETN(ppi_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R capture_inverter (
    .Y(capture),
    .A(capture_n)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_link_reset.settled$_DFF_PN0_  (
    .QN(settled_n),
    .CLK(core_clk),
    .D(capture),
    .RESETN(ppi_rst_n),
    .SETN(one)
  );
  NAND2xp5_ASAP7_75t_R test_term (
    .Y(test_term_n),
    .A(test_mode),
    .B(ppi_rst_n)
  );
  NAND2xp5_ASAP7_75t_R link_output (
    .Y(link_rst_n),
    .A(settled_n),
    .B(test_term_n)
  );

  // re-timed copy and a count that takes it
  DFFHQNx1_ASAP7_75t_R \u_packetizer0.link_rst_core_n$_DFF_P_  (
    .QN(link_rst_core),
    .CLK(core_clk),
    .D(link_rst_n)
  );
  INVx1_ASAP7_75t_R core_inverter (
    .Y(link_rst_core_n),
    .A(link_rst_core)
  );
  AND2x2_ASAP7_75t_R issued_gate (
    .Y(issued_count),
    .A(report),
    .B(link_rst_core_n)
  );
  XNOR2xp5_ASAP7_75t_R issued_sum (
    .Y(issued_next),
    .A(issued_n),
    .B(issued_count)
  );
  DFFHQNx1_ASAP7_75t_R \u_packetizer0.issued$_DFF_P_  (
    .QN(issued_n),
    .CLK(core_clk),
    .D(issued_next)
  );

  // count of reports, its next state gated by the asynchronous copy
  AND2x2_ASAP7_75t_R count_gate (
    .Y(count),
    .A(report),
    .B(link_rst_n)
  );
  XNOR2xp5_ASAP7_75t_R done_sum_low (
    .Y(done_next[0]),
    .A(done_n[0]),
    .B(count)
  );
  INVx1_ASAP7_75t_R done_inverter (
    .Y(done_low),
    .A(done_n[0])
  );
  AND2x2_ASAP7_75t_R done_carry (
    .Y(carry),
    .A(done_low),
    .B(count)
  );
  XNOR2xp5_ASAP7_75t_R done_sum_high (
    .Y(done_next[1]),
    .A(done_n[1]),
    .B(carry)
  );
  DFFHQNx1_ASAP7_75t_R \u_packetizer0.done[0]$_DFF_P_  (
    .QN(done_n[0]),
    .CLK(core_clk),
    .D(done_next[0])
  );
  DFFHQNx1_ASAP7_75t_R \u_packetizer0.done[1]$_DFF_P_  (
    .QN(done_n[1]),
    .CLK(core_clk),
    .D(done_next[1])
  );
  INVx1_ASAP7_75t_R done_output_low (
    .Y(done_out[0]),
    .A(done_n[0])
  );
  INVx1_ASAP7_75t_R done_output_high (
    .Y(done_out[1]),
    .A(done_n[1])
  );

  // clock gate opened by the asynchronous copy
  INVx1_ASAP7_75t_R link_inverter (
    .Y(link_rst),
    .A(link_rst_n)
  );
  OR2x2_ASAP7_75t_R gate_term (
    .Y(gate_enable),
    .A(report),
    .B(link_rst)
  );
  ICGx1_ASAP7_75t_R \u_packetizer0.u_report_gate.u_cell  (
    .GCLK(report_clk),
    .ENA(gate_enable),
    .SE(zero),
    .CLK(core_clk)
  );
  DFFHQNx1_ASAP7_75t_R \u_packetizer0.sent_slot$_DFF_P_  (
    .QN(sent_slot_n),
    .CLK(report_clk),
    .D(report)
  );

  // output gated by the asynchronous copy
  INVx1_ASAP7_75t_R sent_inverter (
    .Y(sent_slot),
    .A(sent_slot_n)
  );
  AND2x2_ASAP7_75t_R request_gate (
    .Y(ppi0_hs_req),
    .A(sent_slot),
    .B(link_rst_n)
  );
endmodule

// A bad input for scripts/gates_as_enables.py: the gated clock also clocks a
// submodule, which a load enable in this module cannot stand for, so the
// rewrite must stop with exit 1.
module gated_submodule (
  input clk,
  input load,
  input scan_en,
  input [7:0] d,
  output reg [7:0] q,
  output [7:0] q_sub
);

  wire data_clk;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always @(posedge data_clk) begin
    q <= d;
  end

  sub_register u_sub (
    .clk(data_clk),
    .d(d),
    .q(q_sub)
  );

endmodule

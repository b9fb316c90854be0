// Two-flop synchronizer
module sync_bits #(
  parameter WIDTH = 1
) (
  input clk,
  input rst_n,
  input [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  reg [WIDTH-1:0] capture;
  reg [WIDTH-1:0] settled;

  always @(posedge clk) begin
    if (!rst_n) begin
      capture <= {WIDTH{1'b0}};
      settled <= {WIDTH{1'b0}};
    end
    else begin
      capture <= d;
      settled <= capture;
    end
  end

  assign q = settled;

endmodule

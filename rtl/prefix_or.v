// Prefix OR
module prefix_or #(
  parameter WIDTH = 16
) (
  input [WIDTH-1:0] in,
  output [WIDTH-1:0] out
);

  // Bit i of each level ORs a span of 2^level more bits below it. Five levels
  // cover up to 32 bits in log depth, where a written-out chain would not.
  wire [WIDTH-1:0] level [0:5];

  assign level[0] = in;

  genvar l;
  genvar i;
  generate
    for (l = 0; l < 5; l = l + 1) begin : stage
      for (i = 0; i < WIDTH; i = i + 1) begin : bit_or
        if (i >= (1 << l)) begin : spanned
          assign level[l + 1][i] = level[l][i] | level[l][i - (1 << l)];
        end
        else begin : passed
          assign level[l + 1][i] = level[l][i];
        end
      end
    end
  endgenerate

  assign out = level[5];

endmodule

// Round-robin pick
module round_robin_pick #(
  parameter WIDTH = 16
) (
  input clk,
  input rst_n,
  input [WIDTH-1:0] request,
  input enable,
  output [WIDTH-1:0] grant,
  output found
);

  reg [WIDTH-2:0] last;

  wire [WIDTH-2:0] last_below;
  wire [WIDTH-1:0] above_last;
  wire [WIDTH-1:0] open;
  wire [WIDTH-1:0] masked;
  wire [WIDTH-1:0] open_below;
  wire [WIDTH-1:0] masked_below;
  wire [WIDTH-1:0] first_open;
  wire [WIDTH-1:0] first_masked;

  // Mask off the last grant and every request below it
  prefix_or #(
    .WIDTH(WIDTH - 1)
  ) u_last (
    .in(last),
    .out(last_below)
  );

  assign above_last = {last_below, 1'b0};
  assign open = request & {WIDTH{enable}};
  assign masked = open & above_last;

  // Find the lowest request with and without the mask
  prefix_or #(
    .WIDTH(WIDTH)
  ) u_open (
    .in(open),
    .out(open_below)
  );

  prefix_or #(
    .WIDTH(WIDTH)
  ) u_masked (
    .in(masked),
    .out(masked_below)
  );

  assign first_open = open & ~{open_below[WIDTH-2:0], 1'b0};
  assign first_masked = masked & ~{masked_below[WIDTH-2:0], 1'b0};

  // Prefer a request above the last grant, else wrap to the lowest
  assign grant = masked_below[WIDTH-1] ? first_masked : first_open;
  assign found = open_below[WIDTH-1];

  always @(posedge clk) begin
    if (!rst_n) begin
      last <= {(WIDTH - 1){1'b0}};
    end
    else if (found) begin
      last <= grant[WIDTH-2:0];
    end
  end

endmodule

// Pixel packer
module pixel_packer (
  input clk,
  input rst_n,
  input scan_en,
  input in_valid,
  input [119:0] in_group,
  input in_last,
  input in_fmt,
  output in_ready,
  output out_valid,
  output [119:0] out_chunk,
  output [3:0] out_size,
  output out_last,
  input out_ready
);

  reg [1:0] count;
  reg [119:0] head_chunk;
  reg [3:0] head_size;
  reg head_last;
  reg [119:0] tail_chunk;
  reg [3:0] tail_size;
  reg tail_last;

  reg [119:0] packed_group;
  integer p;

  wire push;
  wire pop;
  wire load_head;
  wire load_tail;
  wire [3:0] packed_size;
  wire head_clk;
  wire tail_clk;

  // Keep the upper eight bits of each component, three bytes a pixel in red,
  // green, blue order.
  always @* begin
    packed_group = in_group;
    if (in_fmt) begin
      packed_group = 120'd0;
      for (p = 0; p < 4; p = p + 1) begin
        packed_group[24 * p +: 8] = in_group[30 * p + 22 +: 8];
        packed_group[24 * p + 8 +: 8] = in_group[30 * p + 12 +: 8];
        packed_group[24 * p + 16 +: 8] = in_group[30 * p + 2 +: 8];
      end
    end
  end

  assign packed_size = in_fmt ? 4'd12 : 4'd15;

  // Two entries, so the ready towards the realigner comes from a register.
  assign in_ready = count != 2'd2;
  assign push = in_valid & in_ready;
  assign pop = out_ready & (count != 2'd0);
  assign load_head = (count == 2'd0) ? push : (count == 2'd1) ? (push & pop) : pop;
  assign load_tail = push & (count == 2'd1) & !pop;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end
    else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  clock_gate u_tail_gate (
    .clk(clk),
    .enable(load_tail),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always @(posedge head_clk) begin
    if (count == 2'd2) begin
      head_chunk <= tail_chunk;
      head_size <= tail_size;
      head_last <= tail_last;
    end
    else begin
      head_chunk <= packed_group;
      head_size <= packed_size;
      head_last <= in_last;
    end
  end

  always @(posedge tail_clk) begin
    tail_chunk <= packed_group;
    tail_size <= packed_size;
    tail_last <= in_last;
  end

  assign out_valid = count != 2'd0;
  assign out_chunk = head_chunk;
  assign out_size = head_size;
  assign out_last = head_last;

endmodule

// Byte realigner
module byte_realigner (
  input clk,
  input rst_n,
  input scan_en,
  input row_valid,
  input [3:0] row_offset,
  input [8:0] row_groups,
  input [8:0] row_words,
  input row_fmt,
  output row_take,
  input in_valid,
  input [127:0] in_data,
  output in_pop,
  output out_valid,
  output [119:0] out_group,
  output out_last,
  output out_fmt,
  input out_ready
);

  reg active;
  reg fmt;
  reg [15:0] start;
  reg [8:0] groups_left;
  reg [8:0] loads_left;
  reg low_valid;
  reg high_valid;
  reg [127:0] low_word;
  reg [127:0] high_word;
  reg group_valid;
  reg group_last;
  reg group_fmt;
  reg [119:0] group;

  reg [119:0] extract;
  integer k;
  integer b;

  wire need_high;
  wire emit;
  wire last;
  wire advance;
  wire kept_low;
  wire kept_high;
  wire fill;
  wire load_low;
  wire load_high;
  wire [255:0] window;
  wire low_clk;
  wire high_clk;
  wire group_clk;

  assign row_take = !active & row_valid;

  // A group starting at byte 0 or 1 of the low word needs no high word.
  assign need_high = !(start[0] | start[1]);
  assign emit = active & low_valid & (!need_high | high_valid) & (!group_valid | out_ready);
  assign last = groups_left == 9'd1;

  // The next group starts 15 bytes on, so the window moves one word unless
  // the group started at byte 0.
  assign advance = emit & !start[0];
  assign kept_low = advance ? high_valid : low_valid;
  assign kept_high = advance ? 1'b0 : high_valid;

  // fill the window, low word first
  assign fill = active & in_valid & (loads_left != 9'd0) & !(emit & last);
  assign load_low = fill & !kept_low;
  assign load_high = fill & kept_low & !kept_high;
  assign in_pop = load_low | load_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      fmt <= 1'b0;
      start <= 16'd1;
      groups_left <= 9'd0;
      loads_left <= 9'd0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end
    else if (row_take) begin
      active <= 1'b1;
      fmt <= row_fmt;
      start <= 16'd1 << row_offset;
      groups_left <= row_groups;
      loads_left <= row_words;
    end
    else begin
      if (emit) begin
        start <= {start[0], start[15:1]};
        groups_left <= groups_left - 9'd1;
      end

      // drop the rest of the window after the last group
      if (emit & last) begin
        active <= 1'b0;
        low_valid <= 1'b0;
        high_valid <= 1'b0;
      end
      else begin
        low_valid <= kept_low | load_low;
        high_valid <= kept_high | load_high;
      end

      if (in_pop) begin
        loads_left <= loads_left - 9'd1;
      end
    end
  end

  // load the window
  clock_gate u_low_gate (
    .clk(clk),
    .enable(advance | load_low),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  clock_gate u_high_gate (
    .clk(clk),
    .enable(load_high),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always @(posedge low_clk) begin
    if (load_low) begin
      low_word <= in_data;
    end
    else begin
      low_word <= high_word;
    end
  end

  always @(posedge high_clk) begin
    high_word <= in_data;
  end

  // pick 15 bytes at the start byte
  assign window = {high_word, low_word};

  always @* begin
    extract = 120'd0;
    for (k = 0; k < 16; k = k + 1) begin
      for (b = 0; b < 15; b = b + 1) begin
        extract[8 * b +: 8] = extract[8 * b +: 8] | (window[8 * (k + b) +: 8] & {8{start[k]}});
      end
    end
  end

  // register the group
  clock_gate u_group_gate (
    .clk(clk),
    .enable(emit),
    .test_enable(scan_en),
    .gated_clk(group_clk)
  );

  always @(posedge group_clk) begin
    group <= extract;
    group_last <= last;
    group_fmt <= fmt;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end
    else if (emit) begin
      group_valid <= 1'b1;
    end
    else if (out_ready) begin
      group_valid <= 1'b0;
    end
  end

  assign out_valid = group_valid;
  assign out_group = group;
  assign out_last = group_last;
  assign out_fmt = group_fmt;

endmodule

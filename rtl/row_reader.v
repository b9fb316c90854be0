// Row reader
module row_reader #(
  parameter LINK = 0
) (
  input clk,
  input rst_n,
  input scan_en,
  input row_valid,
  input [9:0] row_addr,
  input [8:0] row_words,
  output row_take,
  output rd_req,
  output [10:0] rd_addr,
  input rd_gnt,
  input [127:0] rd_data,
  input rd_valid,
  output word_valid,
  output [127:0] word_data,
  input word_pop
);

  reg active;
  reg [9:0] addr;
  reg [8:0] left;
  reg [2:0] credits;
  reg request;
  reg [1:0] write_ptr;
  reg [1:0] read_ptr;
  reg [2:0] count;

  reg active_next;
  reg [9:0] addr_next;
  reg [8:0] left_next;
  reg [2:0] credits_next;

  wire [127:0] entry [0:3];
  wire granted;

  assign granted = request & rd_gnt;
  assign row_take = !active & row_valid;

  // Request only while a buffer entry is free for every word in flight. The
  // request leaves out this cycle's pop, which keeps the realigner's handshake
  // off this path at the cost of one cycle in the credit loop.
  always @* begin
    active_next = active;
    addr_next = addr;
    left_next = left;
    credits_next = credits - {2'd0, granted} + {2'd0, word_pop};

    if (row_take) begin
      active_next = 1'b1;
      addr_next = row_addr;
      left_next = row_words;
    end
    else if (granted) begin
      addr_next = addr + 10'd1;
      left_next = left - 9'd1;
      active_next = left != 9'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      addr <= 10'd0;
      left <= 9'd0;
      credits <= 3'd4;
      request <= 1'b0;
    end
    else begin
      active <= active_next;
      addr <= addr_next;
      left <= left_next;
      credits <= credits_next;
      request <= active_next & (credits != {2'd0, granted});
    end
  end

  assign rd_req = request;
  assign rd_addr = {LINK[0], addr};

  // buffer the returned words
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end
    else begin
      if (rd_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (word_pop) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, rd_valid} - {2'd0, word_pop};
    end
  end

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_entry
      wire entry_clk;
      reg [127:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(rd_valid & (write_ptr == i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= rd_data;
      end

      assign entry[i] = word;
    end
  endgenerate

  assign word_valid = count != 3'd0;
  assign word_data = entry[read_ptr];

endmodule

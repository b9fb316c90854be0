// Line banks
module line_banks (
  input clk,
  input rst_n,
  input wr_en,
  input [10:0] wr_addr,
  input [127:0] wr_data,
  input rd_req0,
  input [10:0] rd_addr0,
  output rd_gnt0,
  output [127:0] rd_data0,
  output rd_valid0,
  input rd_req1,
  input [10:0] rd_addr1,
  output rd_gnt1,
  output [127:0] rd_data1,
  output rd_valid1
);

  reg turn;
  reg [1:0] read_active;
  reg [2:0] read_bank0;
  reg [2:0] read_bank1;
  reg [1:0] output_valid;
  reg [127:0] output_data0;
  reg [127:0] output_data1;

  wire [2:0] write_bank;
  wire [2:0] bank0;
  wire [2:0] bank1;
  wire write_hit0;
  wire write_hit1;
  wire conflict;
  wire reader1_first;
  wire [1023:0] bank_data;
  reg [127:0] mux_data0;
  reg [127:0] mux_data1;

  // bank decode
  assign write_bank = wr_addr[2:0];
  assign bank0 = rd_addr0[2:0];
  assign bank1 = rd_addr1[2:0];

  // arbitrate per cycle
  assign write_hit0 = wr_en & (write_bank == bank0);
  assign write_hit1 = wr_en & (write_bank == bank1);
  assign conflict = rd_req0 & rd_req1 & (bank0 == bank1);
  assign reader1_first = turn;
  assign rd_gnt0 = rd_req0 & !write_hit0 & !(conflict & reader1_first);
  assign rd_gnt1 = rd_req1 & !write_hit1 & !(conflict & !reader1_first);

  // Pass the turn after each conflict that reached the banks, so the
  // reader that lost one goes first at the next.
  always @(posedge clk) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end
    else if (conflict & !write_hit0) begin
      turn <= !turn;
    end
  end

  // Each bank decodes its enable and row select straight from the request
  // lines, without the grants, and the write data reaches every bank unmuxed.
  // This keeps the paths to the macro pins short.
  genvar b;
  generate
    for (b = 0; b < 8; b = b + 1) begin : g_bank
      wire write_here;
      wire read0_here;
      wire read1_here;
      wire read1_row;
      wire [7:0] row;

      assign write_here = wr_en & (write_bank == b);
      assign read0_here = rd_req0 & (bank0 == b);
      assign read1_here = rd_req1 & (bank1 == b);
      assign read1_row = read1_here & !(read0_here & !reader1_first);
      assign row = write_here ? wr_addr[10:3] : (read1_row ? rd_addr1[10:3] : rd_addr0[10:3]);

      sram_256x128 u_bank (
        .clk(clk),
        .ce(write_here | read0_here | read1_here),
        .we(write_here),
        .addr(row),
        .wdata(wr_data),
        .rdata(bank_data[128*b +: 128])
      );
    end
  endgenerate

  // remember which bank answers
  always @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 2'b00;
      read_bank0 <= 3'd0;
      read_bank1 <= 3'd0;
      output_valid <= 2'b00;
    end
    else begin
      read_active <= {rd_gnt1, rd_gnt0};
      read_bank0 <= bank0;
      read_bank1 <= bank1;
      output_valid <= read_active;
    end
  end

  // select the answering bank
  always @* begin
    mux_data0 = bank_data[128*read_bank0 +: 128];
    mux_data1 = bank_data[128*read_bank1 +: 128];
  end

  always @(posedge clk) begin
    if (read_active[0]) begin
      output_data0 <= mux_data0;
    end
    if (read_active[1]) begin
      output_data1 <= mux_data1;
    end
  end

  assign rd_data0 = output_data0;
  assign rd_data1 = output_data1;
  assign rd_valid0 = output_valid[0];
  assign rd_valid1 = output_valid[1];

endmodule

// Word FIFO from core_clk to ppi_clk
module async_fifo #(
  parameter WIDTH = 74,
  parameter DEPTH_BITS = 4
) (
  input wr_clk,
  input wr_rst_n,
  input scan_en,
  input wr_reserve,
  output wr_room,
  input wr_en,
  input wr_mark,
  input [WIDTH-1:0] wr_data,
  input rd_clk,
  input rd_rst_n,
  input rd_pop,
  output [WIDTH-1:0] rd_data,
  output [DEPTH_BITS:0] rd_count,
  output [DEPTH_BITS:0] rd_marks
);

  localparam DEPTH = 1 << DEPTH_BITS;
  localparam PTR = DEPTH_BITS + 1;

  reg [PTR-1:0] write_bin;
  reg [PTR-1:0] write_gray;
  reg [PTR-1:0] reserve_bin;
  reg [PTR-1:0] mark_bin;
  reg [PTR-1:0] mark_gray;
  reg [PTR-1:0] read_seen_bin;
  reg room;
  reg [PTR-1:0] read_bin;
  reg [PTR-1:0] read_gray;
  reg [PTR-1:0] write_seen_bin;
  reg [PTR-1:0] mark_seen_bin;
  reg [PTR-1:0] mark_late_bin;

  wire [WIDTH-1:0] entry [0:DEPTH-1];
  wire [PTR-1:0] read_gray_sync;
  wire [PTR-1:0] write_gray_sync;
  wire [PTR-1:0] mark_gray_sync;
  wire [PTR-1:0] write_bin_next;
  wire [PTR-1:0] mark_bin_next;
  wire [PTR-1:0] read_bin_next;
  wire [PTR-1:0] reserved;

  function [PTR-1:0] gray_to_bin;
    input [PTR-1:0] gray;
    integer i;
    begin
      gray_to_bin[PTR-1] = gray[PTR-1];
      for (i = PTR - 2; i >= 0; i = i - 1) begin
        gray_to_bin[i] = gray_to_bin[i + 1] ^ gray[i];
      end
    end
  endfunction

  // advance the write pointers
  assign write_bin_next = write_bin + {{(PTR-1){1'b0}}, wr_en};
  assign mark_bin_next = mark_bin + {{(PTR-1){1'b0}}, wr_en & wr_mark};

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_bin <= {PTR{1'b0}};
      write_gray <= {PTR{1'b0}};
      mark_bin <= {PTR{1'b0}};
      mark_gray <= {PTR{1'b0}};
    end
    else begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
      mark_bin <= mark_bin_next;
      mark_gray <= mark_bin_next ^ (mark_bin_next >> 1);
    end
  end

  // Words are reserved when the builder emits them, two cycles before they are
  // written, so the room flag is a register and covers the words in flight.
  assign reserved = reserve_bin - read_seen_bin;

  always @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      reserve_bin <= {PTR{1'b0}};
      read_seen_bin <= {PTR{1'b0}};
      room <= 1'b0;
    end
    else begin
      reserve_bin <= reserve_bin + {{(PTR-1){1'b0}}, wr_reserve};
      read_seen_bin <= gray_to_bin(read_gray_sync);
      if (wr_reserve) begin
        room <= reserved < DEPTH - 1;
      end
      else begin
        room <= reserved < DEPTH;
      end
    end
  end

  assign wr_room = room;

  sync_bits #(
    .WIDTH(PTR)
  ) u_read_sync (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .d(read_gray),
    .q(read_gray_sync)
  );

  // store the entries, each clocked only when written
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire entry_clk;
      reg [WIDTH-1:0] word;

      clock_gate u_gate (
        .clk(wr_clk),
        .enable(wr_en & (write_bin[DEPTH_BITS-1:0] == i)),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= wr_data;
      end

      assign entry[i] = word;
    end
  endgenerate

  // synchronize and advance the read side
  sync_bits #(
    .WIDTH(PTR)
  ) u_write_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(write_gray),
    .q(write_gray_sync)
  );

  sync_bits #(
    .WIDTH(PTR)
  ) u_mark_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(mark_gray),
    .q(mark_gray_sync)
  );

  assign read_bin_next = read_bin + {{(PTR-1){1'b0}}, rd_pop};

  always @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_bin <= {PTR{1'b0}};
      read_gray <= {PTR{1'b0}};
      write_seen_bin <= {PTR{1'b0}};
      mark_seen_bin <= {PTR{1'b0}};
      mark_late_bin <= {PTR{1'b0}};
    end
    else begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
      write_seen_bin <= gray_to_bin(write_gray_sync);
      mark_seen_bin <= gray_to_bin(mark_gray_sync);
      mark_late_bin <= mark_seen_bin;
    end
  end

  assign rd_data = entry[read_bin[DEPTH_BITS-1:0]];
  assign rd_count = write_seen_bin - read_bin;
  // The two synchronizers can resolve a cycle apart, so the mark count is
  // delayed by one more cycle to never run ahead of the words it counts.
  assign rd_marks = mark_late_bin;

endmodule

// DCS command queue
module dcs_queue (
  input clk,
  input rst_n,
  input link_rst_n,
  input push,
  input [31:0] wdata,
  output [8:0] level,
  output full,
  output [8:0] avail,
  input rd_req,
  output rd_gnt,
  output rd_valid,
  output [31:0] rd_data,
  input commit
);

  reg [8:0] write_ptr;
  reg [8:0] head_ptr;
  reg [8:0] read_ptr;
  reg read_done;

  wire push_taken;

  // Words stay counted until the builder commits their packet, so that a link
  // reset can rewind the reads.
  assign level = write_ptr - head_ptr;
  assign full = level[8];
  assign avail = write_ptr - read_ptr;

  // give the single port to a push first
  assign push_taken = push & !full;
  assign rd_gnt = rd_req & !push_taken & (avail != 9'd0);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 9'd0;
      head_ptr <= 9'd0;
      read_ptr <= 9'd0;
      read_done <= 1'b0;
    end
    else begin
      if (push_taken) begin
        write_ptr <= write_ptr + 9'd1;
      end

      // rewind uncommitted reads on a link reset
      if (!link_rst_n) begin
        read_ptr <= head_ptr;
        read_done <= 1'b0;
      end
      else begin
        if (rd_gnt) begin
          read_ptr <= read_ptr + 9'd1;
        end
        read_done <= rd_gnt;
        if (commit) begin
          head_ptr <= read_ptr;
        end
      end
    end
  end

  sram_256x32 u_sram (
    .clk(clk),
    .ce(push_taken | rd_gnt),
    .we(push_taken),
    .addr(push_taken ? write_ptr[7:0] : read_ptr[7:0]),
    .wdata(wdata),
    .rdata(rd_data)
  );

  assign rd_valid = read_done;

endmodule

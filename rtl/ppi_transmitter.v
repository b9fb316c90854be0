// PPI burst transmitter
module ppi_transmitter #(
  parameter COUNT_BITS = 5,
  parameter START_WORDS = 8
) (
  input clk,
  input rst_n,
  input scan_en,
  input [COUNT_BITS-1:0] fifo_count,
  input [COUNT_BITS-1:0] fifo_marks,
  input [63:0] fifo_data,
  input [7:0] fifo_valid,
  input fifo_last,
  input fifo_row,
  output fifo_pop,
  output [63:0] ppi_data,
  output [7:0] ppi_byte_valid,
  output ppi_hs_req,
  output ppi_clk_req,
  input ppi_hs_ready,
  output [2:0] rows_done_gray
);

  reg word_valid;
  reg [63:0] word_data;
  reg [7:0] word_byte_valid;
  reg word_last;
  reg word_row;
  reg hs_req;
  reg clk_req;
  reg [4:0] idle_cycles;
  reg [COUNT_BITS-1:0] marks_loaded;
  reg [2:0] rows_done;
  reg [2:0] rows_gray;

  wire take;
  wire load;
  wire packet_ready;
  wire start;
  wire row_end;
  wire word_clk;
  wire [2:0] rows_done_next;

  // The presented word is already out of the FIFO, so the late hs_ready only
  // enables its register and the read pointer.
  assign take = hs_req & ppi_hs_ready;
  assign load = (fifo_count != {COUNT_BITS{1'b0}}) & (!word_valid | take);
  assign fifo_pop = load;

  // A burst starts when the whole packet is in, or enough of it that the
  // core side, at three words a byte clock, stays ahead of the link.
  assign packet_ready = word_last | (fifo_marks != marks_loaded) | (fifo_count >= START_WORDS - 1);
  assign start = !hs_req & clk_req & word_valid & packet_ready;

  // hold the presented word
  clock_gate u_word_gate (
    .clk(clk),
    .enable(load | !rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always @(posedge word_clk) begin
    if (!rst_n) begin
      word_data <= 64'd0;
      word_byte_valid <= 8'd0;
      word_last <= 1'b0;
      word_row <= 1'b0;
    end
    else begin
      word_data <= fifo_data;
      word_byte_valid <= fifo_valid;
      word_last <= fifo_last;
      word_row <= fifo_row;
    end
  end

  // run the bursts
  assign row_end = take & word_last & word_row;
  assign rows_done_next = rows_done + {2'd0, row_end};

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      hs_req <= 1'b0;
      clk_req <= 1'b0;
      idle_cycles <= 5'd0;
      marks_loaded <= {COUNT_BITS{1'b0}};
      rows_done <= 3'd0;
      rows_gray <= 3'd0;
    end
    else begin
      if (load) begin
        word_valid <= 1'b1;
      end
      else if (take) begin
        word_valid <= 1'b0;
      end

      if (load & fifo_last) begin
        marks_loaded <= marks_loaded + {{(COUNT_BITS-1){1'b0}}, 1'b1};
      end

      // end the burst after its last word
      if (start) begin
        hs_req <= 1'b1;
      end
      else if (take & word_last) begin
        hs_req <= 1'b0;
      end

      // Raise the clock lane for a waiting word and drop it after 16 idle cycles.
      if (hs_req | word_valid) begin
        idle_cycles <= 5'd0;
      end
      else if (idle_cycles != 5'd16) begin
        idle_cycles <= idle_cycles + 5'd1;
      end

      if (word_valid) begin
        clk_req <= 1'b1;
      end
      else if (!hs_req & (idle_cycles == 5'd15)) begin
        clk_req <= 1'b0;
      end

      rows_done <= rows_done_next;
      rows_gray <= rows_done_next ^ (rows_done_next >> 1);
    end
  end

  assign ppi_data = word_data;
  assign ppi_byte_valid = word_byte_valid;
  assign ppi_hs_req = hs_req & rst_n;
  assign ppi_clk_req = clk_req & rst_n;
  assign rows_done_gray = rows_gray;

endmodule

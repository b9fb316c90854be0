// Line fill
module line_fill #(
  parameter SLOTS = 16
) (
  input clk,
  input rst_n,
  input core_rst_async_n,

  // composer stream
  input [127:0] cmp_data,
  input cmp_link,
  input cmp_last,
  input cmp_valid,
  output [1:0] cmp_ready,

  // line banks
  output wr_en,
  output [10:0] wr_addr,
  output [127:0] wr_data,

  output [1:0] cmp_last_err,

  // write scheduler
  input fill_load,
  input fill_load_link,
  input [4:0] fill_load_slot,
  input [SLOTS*9-1:0] fill_slot_words,
  input [SLOTS*11-1:0] fill_slot_rows,
  input [SLOTS-1:0] fill_slot_sent,
  output reg fill_done,
  output reg [4:0] fill_done_slot,
  output reg fill_done_first,
  output reg [9:0] fill_done_addr,
  output [1:0] fill_free,
  output [4:0] fill_free_slot0,
  output [4:0] fill_free_slot1,
  output [1:0] fill_free_last
);

  localparam INDEX_BITS = (SLOTS > 16) ? 5 : (SLOTS > 8) ? 4 : 3;
  localparam integer LAST = SLOTS - 1;
  localparam [INDEX_BITS-1:0] LAST_ENTRY = LAST[INDEX_BITS-1:0];

  // Pad the slot tables to 32 entries, so that no slot number reads past their end
  wire [32*9-1:0] slot_words;
  wire [32*11-1:0] slot_rows;

  assign slot_words = {{((32 - SLOTS) * 9){1'b0}}, fill_slot_words};
  assign slot_rows = {{((32 - SLOTS) * 11){1'b0}}, fill_slot_rows};

  reg [1:0] ready;
  reg write_valid;
  reg [10:0] write_addr;
  reg [127:0] write_data;
  reg write_last;
  reg [1:0] last_error;

  wire [9:0] write_pointer0;
  wire [9:0] write_pointer1;
  wire [1:0] ready_next;
  wire [1:0] row_done;
  wire [1:0] row_error;
  wire [9:0] row_slot;
  wire [1:0] row_first;
  wire [19:0] row_addr;
  wire [9:0] free_slot;

  // Register the composer word and its ring address
  // Only the accept and the pointer select follow the port in this cycle, so
  // the banks are written from registers one cycle later.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr <= 11'd0;
      write_last <= 1'b0;
    end
    else begin
      write_valid <= cmp_valid & ready[cmp_link];
      write_addr <= {cmp_link, cmp_link ? write_pointer1 : write_pointer0};
      write_last <= cmp_last;
    end
  end

  always @(posedge clk) begin
    write_data <= cmp_data;
  end

  assign wr_en = write_valid;
  assign wr_addr = write_addr;
  assign wr_data = write_data;

  // Report rows, errors and ready
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 2'b00;
      fill_done <= 1'b0;
      fill_done_slot <= 5'd0;
      fill_done_first <= 1'b0;
      fill_done_addr <= 10'd0;
      last_error <= 2'b00;
    end
    else begin
      ready <= ready_next;
      fill_done <= |row_done;
      fill_done_slot <= row_done[1] ? row_slot[9:5] : row_slot[4:0];
      fill_done_first <= row_done[1] ? row_first[1] : row_first[0];
      fill_done_addr <= row_done[1] ? row_addr[19:10] : row_addr[9:0];
      last_error <= row_error;
    end
  end

  assign cmp_ready = ready & {2{core_rst_async_n}};
  assign cmp_last_err = last_error;
  assign fill_free_slot0 = free_slot[4:0];
  assign fill_free_slot1 = free_slot[9:5];

  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : lane
      reg [4:0] order [0:SLOTS-1];
      reg [INDEX_BITS-1:0] tail;
      reg [INDEX_BITS-1:0] reserve_index;
      reg [INDEX_BITS-1:0] head;

      reg reserve_busy;
      reg [4:0] reserve_slot;
      reg [8:0] reserve_words;
      reg [10:0] reserve_rows;
      reg reserve_first;

      reg [4:0] entry_slot [0:3];
      reg [7:0] entry_last_word [0:3];
      reg entry_first [0:3];
      reg [1:0] entry_read;
      reg [1:0] entry_write;
      reg [2:0] entry_count;

      reg [9:0] expected;
      reg [10:0] room;
      reg [9:0] pointer;
      reg [7:0] word_count;
      reg [9:0] row_start;

      reg free_busy;
      reg [4:0] free_entry;
      reg [8:0] free_words;
      reg [10:0] free_rows;

      wire take;
      wire accept;
      wire row_end;
      wire load;
      wire fetch;
      wire reserve;
      wire free_fetch;
      wire free_now;
      wire free_final;
      wire [4:0] fetch_slot;
      wire [4:0] head_slot;
      wire [9:0] expected_next;
      wire [INDEX_BITS-1:0] tail_next;
      wire [INDEX_BITS-1:0] reserve_index_next;
      wire [INDEX_BITS-1:0] head_next;

      assign take = cmp_valid & ready[l] & (cmp_link == l);
      assign accept = write_valid & (write_addr[10] == l);
      assign load = fill_load & (fill_load_link == l);
      assign tail_next = (tail == LAST_ENTRY) ? {INDEX_BITS{1'b0}} : tail + 1'b1;
      assign reserve_index_next = (reserve_index == LAST_ENTRY) ? {INDEX_BITS{1'b0}} : reserve_index + 1'b1;
      assign head_next = (head == LAST_ENTRY) ? {INDEX_BITS{1'b0}} : head + 1'b1;

      // Keep the slots of this link in load order
      always @(posedge clk) begin
        if (load) begin
          order[tail] <= fill_load_slot;
        end
      end

      // Reserve ring space one row at a time, in load order
      // A row is reserved while fewer than four reserved words are still to
      // come, so the ready decision below never runs out of reserved words.
      assign fetch = ~reserve_busy & (reserve_index != tail);
      assign fetch_slot = order[reserve_index];
      assign reserve = reserve_busy & (expected < 10'd4) & (room >= {2'b00, reserve_words}) & ~entry_count[2];

      always @(posedge clk) begin
        if (!rst_n) begin
          tail <= {INDEX_BITS{1'b0}};
          reserve_index <= {INDEX_BITS{1'b0}};
          reserve_busy <= 1'b0;
          reserve_slot <= 5'd0;
          reserve_words <= 9'd0;
          reserve_rows <= 11'd0;
          reserve_first <= 1'b0;
        end
        else begin
          if (load) begin
            tail <= tail_next;
          end
          if (fetch) begin
            reserve_busy <= 1'b1;
            reserve_slot <= fetch_slot;
            reserve_words <= slot_words[fetch_slot*9 +: 9];
            reserve_rows <= slot_rows[fetch_slot*11 +: 11];
            reserve_first <= 1'b1;
            reserve_index <= reserve_index_next;
          end
          else if (reserve) begin
            reserve_rows <= reserve_rows - 11'd1;
            reserve_first <= 1'b0;
            if (reserve_rows == 11'd1) begin
              reserve_busy <= 1'b0;
            end
          end
        end
      end

      // Queue the reserved rows for the arriving words
      always @(posedge clk) begin
        if (reserve) begin
          entry_slot[entry_write] <= reserve_slot;
          entry_last_word[entry_write] <= reserve_words[7:0] - 8'd1;
          entry_first[entry_write] <= reserve_first;
        end
      end

      assign row_end = (word_count == entry_last_word[entry_read]);

      always @(posedge clk) begin
        if (!rst_n) begin
          entry_read <= 2'd0;
          entry_write <= 2'd0;
          entry_count <= 3'd0;
          word_count <= 8'd0;
          row_start <= 10'd0;
        end
        else begin
          if (reserve) begin
            entry_write <= entry_write + 2'd1;
          end
          if (accept & row_end) begin
            entry_read <= entry_read + 2'd1;
          end
          entry_count <= entry_count + {2'b00, reserve} - {2'b00, accept & row_end};
          if (accept) begin
            word_count <= row_end ? 8'd0 : word_count + 8'd1;
            if (word_count == 8'd0) begin
              row_start <= write_addr[9:0];
            end
          end
        end
      end

      // Finish the row at the descriptor's word count
      assign row_done[l] = accept & row_end;
      assign row_error[l] = accept & (write_last != row_end);
      assign row_slot[l*5 +: 5] = entry_slot[entry_read];
      assign row_first[l] = entry_first[entry_read];
      assign row_addr[l*10 +: 10] = (word_count == 8'd0) ? write_addr[9:0] : row_start;

      // Count reserved words still to come and offer ready
      // A word taken in this cycle is accepted only in the next, so ready
      // stays high only when the words still to come cover it too.
      assign expected_next = expected + (reserve ? {1'b0, reserve_words} : 10'd0) - {9'd0, accept};
      assign ready_next[l] = take ? (expected_next >= 10'd2) : (expected_next != 10'd0);

      // Step the write pointer with each word taken
      always @(posedge clk) begin
        if (!rst_n) begin
          expected <= 10'd0;
          pointer <= 10'd0;
        end
        else begin
          expected <= expected_next;
          if (take) begin
            pointer <= pointer + 10'd1;
          end
        end
      end

      // Return ring space in arrival order
      // Only the oldest slot gives back rows, one a cycle, for as long as it
      // has rows reported sent. Rows of younger slots wait for their turn.
      assign free_fetch = ~free_busy & (head != tail);
      assign head_slot = order[head];
      assign free_now = free_busy & fill_slot_sent[free_entry[INDEX_BITS-1:0]];
      assign free_final = free_now & (free_rows == 11'd1);

      always @(posedge clk) begin
        if (!rst_n) begin
          head <= {INDEX_BITS{1'b0}};
          free_busy <= 1'b0;
          free_entry <= 5'd0;
          free_words <= 9'd0;
          free_rows <= 11'd0;
          room <= 11'd1024;
        end
        else begin
          if (free_fetch) begin
            free_busy <= 1'b1;
            free_entry <= head_slot;
            free_words <= slot_words[head_slot*9 +: 9];
            free_rows <= slot_rows[head_slot*11 +: 11];
          end
          else if (free_now) begin
            free_rows <= free_rows - 11'd1;
            if (free_final) begin
              free_busy <= 1'b0;
              head <= head_next;
            end
          end
          room <= room - (reserve ? {2'b00, reserve_words} : 11'd0) + (free_now ? {2'b00, free_words} : 11'd0);
        end
      end

      assign fill_free[l] = free_now;
      assign fill_free_last[l] = free_final;
      assign free_slot[l*5 +: 5] = free_entry;
      if (l == 0) begin : pointer0
        assign write_pointer0 = pointer;
      end
      else begin : pointer1
        assign write_pointer1 = pointer;
      end
    end
  endgenerate

endmodule

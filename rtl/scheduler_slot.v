// Write scheduler slot
module scheduler_slot #(
  parameter SLOTS = 16,
  parameter INDEX = 0
) (
  input clk,
  input rst_n,
  input scan_en,

  // load
  input load,
  input load_link,
  input load_fmt,
  input [8:0] load_x,
  input [8:0] load_w,
  input [8:0] load_x_end,
  input [10:0] load_y,
  input [10:0] load_y_end,
  input [10:0] load_rows,
  input [8:0] load_words,
  input [3:0] load_offset,
  input [SLOTS-1:0] load_blockers,
  input guard_write,
  input guard_fresh,
  input [13:0] guard_term,
  input [10:0] guard_row,
  output overlap,

  // scan of both links
  input [1:0] te_sync_en,
  input [1:0] est_valid,
  input [11:0] s_ahead0,
  input [11:0] s_ahead1,
  input [12:0] hi_limit0,
  input [12:0] hi_limit1,
  input [11:0] lines0,
  input [11:0] lines1,
  input [1:0] lines_write,

  // events
  input [1:0] pick_open,
  input pick,
  input [SLOTS-1:0] finished,
  input fill_done,
  input [4:0] fill_done_slot,
  input fill_done_first,
  input [9:0] fill_done_addr,
  input [1:0] sent,
  input [4:0] sent0_slot,
  input [4:0] sent1_slot,
  input [1:0] fill_free,
  input [4:0] fill_free_slot0,
  input [4:0] fill_free_slot1,
  input [1:0] fill_free_last,

  // state
  output reg busy,
  output reg link,
  output done_issuing,
  output candidate,
  output [63:0] issue,
  output reg [8:0] words,
  output reg [10:0] rows,
  output reg sent_waiting,
  output replace,
  output [13:0] term_base
);

  localparam [4:0] ID = INDEX;

  reg fmt;
  reg [8:0] x;
  reg [8:0] w;
  reg [8:0] x_end;
  reg [10:0] y;
  reg [10:0] y_end;
  reg [10:0] frame_row;
  reg [3:0] offset;
  reg [13:0] ahead_term;
  reg guard_done;
  reg last_row;
  reg issued_all;
  reg [10:0] buffered;
  reg has_row;
  reg [10:0] sent_count;
  reg [9:0] addr;
  reg [SLOTS-1:0] blockers;
  reg stale;

  wire slot_clk;
  wire here_done;
  wire here_sent;
  wire here_free;
  wire here_last;
  wire clear;
  wire relines;
  wire update;
  wire offered;
  wire [10:0] buffered_up;
  wire [10:0] buffered_down;
  wire [10:0] sent_up;
  wire [10:0] sent_down;

  wire [11:0] s;
  wire [12:0] h;
  wire [11:0] n;
  wire sync;
  wire valid;
  wire [11:0] frame_row_up;
  wire frame_wrap;
  wire [14:0] row_wide;
  wire [14:0] row_inverse;
  wire [14:0] p_wide;
  wire [14:0] s_wide;
  wire [14:0] s_inverse;
  wire [14:0] h_wide;
  wire [14:0] n_wide;
  wire [14:0] n_inverse;
  wire signed [14:0] past_guard;
  wire [14:0] limit_sum;
  wire [14:0] limit_carry;
  wire signed [14:0] limit;
  wire [14:0] wrap_limit_sum;
  wire [14:0] wrap_limit_carry;
  wire signed [14:0] wrap_limit;
  wire [14:0] wrap_guard_sum;
  wire [14:0] wrap_guard_carry;
  wire signed [14:0] wrap_guard;
  wire ahead;
  wire safe;

  // Decode the events of this slot
  assign here_done = fill_done & (fill_done_slot == ID);
  assign here_sent = (sent[0] & (sent0_slot == ID)) | (sent[1] & (sent1_slot == ID));
  assign here_free = (fill_free[0] & (fill_free_slot0 == ID)) | (fill_free[1] & (fill_free_slot1 == ID));
  assign here_last = (fill_free[0] & fill_free_last[0] & (fill_free_slot0 == ID)) | (fill_free[1] & fill_free_last[1] & (fill_free_slot1 == ID));
  assign clear = |(blockers & finished);
  assign relines = link ? lines_write[1] : lines_write[0];

  // Gate the slot clock to cycles that change the slot
  // The gate opens for every candidate whose link may pick, not only for the
  // pick itself, because the round-robin result arrives too late for the
  // gate's enable.
  assign offered = candidate & (link ? pick_open[1] : pick_open[0]);
  assign update = load | guard_write | offered | here_done | here_sent | here_free | clear | relines | ~rst_n;

  // Step the counters from registered values only
  assign buffered_up = buffered + 11'd1;
  assign buffered_down = buffered - 11'd1;
  assign sent_up = sent_count + 11'd1;
  assign sent_down = sent_count - 11'd1;

  clock_gate u_gate (
    .clk(clk),
    .enable(update),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  // Hold the control state, which resets
  always @(posedge slot_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      link <= 1'b0;
      guard_done <= 1'b0;
      issued_all <= 1'b0;
      has_row <= 1'b0;
      sent_waiting <= 1'b0;
      blockers <= {SLOTS{1'b0}};
      stale <= 1'b0;
    end
    else if (load) begin
      busy <= 1'b1;
      link <= load_link;
      guard_done <= 1'b0;
      issued_all <= 1'b0;
      has_row <= 1'b0;
      sent_waiting <= 1'b0;
      blockers <= load_blockers;
      stale <= 1'b0;
    end
    else begin
      if (guard_write) begin
        guard_done <= 1'b1;
      end
      // The row's place is stale from a LINES write of this link until a
      // place formed wholly after that write is taken
      if (guard_write) begin
        stale <= ~guard_fresh;
      end
      else if (relines & busy) begin
        stale <= 1'b1;
      end
      if (pick) begin
        issued_all <= last_row;
      end
      if (here_done & ~pick) begin
        has_row <= 1'b1;
      end
      else if (pick & ~here_done) begin
        has_row <= |buffered[10:1];
      end
      if (here_sent & ~here_free) begin
        sent_waiting <= 1'b1;
      end
      else if (here_free & ~here_sent) begin
        sent_waiting <= |sent_count[10:1];
      end
      blockers <= blockers & ~finished;
      if (here_last) begin
        busy <= 1'b0;
      end
    end
  end

  // Hold the rectangle and its progress
  // These fields are written at load before any use, so they need no reset.
  always @(posedge slot_clk) begin
    if (load) begin
      fmt <= load_fmt;
      x <= load_x;
      w <= load_w;
      x_end <= load_x_end;
      y <= load_y;
      y_end <= load_y_end;
      rows <= load_rows;
      words <= load_words;
      offset <= load_offset;
      last_row <= (load_y == load_y_end);
      buffered <= 11'd0;
      sent_count <= 11'd0;
      addr <= 10'd0;
    end
    else begin
      // Take the guard and the row's place in the frame
      if (guard_write) begin
        ahead_term <= guard_term;
        frame_row <= guard_row;
      end

      // Step to the next row on a pick
      if (pick) begin
        y <= y + 11'd1;
        frame_row <= frame_wrap ? 11'd0 : frame_row_up[10:0];
        ahead_term <= frame_wrap ? term_base : ahead_term + 14'd1;
        last_row <= (y + 11'd1 == y_end);
        addr <= addr + {1'b0, words};
      end
      else if (here_done & fill_done_first) begin
        addr <= fill_done_addr;
      end

      // Count buffered rows
      if (here_done & ~pick) begin
        buffered <= buffered_up;
      end
      else if (pick & ~here_done) begin
        buffered <= buffered_down;
      end

      // Count rows sent but not yet returned
      if (here_sent & ~here_free) begin
        sent_count <= sent_up;
      end
      else if (here_free & ~here_sent) begin
        sent_count <= sent_down;
      end
    end
  end

  // Check overlap with the rectangle being loaded
  assign overlap = busy & ~issued_all & (link == load_link) &
    (load_x <= x_end) & (x <= load_x_end) & (load_y <= y_end) & (y <= load_y_end);

  // Select the scan of this slot's link
  assign s = link ? s_ahead1 : s_ahead0;
  assign h = link ? hi_limit1 : hi_limit0;
  assign n = link ? lines1 : lines0;
  assign sync = link ? te_sync_en[1] : te_sync_en[0];
  assign valid = link ? est_valid[1] : est_valid[0];

  // Step the row's place in the frame
  // frame_row holds y mod lines from the load on, so that both it and the
  // scan lie inside one frame. A LINES write makes the place stale; the
  // scheduler then forms it again from the next row y, and the slot offers no
  // row until it has.
  assign frame_row_up = {1'b0, frame_row} + 12'd1;
  assign frame_wrap = (frame_row_up >= n);

  // Compare the row with the scan window
  // With d = (frame_row - s) mod lines, the row is safe when guard < d < hi_limit.
  // ahead_term holds frame_row - guard - 1, so each test is the sign of a sum
  // of registered values. Three-term sums go through a carry-save row, and the
  // free low carry bit adds the +1 of a negation, to keep the loop short.
  assign row_wide = {4'b0000, frame_row};
  assign row_inverse = ~row_wide;
  assign p_wide = {ahead_term[13], ahead_term};
  assign s_wide = {3'b000, s};
  assign s_inverse = ~s_wide;
  assign h_wide = {2'b00, h};
  assign n_wide = {3'b000, n};
  assign n_inverse = ~n_wide;

  // frame_row >= s: row is at or after the estimate in this frame
  assign ahead = (row_wide >= s_wide);

  // frame_row - s > guard: ahead_term - s >= 0
  assign past_guard = p_wide - s_wide;

  // frame_row - s < hi_limit: s + h + ~frame_row >= 0
  assign limit_sum = s_wide ^ h_wide ^ row_inverse;
  assign limit_carry = {((s_wide[13:0] & h_wide[13:0]) | (s_wide[13:0] & row_inverse[13:0]) | (h_wide[13:0] & row_inverse[13:0])), 1'b0};
  assign limit = limit_sum + limit_carry;

  // frame_row - s + lines > guard: ahead_term + lines + ~s + 1 >= 0
  assign wrap_guard_sum = p_wide ^ n_wide ^ s_inverse;
  assign wrap_guard_carry = {((p_wide[13:0] & n_wide[13:0]) | (p_wide[13:0] & s_inverse[13:0]) | (n_wide[13:0] & s_inverse[13:0])), 1'b1};
  assign wrap_guard = wrap_guard_sum + wrap_guard_carry;

  // frame_row - s + lines < hi_limit: (s + h + ~frame_row) + ~lines + 1 >= 0
  assign wrap_limit_sum = limit_sum ^ limit_carry ^ n_inverse;
  assign wrap_limit_carry = {((limit_sum[13:0] & limit_carry[13:0]) | (limit_sum[13:0] & n_inverse[13:0]) | (limit_carry[13:0] & n_inverse[13:0])), 1'b1};
  assign wrap_limit = wrap_limit_sum + wrap_limit_carry;

  assign safe = ~sync | (valid & (ahead ? ((past_guard >= 15'sd0) & (limit >= 15'sd0)) : ((wrap_guard >= 15'sd0) & (wrap_limit >= 15'sd0))));

  // Offer the next row
  assign candidate = busy & guard_done & has_row & ~issued_all & ~|blockers & ~stale & safe;

  // Ask for the place again, and give the scheduler ahead_term less the
  // place, which is -(guard + 1), to add to the new place
  assign replace = busy & stale & ~issued_all;
  assign term_base = ahead_term - {3'b000, frame_row};
  assign done_issuing = ~busy | issued_all;
  assign issue = {y, addr, words, offset, fmt, x, w, y_end};

endmodule

// Write scheduler
module write_scheduler #(
  parameter SLOTS = 16
) (
  input clk,
  input rst_n,
  input scan_en,

  // rectangle queue
  input [1:0] rq_head_valid,
  output rq_pop_req,
  output rq_pop_link,
  input rq_desc_valid,
  input rq_desc_link,
  input [63:0] rq_desc,

  // configuration
  input [1:0] te_sync_en,
  input [15:0] latency0,
  input [15:0] latency1,
  input [15:0] line_time0,
  input [15:0] line_time1,
  input [11:0] lines0,
  input [11:0] lines1,
  input [1:0] lines_write,

  // trackers
  input [1:0] est_valid,
  input [11:0] s_ahead0,
  input [11:0] s_ahead1,
  input [12:0] hi_limit0,
  input [12:0] hi_limit1,

  // line fill
  output fill_load,
  output fill_load_link,
  output [4:0] fill_load_slot,
  output [SLOTS*9-1:0] fill_slot_words,
  output [SLOTS*11-1:0] fill_slot_rows,
  output [SLOTS-1:0] fill_slot_sent,
  input fill_done,
  input [4:0] fill_done_slot,
  input fill_done_first,
  input [9:0] fill_done_addr,
  input [1:0] fill_free,
  input [4:0] fill_free_slot0,
  input [4:0] fill_free_slot1,
  input [1:0] fill_free_last,

  // packetizer issue, link 0
  output iss0_valid,
  input iss0_ready,
  output [4:0] iss0_slot,
  output [10:0] iss0_row,
  output [9:0] iss0_addr,
  output [8:0] iss0_words,
  output [3:0] iss0_offset,
  output iss0_fmt,
  output [8:0] iss0_x,
  output [8:0] iss0_w,
  output [10:0] iss0_y_end,
  input sent0,
  input [4:0] sent0_slot,

  // packetizer issue, link 1
  output iss1_valid,
  input iss1_ready,
  output [4:0] iss1_slot,
  output [10:0] iss1_row,
  output [9:0] iss1_addr,
  output [8:0] iss1_words,
  output [3:0] iss1_offset,
  output iss1_fmt,
  output [8:0] iss1_x,
  output [8:0] iss1_w,
  output [10:0] iss1_y_end,
  input sent1,
  input [4:0] sent1_slot,

  output [4:0] slots_used0,
  output [4:0] slots_used1
);

  localparam LOAD_IDLE = 2'd0;
  localparam LOAD_WAIT = 2'd1;
  localparam LOAD_PLACE = 2'd2;
  localparam LOAD_GUARD = 2'd3;
  localparam integer LINK_LIMIT = SLOTS - 1;
  localparam [4:0] LINK_MAX = LINK_LIMIT[4:0];

  reg [1:0] load_state;
  reg load_prefer;
  reg [4:0] used0;
  reg [4:0] used1;
  reg load_link;
  reg load_fmt;
  reg [8:0] load_x;
  reg [8:0] load_w;
  reg [8:0] load_x_end;
  reg [10:0] load_y;
  reg [10:0] load_y_end;
  reg [10:0] load_rows;
  reg [SLOTS-1:0] load_target;
  reg [4:0] load_index;
  reg [10:0] frame_row;
  reg [21:0] frame_step;
  reg [3:0] frame_count;
  reg frame_dirty;
  reg replace_busy;
  reg replace_run;
  reg replace_link;
  reg [SLOTS-1:0] replace_target;

  reg issue_valid0;
  reg issue_valid1;
  reg [4:0] issue_slot0;
  reg [4:0] issue_slot1;
  reg [63:0] issue_fields0;
  reg [63:0] issue_fields1;

  wire [SLOTS-1:0] busy;
  wire [SLOTS-1:0] slot_link;
  wire [SLOTS-1:0] finished;
  wire [SLOTS-1:0] candidate;
  wire [SLOTS-1:0] overlap;
  wire [SLOTS*64-1:0] issue;
  wire [SLOTS-1:0] free_below;
  wire [22:0] unused_desc_bits;
  wire [SLOTS-1:0] first_free;
  wire [SLOTS-1:0] slot_load;
  wire [SLOTS-1:0] slot_guard;
  wire [SLOTS-1:0] grant0;
  wire [SLOTS-1:0] grant1;
  wire [SLOTS-1:0] pick;
  wire pick_open0;
  wire pick_open1;
  wire found0;
  wire found1;
  wire want0;
  wire want1;
  wire place;
  wire [3:0] load_offset;
  wire [3:0] unused_span_low;
  wire [8:0] load_words;
  wire divider_done;
  wire [11:0] guard;
  wire [13:0] guard_term;
  wire [11:0] load_lines;
  wire [SLOTS-1:0] replace;
  wire [SLOTS*14-1:0] term_base;
  wire [SLOTS-1:0] replace_below;
  wire [SLOTS-1:0] replace_first;
  wire replace_start;
  wire replace_write;
  wire replace_wanted;
  wire [10:0] replace_y;
  wire [13:0] replace_base;
  wire [11:0] replace_lines;
  wire [13:0] term_add;
  wire frame_link;
  wire guard_fresh;
  reg [4:0] first_free_index;
  reg [4:0] grant0_index;
  reg [4:0] grant1_index;
  wire [63:0] grant0_fields;
  wire [63:0] grant1_fields;

  integer k;
  genvar i;
  genvar b;

  // Choose the link to load, alternating when both wait
  assign want0 = rq_head_valid[0] & (used0 < LINK_MAX);
  assign want1 = rq_head_valid[1] & (used1 < LINK_MAX);
  assign rq_pop_req = (load_state == LOAD_IDLE) & ~replace_busy & ~replace_wanted & free_below[SLOTS-1] & (want0 | want1);
  assign rq_pop_link = want1 & (~want0 | load_prefer);

  // Ignore the descriptor's reserved bits
  assign unused_desc_bits = {rq_desc[62:59], rq_desc[47:43], rq_desc[31:25], rq_desc[15:9]};

  // Find the lowest free slot
  prefix_or #(
    .WIDTH(SLOTS)
  ) u_free_below (
    .in(~busy),
    .out(free_below)
  );

  assign first_free = ~busy & ~{free_below[SLOTS-2:0], 1'b0};

  always @* begin
    first_free_index = 5'd0;
    for (k = 0; k < SLOTS; k = k + 1) begin
      first_free_index = first_free_index | ({5{first_free[k]}} & k[4:0]);
    end
  end

  // Derive the row layout of the rectangle
  // A row starts at byte 15X of the half line, which is byte (-X) mod 16 of
  // its first word, and takes ceil((offset + 15W) / 16) words.
  assign load_offset = ~load_x[3:0] + 4'd1;
  assign {load_words, unused_span_low} = {load_w, 4'b0000} - {4'b0000, load_w} + {9'd0, load_offset} + 13'd15;

  assign place = (load_state == LOAD_PLACE);
  assign slot_load = load_target & {SLOTS{place}};
  assign slot_guard = (load_target & {SLOTS{(load_state == LOAD_GUARD) & divider_done}}) |
    (replace_target & {SLOTS{replace_write}});
  assign load_lines = load_link ? lines1 : lines0;

  // ahead_term = frame_row - guard - 1: at a load the guard is the divider's,
  // and at a new place the slot's own, -(guard + 1) being its term_base
  assign term_add = replace_busy ? replace_base : ~{2'b00, guard};
  assign guard_term = {3'b000, frame_row} + term_add;

  // A place is fresh when no LINES write of its link came at or after the
  // cycle in which its reduction took LINES
  assign frame_link = replace_busy ? replace_link : load_link;
  assign guard_fresh = ~frame_dirty & ~(frame_link ? lines_write[1] : lines_write[0]);

  // Load one descriptor at a time
  always @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_prefer <= 1'b0;
      load_link <= 1'b0;
      load_fmt <= 1'b0;
      load_x <= 9'd0;
      load_w <= 9'd0;
      load_x_end <= 9'd0;
      load_y <= 11'd0;
      load_y_end <= 11'd0;
      load_rows <= 11'd0;
      load_target <= {SLOTS{1'b0}};
      load_index <= 5'd0;
    end
    else begin
      case (load_state)
        LOAD_IDLE: begin
          if (rq_pop_req) begin
            load_prefer <= ~rq_pop_link;
            load_state <= LOAD_WAIT;
          end
        end
        LOAD_WAIT: begin
          if (rq_desc_valid) begin
            load_link <= rq_desc_link;
            load_fmt <= rq_desc[63];
            load_x <= rq_desc[8:0];
            load_w <= rq_desc[24:16];
            load_x_end <= rq_desc[8:0] + rq_desc[24:16] - 9'd1;
            load_y <= rq_desc[42:32];
            load_y_end <= rq_desc[42:32] + rq_desc[58:48] - 11'd1;
            load_rows <= rq_desc[58:48];
            load_target <= first_free;
            load_index <= first_free_index;
            load_state <= LOAD_PLACE;
          end
        end
        LOAD_PLACE: begin
          load_state <= LOAD_GUARD;
        end
        LOAD_GUARD: begin
          if (divider_done) begin
            load_state <= LOAD_IDLE;
          end
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // Place a loaded slot's row again after a LINES write of its link
  // A slot whose place is stale asks for a new one. While the loader is idle,
  // the lowest such slot is chosen, its next row is reduced modulo the LINES
  // now in force, and the result is written as at a load. Descriptors wait
  // meanwhile; the slot offers no row until a fresh place is written.
  prefix_or #(
    .WIDTH(SLOTS)
  ) u_replace_below (
    .in(replace),
    .out(replace_below)
  );

  assign replace_wanted = replace_below[SLOTS-1];
  assign replace_first = replace & ~{replace_below[SLOTS-2:0], 1'b0};
  assign replace_start = (load_state == LOAD_IDLE) & ~replace_busy & replace_wanted;
  assign replace_write = replace_run & (frame_count == 4'd0);

  generate
    for (b = 0; b < 11; b = b + 1) begin : replace_row_bit
      wire [SLOTS-1:0] column;
      for (i = 0; i < SLOTS; i = i + 1) begin : gather
        assign column[i] = issue[i*64 + 53 + b];
      end
      assign replace_y[b] = |(column & replace_target);
    end
    for (b = 0; b < 14; b = b + 1) begin : replace_base_bit
      wire [SLOTS-1:0] column;
      for (i = 0; i < SLOTS; i = i + 1) begin : gather
        assign column[i] = term_base[i*14 + b];
      end
      assign replace_base[b] = |(column & replace_target);
    end
  endgenerate

  assign replace_lines = replace_link ? lines1 : lines0;

  always @(posedge clk) begin
    if (!rst_n) begin
      replace_busy <= 1'b0;
      replace_run <= 1'b0;
      replace_link <= 1'b0;
      replace_target <= {SLOTS{1'b0}};
    end
    else if (replace_start) begin
      replace_busy <= 1'b1;
      replace_run <= 1'b0;
      replace_link <= |(replace_first & slot_link);
      replace_target <= replace_first;
    end
    else if (replace_write) begin
      replace_busy <= 1'b0;
      replace_run <= 1'b0;
    end
    else if (replace_busy) begin
      replace_run <= 1'b1;
    end
  end

  // Reduce the row modulo LINES, beside the divider at a load
  // One compare and subtract of LINES << k for k from 10 down to 0 takes
  // 11 cycles, fewer than the divider's 19.
  always @(posedge clk) begin
    if (!rst_n) begin
      frame_row <= 11'd0;
      frame_step <= 22'd0;
      frame_count <= 4'd0;
      frame_dirty <= 1'b0;
    end
    else if (place) begin
      frame_row <= load_y;
      frame_step <= {load_lines, 10'd0};
      frame_count <= 4'd11;
      frame_dirty <= load_link ? lines_write[1] : lines_write[0];
    end
    else if (replace_busy & ~replace_run) begin
      frame_row <= replace_y;
      frame_step <= {replace_lines, 10'd0};
      frame_count <= 4'd11;
      frame_dirty <= replace_link ? lines_write[1] : lines_write[0];
    end
    else begin
      if (frame_count != 4'd0) begin
        if ({11'd0, frame_row} >= frame_step) begin
          frame_row <= frame_row - frame_step[10:0];
        end
        frame_step <= {1'b0, frame_step[21:1]};
        frame_count <= frame_count - 4'd1;
      end
      if (frame_link ? lines_write[1] : lines_write[0]) begin
        frame_dirty <= 1'b1;
      end
    end
  end

  // Compute the guard with the shared divider
  guard_divider u_guard (
    .clk(clk),
    .rst_n(rst_n),
    .start(place),
    .fmt(load_fmt),
    .width(load_w),
    .latency(load_link ? latency1 : latency0),
    .line_time(load_link ? line_time1 : line_time0),
    .done(divider_done),
    .guard(guard)
  );

  // Count the slots of each link
  always @(posedge clk) begin
    if (!rst_n) begin
      used0 <= 5'd0;
      used1 <= 5'd0;
    end
    else begin
      used0 <= used0 + {4'd0, place & ~load_link} - {4'd0, fill_free[0] & fill_free_last[0]};
      used1 <= used1 + {4'd0, place & load_link} - {4'd0, fill_free[1] & fill_free_last[1]};
    end
  end

  assign slots_used0 = used0;
  assign slots_used1 = used1;

  // Announce the loaded slot to the line fill
  assign fill_load = place;
  assign fill_load_link = load_link;
  assign fill_load_slot = load_index;

  // Slots
  generate
    for (i = 0; i < SLOTS; i = i + 1) begin : slot
      scheduler_slot #(
        .SLOTS(SLOTS),
        .INDEX(i)
      ) u_slot (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(slot_load[i]),
        .load_link(load_link),
        .load_fmt(load_fmt),
        .load_x(load_x),
        .load_w(load_w),
        .load_x_end(load_x_end),
        .load_y(load_y),
        .load_y_end(load_y_end),
        .load_rows(load_rows),
        .load_words(load_words),
        .load_offset(load_offset),
        .load_blockers(overlap),
        .guard_write(slot_guard[i]),
        .guard_fresh(guard_fresh),
        .guard_term(guard_term),
        .guard_row(frame_row),
        .overlap(overlap[i]),
        .te_sync_en(te_sync_en),
        .est_valid(est_valid),
        .s_ahead0(s_ahead0),
        .s_ahead1(s_ahead1),
        .hi_limit0(hi_limit0),
        .hi_limit1(hi_limit1),
        .lines0(lines0),
        .lines1(lines1),
        .lines_write(lines_write),
        .pick_open({pick_open1, pick_open0}),
        .pick(pick[i]),
        .finished(finished),
        .fill_done(fill_done),
        .fill_done_slot(fill_done_slot),
        .fill_done_first(fill_done_first),
        .fill_done_addr(fill_done_addr),
        .sent({sent1, sent0}),
        .sent0_slot(sent0_slot),
        .sent1_slot(sent1_slot),
        .fill_free(fill_free),
        .fill_free_slot0(fill_free_slot0),
        .fill_free_slot1(fill_free_slot1),
        .fill_free_last(fill_free_last),
        .busy(busy[i]),
        .link(slot_link[i]),
        .done_issuing(finished[i]),
        .candidate(candidate[i]),
        .issue(issue[i*64 +: 64]),
        .words(fill_slot_words[i*9 +: 9]),
        .rows(fill_slot_rows[i*11 +: 11]),
        .sent_waiting(fill_slot_sent[i]),
        .replace(replace[i]),
        .term_base(term_base[i*14 +: 14])
      );
    end
  endgenerate

  // Pick one safe row for each link with a free issue register
  // A pick waits for the packetizer's ready, so at most one row queues
  // ahead of the row being sent, as the guard assumes.
  assign pick_open0 = iss0_ready & ~issue_valid0;
  assign pick_open1 = iss1_ready & ~issue_valid1;

  round_robin_pick #(
    .WIDTH(SLOTS)
  ) u_pick0 (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidate & ~slot_link),
    .enable(pick_open0),
    .grant(grant0),
    .found(found0)
  );

  round_robin_pick #(
    .WIDTH(SLOTS)
  ) u_pick1 (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidate & slot_link),
    .enable(pick_open1),
    .grant(grant1),
    .found(found1)
  );

  assign pick = grant0 | grant1;

  // Select the picked slot's fields
  generate
    for (b = 0; b < 64; b = b + 1) begin : field
      wire [SLOTS-1:0] column;
      for (i = 0; i < SLOTS; i = i + 1) begin : gather
        assign column[i] = issue[i*64 + b];
      end
      assign grant0_fields[b] = |(column & grant0);
      assign grant1_fields[b] = |(column & grant1);
    end
  endgenerate

  always @* begin
    grant0_index = 5'd0;
    grant1_index = 5'd0;
    for (k = 0; k < SLOTS; k = k + 1) begin
      grant0_index = grant0_index | ({5{grant0[k]}} & k[4:0]);
      grant1_index = grant1_index | ({5{grant1[k]}} & k[4:0]);
    end
  end

  // Hold each issue until the packetizer takes it
  always @(posedge clk) begin
    if (!rst_n) begin
      issue_valid0 <= 1'b0;
      issue_valid1 <= 1'b0;
      issue_slot0 <= 5'd0;
      issue_slot1 <= 5'd0;
      issue_fields0 <= 64'd0;
      issue_fields1 <= 64'd0;
    end
    else begin
      if (found0) begin
        issue_valid0 <= 1'b1;
        issue_slot0 <= grant0_index;
        issue_fields0 <= grant0_fields;
      end
      else if (iss0_ready) begin
        issue_valid0 <= 1'b0;
      end
      if (found1) begin
        issue_valid1 <= 1'b1;
        issue_slot1 <= grant1_index;
        issue_fields1 <= grant1_fields;
      end
      else if (iss1_ready) begin
        issue_valid1 <= 1'b0;
      end
    end
  end

  assign iss0_valid = issue_valid0;
  assign iss0_slot = issue_slot0;
  assign {iss0_row, iss0_addr, iss0_words, iss0_offset, iss0_fmt, iss0_x, iss0_w, iss0_y_end} = issue_fields0;
  assign iss1_valid = issue_valid1;
  assign iss1_slot = issue_slot1;
  assign {iss1_row, iss1_addr, iss1_words, iss1_offset, iss1_fmt, iss1_x, iss1_w, iss1_y_end} = issue_fields1;

endmodule

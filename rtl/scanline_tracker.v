// Scanline tracker
module scanline_tracker (
  input clk,
  input rst_n,
  input te,
  input sync_en,
  input [11:0] lines,
  input [15:0] line_time,
  input [11:0] te_line,
  input [11:0] te_window,
  input [11:0] margin_base,
  input [3:0] drift_shift,
  output reg est_valid,
  output reg [11:0] s_ahead,
  output reg [12:0] hi_limit,
  output [11:0] estimate,
  output [11:0] lines_since_te,
  output reg glitch,
  output reg missing
);

  wire te_sync;
  reg te_last;
  reg [1:0] settle;
  reg sync_en_last;
  reg [15:0] line_timer;
  reg [11:0] line;
  reg [12:0] since;
  reg [11:0] drift;
  reg in_window;

  wire te_rise;
  wire sync_rise;
  wire accept;
  wire tick;
  wire [12:0] line_next;
  wire line_wrap;
  wire [11:0] since_held;
  wire [12:0] since_step;
  wire [11:0] since_step_held;
  wire [11:0] drift_source;
  wire [11:0] drift_mask;
  wire [11:0] drift_up;
  wire [12:0] missing_limit;
  wire missing_now;
  wire [12:0] ahead_sum;
  wire ahead_over;
  wire [12:0] ahead_less;
  wire unused_ahead_carry;
  wire signed [14:0] limit_full;
  wire signed [14:0] limit_base;
  wire [12:0] distance;
  wire [12:0] distance_back;
  wire [13:0] distance_wrapped;
  wire [13:0] distance_back_wrapped;
  wire window_next;

  // Synchronize the TE pin
  sync_bits #(
    .WIDTH(1)
  ) u_te_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(te),
    .q(te_sync)
  );

  // Detect a rising edge on the second stage
  // te_last holds 1 until the synchronizer has settled after reset, so a TE
  // pin that is already high at reset release does not count as an edge.
  assign te_rise = te_sync & ~te_last;
  assign sync_rise = sync_en & ~sync_en_last;
  assign accept = te_rise & (~est_valid | sync_rise | in_window);

  // Advance the line at each line time
  assign tick = (line_timer == 16'd0);
  assign line_next = {1'b0, line} + 13'd1;
  assign line_wrap = (line_next >= {1'b0, lines});

  // Hold lines since TE at 4095 for the outputs
  assign since_held = since[12] ? 12'hfff : since[11:0];
  assign since_step = (since == 13'h1fff) ? since : since + 13'd1;
  assign since_step_held = since_step[12] ? 12'hfff : since_step[11:0];

  // Round the drift up, so that it covers the whole error of a part line
  assign drift_source = tick ? since_step_held : since_held;
  assign drift_mask = ~(12'hfff << drift_shift);
  assign drift_up = (drift_source >> drift_shift) + {11'd0, |(drift_source & drift_mask)};

  // Detect a missing TE
  assign missing_limit = {1'b0, lines} + {2'b00, lines[11:1]};
  assign missing_now = est_valid & (since >= missing_limit);

  // Wrap the line ahead by drift into the frame
  // One subtraction is exact whenever hi_limit is above 0, because the drift
  // is then below half a frame. Otherwise no row is safe and s_ahead is unused.
  assign ahead_sum = {1'b0, line} + {1'b0, drift};
  assign ahead_over = (ahead_sum >= {1'b0, lines});
  assign ahead_less = ahead_sum - {1'b0, lines};
  assign unused_ahead_carry = ahead_less[12];

  // Narrow the safe window by twice the drift
  assign limit_base = {3'b000, lines} - {3'b000, margin_base};
  assign limit_full = limit_base - {2'b00, drift, 1'b0};

  // Measure the distance to TE_LINE either way round the frame
  assign distance = {1'b0, line} - {1'b0, te_line};
  assign distance_back = {1'b0, te_line} - {1'b0, line};
  assign distance_wrapped = {distance[12], distance} + {2'b00, lines};
  assign distance_back_wrapped = {distance_back[12], distance_back} + {2'b00, lines};
  assign window_next = distance[12] ?
    ((distance_back <= {1'b0, te_window}) | (distance_wrapped <= {2'b00, te_window})) :
    ((distance <= {1'b0, te_window}) | (distance_back_wrapped <= {2'b00, te_window}));

  always @(posedge clk) begin
    if (!rst_n) begin
      te_last <= 1'b1;
      settle <= 2'b00;
      sync_en_last <= 1'b0;
      line_timer <= line_time - 16'd1;
      line <= 12'd0;
      since <= 13'd0;
      drift <= 12'd0;
      in_window <= 1'b0;
      est_valid <= 1'b0;
      s_ahead <= 12'd0;
      hi_limit <= 13'd0;
      glitch <= 1'b0;
      missing <= 1'b0;
    end
    else begin
      settle <= {settle[0], 1'b1};
      if (settle[1]) begin
        te_last <= te_sync;
      end
      sync_en_last <= sync_en;
      in_window <= window_next;
      glitch <= te_rise & ~accept;
      missing <= ~accept & missing_now;

      // Restart the estimate on an accepted edge
      if (accept) begin
        line_timer <= line_time - 16'd1;
        line <= te_line;
        since <= 13'd0;
        drift <= 12'd0;
        s_ahead <= te_line;
        hi_limit <= (limit_base < 15'sd0) ? 13'd0 : limit_base[12:0];
        est_valid <= 1'b1;
      end
      else begin
        // Step the drift with the line, so that the estimate and its drift
        // never come from different lines.
        if (tick) begin
          line_timer <= line_time - 16'd1;
          line <= line_wrap ? 12'd0 : line_next[11:0];
          since <= since_step;
        end
        else begin
          line_timer <= line_timer - 16'd1;
        end
        drift <= drift_up;
        s_ahead <= ahead_over ? ahead_less[11:0] : ahead_sum[11:0];
        hi_limit <= (limit_full < 15'sd0) ? 13'd0 : limit_full[12:0];
        if (sync_rise | missing_now) begin
          est_valid <= 1'b0;
        end
      end
    end
  end

  assign estimate = line;
  assign lines_since_te = since_held;

endmodule

// Register file
module csr_regs #(
  parameter SLOTS = 16
) (
  input clk,
  input rst_n,
  input scan_en,
  input req,
  input write,
  input [11:0] addr,
  input [31:0] wdata,
  output ack,
  output [31:0] rdata,
  output irq,
  output [1:0] te_sync_en,
  output [11:0] lines0,
  output [11:0] lines1,
  output [1:0] lines_write,
  output [15:0] line_time0,
  output [15:0] line_time1,
  output [11:0] te_line0,
  output [11:0] te_line1,
  output [11:0] te_window0,
  output [11:0] te_window1,
  output [11:0] margin_base0,
  output [11:0] margin_base1,
  output [3:0] drift_shift0,
  output [3:0] drift_shift1,
  output [15:0] latency0,
  output [15:0] latency1,
  output [31:0] opcodes0,
  output [31:0] opcodes1,
  output rect_push,
  output rect_push_link,
  output [63:0] rect_push_desc,
  input [1:0] rect_full,
  input [6:0] rect_level0,
  input [6:0] rect_level1,
  output [1:0] dcs_push,
  output [31:0] dcs_wdata,
  input [8:0] dcs_level0,
  input [8:0] dcs_level1,
  input [1:0] dcs_full,
  input [1:0] te_valid,
  input [11:0] estimate0,
  input [11:0] estimate1,
  input [11:0] lines_since_te0,
  input [11:0] lines_since_te1,
  input [1:0] te_glitch,
  input [1:0] te_missing,
  input [1:0] cmp_last_err,
  input [1:0] row_sent,
  input [4:0] slots_used0,
  input [4:0] slots_used1
);

  // global word addresses
  localparam [2:0] REG_ID = 3'd0;
  localparam [2:0] REG_CTRL = 3'd1;
  localparam [2:0] REG_STATUS = 3'd2;
  localparam [2:0] REG_IRQ_STATUS = 3'd3;
  localparam [2:0] REG_IRQ_ENABLE = 3'd4;
  localparam [2:0] REG_SLOTS = 3'd5;

  // link word addresses
  localparam [4:0] REG_LINES = 5'd0;
  localparam [4:0] REG_LINE_TIME = 5'd1;
  localparam [4:0] REG_TE_LINE = 5'd2;
  localparam [4:0] REG_TE_WINDOW = 5'd3;
  localparam [4:0] REG_MARGIN = 5'd4;
  localparam [4:0] REG_LATENCY = 5'd5;
  localparam [4:0] REG_OPCODES = 5'd6;
  localparam [4:0] REG_RECT_LO = 5'd7;
  localparam [4:0] REG_RECT_HI = 5'd8;
  localparam [4:0] REG_RECT_STATUS = 5'd9;
  localparam [4:0] REG_DCS_DATA = 5'd10;
  localparam [4:0] REG_DCS_STATUS = 5'd11;
  localparam [4:0] REG_ROWS_SENT = 5'd12;
  localparam [4:0] REG_TRACK = 5'd13;

  localparam [31:0] BLOCK_ID = 32'h44534901;
  localparam [31:0] SLOT_COUNT = SLOTS;

  reg access_valid;
  reg access_write;
  reg [9:0] access_word;
  reg [31:0] access_data;
  reg ack_pulse;
  reg [31:0] read_data;
  reg [31:0] read_value;
  reg [9:0] irq_status;
  reg irq_level;
  reg rect_push_pulse;
  reg rect_push_side;
  reg [1:0] dcs_push_pulse;
  reg [31:0] rect_count;
  reg [31:0] dcs_count;
  reg [31:0] rows_count;

  // configuration, link 0 in the low half of each vector
  reg [1:0] ctrl;
  reg [9:0] irq_enable;
  wire [23:0] lines;
  wire [1:0] lines_strobe;
  wire [31:0] line_time;
  wire [23:0] te_line;
  wire [23:0] te_window;
  wire [31:0] margin;
  wire [31:0] latency;
  wire [63:0] opcodes;
  wire [35:0] rect_lo;

  wire global_hit;
  wire link_hit;
  wire write_strobe;
  wire ctrl_clk;
  wire irq_enable_clk;
  wire [1:0] rect_error;
  wire [1:0] dcs_error;
  wire [1:0] rect_take;
  wire [1:0] dcs_take;
  wire [9:0] irq_events;
  wire [9:0] irq_clear;
  wire [17:0] push_lo;

  // capture the access
  always @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end
    else begin
      access_valid <= req;
    end
  end

  // The address and data stay in place until the next request, so the
  // queue push below reads them in the cycle after the decode.
  always @(posedge clk) begin
    if (req) begin
      access_write <= write;
      access_word <= addr[11:2];
      access_data <= wdata;
    end
  end

  // decode
  assign global_hit = access_word[9:3] == 7'd0;
  assign link_hit = access_word[9:6] == 4'd1;
  assign write_strobe = access_valid & access_write;

  // global configuration
  clock_gate u_ctrl_gate (
    .clk(clk),
    .enable(!rst_n | (write_strobe & global_hit & (access_word[2:0] == REG_CTRL))),
    .test_enable(scan_en),
    .gated_clk(ctrl_clk)
  );

  always @(posedge ctrl_clk) begin
    if (!rst_n) begin
      ctrl <= 2'b00;
    end
    else begin
      ctrl <= access_data[1:0];
    end
  end

  clock_gate u_irq_enable_gate (
    .clk(clk),
    .enable(!rst_n | (write_strobe & global_hit & (access_word[2:0] == REG_IRQ_ENABLE))),
    .test_enable(scan_en),
    .gated_clk(irq_enable_clk)
  );

  always @(posedge irq_enable_clk) begin
    if (!rst_n) begin
      irq_enable <= 10'd0;
    end
    else begin
      irq_enable <= access_data[9:0];
    end
  end

  // link registers
  genvar n;
  generate
    for (n = 0; n < 2; n = n + 1) begin : g_link
      wire link_write;
      wire lines_clk;
      wire line_time_clk;
      wire te_line_clk;
      wire te_window_clk;
      wire margin_clk;
      wire latency_clk;
      wire opcodes_clk;
      wire rect_lo_clk;
      reg [11:0] lines_value;
      reg [15:0] line_time_value;
      reg [11:0] te_line_value;
      reg [11:0] te_window_value;
      reg [15:0] margin_value;
      reg [15:0] latency_value;
      reg [31:0] opcodes_value;
      reg [17:0] rect_lo_value;
      wire [9:0] x_end;
      wire [11:0] y_end;
      wire descriptor_ok;
      wire rect_hi_write;
      wire dcs_data_write;

      assign link_write = write_strobe & link_hit & (access_word[5] == n);
      assign lines[12*n +: 12] = lines_value;
      assign lines_strobe[n] = link_write & (access_word[4:0] == REG_LINES);
      assign line_time[16*n +: 16] = line_time_value;
      assign te_line[12*n +: 12] = te_line_value;
      assign te_window[12*n +: 12] = te_window_value;
      assign margin[16*n +: 16] = margin_value;
      assign latency[16*n +: 16] = latency_value;
      assign opcodes[32*n +: 32] = opcodes_value;
      assign rect_lo[18*n +: 18] = rect_lo_value;

      clock_gate u_lines_gate (
        .clk(clk),
        .enable(!rst_n | lines_strobe[n]),
        .test_enable(scan_en),
        .gated_clk(lines_clk)
      );

      always @(posedge lines_clk) begin
        if (!rst_n) begin
          lines_value <= 12'd1812;
        end
        else begin
          lines_value <= access_data[11:0];
        end
      end

      clock_gate u_line_time_gate (
        .clk(clk),
        .enable(!rst_n | (link_write & (access_word[4:0] == REG_LINE_TIME))),
        .test_enable(scan_en),
        .gated_clk(line_time_clk)
      );

      always @(posedge line_time_clk) begin
        if (!rst_n) begin
          line_time_value <= 16'd4000;
        end
        else begin
          line_time_value <= access_data[15:0];
        end
      end

      clock_gate u_te_line_gate (
        .clk(clk),
        .enable(!rst_n | (link_write & (access_word[4:0] == REG_TE_LINE))),
        .test_enable(scan_en),
        .gated_clk(te_line_clk)
      );

      always @(posedge te_line_clk) begin
        if (!rst_n) begin
          te_line_value <= 12'd0;
        end
        else begin
          te_line_value <= access_data[11:0];
        end
      end

      clock_gate u_te_window_gate (
        .clk(clk),
        .enable(!rst_n | (link_write & (access_word[4:0] == REG_TE_WINDOW))),
        .test_enable(scan_en),
        .gated_clk(te_window_clk)
      );

      always @(posedge te_window_clk) begin
        if (!rst_n) begin
          te_window_value <= 12'd16;
        end
        else begin
          te_window_value <= access_data[11:0];
        end
      end

      // margin as {DRIFT_SHIFT, MARGIN_BASE}
      clock_gate u_margin_gate (
        .clk(clk),
        .enable(!rst_n | (link_write & (access_word[4:0] == REG_MARGIN))),
        .test_enable(scan_en),
        .gated_clk(margin_clk)
      );

      always @(posedge margin_clk) begin
        if (!rst_n) begin
          margin_value <= 16'h7008;
        end
        else begin
          margin_value <= {access_data[19:16], access_data[11:0]};
        end
      end

      clock_gate u_latency_gate (
        .clk(clk),
        .enable(!rst_n | (link_write & (access_word[4:0] == REG_LATENCY))),
        .test_enable(scan_en),
        .gated_clk(latency_clk)
      );

      always @(posedge latency_clk) begin
        if (!rst_n) begin
          latency_value <= 16'd256;
        end
        else begin
          latency_value <= access_data[15:0];
        end
      end

      clock_gate u_opcodes_gate (
        .clk(clk),
        .enable(!rst_n | (link_write & (access_word[4:0] == REG_OPCODES))),
        .test_enable(scan_en),
        .gated_clk(opcodes_clk)
      );

      always @(posedge opcodes_clk) begin
        if (!rst_n) begin
          opcodes_value <= 32'h7F772D2C;
        end
        else begin
          opcodes_value <= access_data;
        end
      end

      // RECT_LO as {W, X}
      clock_gate u_rect_lo_gate (
        .clk(clk),
        .enable(!rst_n | (link_write & (access_word[4:0] == REG_RECT_LO))),
        .test_enable(scan_en),
        .gated_clk(rect_lo_clk)
      );

      always @(posedge rect_lo_clk) begin
        if (!rst_n) begin
          rect_lo_value <= 18'd0;
        end
        else begin
          rect_lo_value <= {access_data[24:16], access_data[8:0]};
        end
      end

      // check the descriptor against the panel half
      assign x_end = {1'b0, rect_lo[18*n +: 9]} + {1'b0, rect_lo[18*n+9 +: 9]};
      assign y_end = {1'b0, access_data[10:0]} + {1'b0, access_data[26:16]};
      assign descriptor_ok = (rect_lo[18*n+9 +: 9] != 9'd0) & (access_data[26:16] != 11'd0) & (x_end <= 10'd272) & (y_end <= 12'd1812);

      // push or drop
      assign rect_hi_write = link_write & (access_word[4:0] == REG_RECT_HI);
      assign rect_take[n] = rect_hi_write & descriptor_ok & !rect_full[n];
      assign rect_error[n] = rect_hi_write & !(descriptor_ok & !rect_full[n]);
      assign dcs_data_write = link_write & (access_word[4:0] == REG_DCS_DATA);
      assign dcs_take[n] = dcs_data_write & !dcs_full[n];
      assign dcs_error[n] = dcs_data_write & dcs_full[n];

      // count pushes and rows sent
      always @(posedge clk) begin
        if (!rst_n) begin
          rect_count[16*n +: 16] <= 16'd0;
          dcs_count[16*n +: 16] <= 16'd0;
          rows_count[16*n +: 16] <= 16'd0;
        end
        else begin
          if (rect_take[n]) begin
            rect_count[16*n +: 16] <= rect_count[16*n +: 16] + 16'd1;
          end
          if (dcs_take[n]) begin
            dcs_count[16*n +: 16] <= dcs_count[16*n +: 16] + 16'd1;
          end
          if (row_sent[n]) begin
            rows_count[16*n +: 16] <= rows_count[16*n +: 16] + 16'd1;
          end
        end
      end
    end
  endgenerate

  // queue pushes
  always @(posedge clk) begin
    if (!rst_n) begin
      rect_push_pulse <= 1'b0;
      rect_push_side <= 1'b0;
      dcs_push_pulse <= 2'b00;
    end
    else begin
      rect_push_pulse <= |rect_take;
      rect_push_side <= rect_take[1];
      dcs_push_pulse <= dcs_take;
    end
  end

  assign push_lo = rect_push_side ? rect_lo[35:18] : rect_lo[17:0];
  assign rect_push = rect_push_pulse;
  assign rect_push_link = rect_push_side;
  assign rect_push_desc = {access_data[31], 4'd0, access_data[26:16], 5'd0, access_data[10:0], 7'd0, push_lo[17:9], 7'd0, push_lo[8:0]};
  assign dcs_push = dcs_push_pulse;
  assign dcs_wdata = access_data;

  // interrupt status, where an event wins over a clear in the same cycle
  assign irq_events = {dcs_error, rect_error, te_glitch, te_missing, cmp_last_err};
  assign irq_clear = (write_strobe & global_hit & (access_word[2:0] == REG_IRQ_STATUS)) ? access_data[9:0] : 10'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 10'd0;
      irq_level <= 1'b0;
    end
    else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  assign irq = irq_level;

  // read
  always @* begin
    read_value = 32'd0;
    if (global_hit) begin
      case (access_word[2:0])
        REG_ID: read_value = BLOCK_ID;
        REG_CTRL: read_value = {30'd0, ctrl};
        REG_STATUS: read_value = {11'd0, slots_used1, 3'd0, slots_used0, 6'd0, te_valid};
        REG_IRQ_STATUS: read_value = {22'd0, irq_status};
        REG_IRQ_ENABLE: read_value = {22'd0, irq_enable};
        REG_SLOTS: read_value = SLOT_COUNT;
        default: read_value = 32'd0;
      endcase
    end
    else if (link_hit) begin
      if (access_word[5]) begin
        case (access_word[4:0])
          REG_LINES: read_value = {20'd0, lines[23:12]};
          REG_LINE_TIME: read_value = {16'd0, line_time[31:16]};
          REG_TE_LINE: read_value = {20'd0, te_line[23:12]};
          REG_TE_WINDOW: read_value = {20'd0, te_window[23:12]};
          REG_MARGIN: read_value = {12'd0, margin[31:28], 4'd0, margin[27:16]};
          REG_LATENCY: read_value = {16'd0, latency[31:16]};
          REG_OPCODES: read_value = opcodes[63:32];
          REG_RECT_LO: read_value = {7'd0, rect_lo[35:27], 7'd0, rect_lo[26:18]};
          REG_RECT_STATUS: read_value = {rect_count[31:16], 9'd0, rect_level1};
          REG_DCS_STATUS: read_value = {dcs_count[31:16], 7'd0, dcs_level1};
          REG_ROWS_SENT: read_value = {16'd0, rows_count[31:16]};
          REG_TRACK: read_value = {4'd0, lines_since_te1, 4'd0, estimate1};
          default: read_value = 32'd0;
        endcase
      end
      else begin
        case (access_word[4:0])
          REG_LINES: read_value = {20'd0, lines[11:0]};
          REG_LINE_TIME: read_value = {16'd0, line_time[15:0]};
          REG_TE_LINE: read_value = {20'd0, te_line[11:0]};
          REG_TE_WINDOW: read_value = {20'd0, te_window[11:0]};
          REG_MARGIN: read_value = {12'd0, margin[15:12], 4'd0, margin[11:0]};
          REG_LATENCY: read_value = {16'd0, latency[15:0]};
          REG_OPCODES: read_value = opcodes[31:0];
          REG_RECT_LO: read_value = {7'd0, rect_lo[17:9], 7'd0, rect_lo[8:0]};
          REG_RECT_STATUS: read_value = {rect_count[15:0], 9'd0, rect_level0};
          REG_DCS_STATUS: read_value = {dcs_count[15:0], 7'd0, dcs_level0};
          REG_ROWS_SENT: read_value = {16'd0, rows_count[15:0]};
          REG_TRACK: read_value = {4'd0, lines_since_te0, 4'd0, estimate0};
          default: read_value = 32'd0;
        endcase
      end
    end
  end

  // answer one cycle after the decode
  always @(posedge clk) begin
    if (!rst_n) begin
      ack_pulse <= 1'b0;
    end
    else begin
      ack_pulse <= access_valid;
    end
  end

  always @(posedge clk) begin
    if (access_valid) begin
      read_data <= read_value;
    end
  end

  assign ack = ack_pulse;
  assign rdata = read_data;

  // configuration outputs
  assign te_sync_en = ctrl;
  assign lines0 = lines[11:0];
  assign lines1 = lines[23:12];
  // A LINES write, in the cycle before the new value shows
  assign lines_write = lines_strobe;
  assign line_time0 = line_time[15:0];
  assign line_time1 = line_time[31:16];
  assign te_line0 = te_line[11:0];
  assign te_line1 = te_line[23:12];
  assign te_window0 = te_window[11:0];
  assign te_window1 = te_window[23:12];
  assign margin_base0 = margin[11:0];
  assign margin_base1 = margin[27:16];
  assign drift_shift0 = margin[15:12];
  assign drift_shift1 = margin[31:28];
  assign latency0 = latency[15:0];
  assign latency1 = latency[31:16];
  assign opcodes0 = opcodes[31:0];
  assign opcodes1 = opcodes[63:32];

endmodule

// Guard divider
module guard_divider (
  input clk,
  input rst_n,
  input start,
  input fmt,
  input [8:0] width,
  input [15:0] latency,
  input [15:0] line_time,
  output reg done,
  output reg [11:0] guard
);

  localparam IDLE = 2'd0;
  localparam SUM = 2'd1;
  localparam DIVIDE = 2'd2;
  localparam ROUND = 2'd3;

  reg [1:0] state;
  reg [4:0] count;
  reg [13:0] bytes;
  reg [15:0] added;
  reg [15:0] divisor;
  reg [16:0] quotient;
  reg [15:0] remainder;

  wire [13:0] row_bytes;
  wire [16:0] numerator;
  wire [16:0] partial;
  wire [16:0] difference;

  // Count the packed bytes of a row and the fixed allowance
  // 12W for RGB888 and 15W for RGB101010, plus 5,184 bytes of a full-width
  // row, a full DCS queue and packet overhead queued ahead of it.
  assign row_bytes = fmt ? ({2'b00, width, 3'b000} + {3'b000, width, 2'b00}) : ({1'b0, width, 4'b0000} - {5'b00000, width});

  // Add the latency to half the bytes, rounded up
  assign numerator = {3'b000, bytes[13:1]} + {16'd0, bytes[0]} + {1'b0, added};

  // Shift in one numerator bit and subtract when the divisor fits
  assign partial = {remainder, quotient[16]};
  assign difference = partial - {1'b0, divisor};

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 5'd0;
      bytes <= 14'd0;
      added <= 16'd0;
      divisor <= 16'd0;
      quotient <= 17'd0;
      remainder <= 16'd0;
      done <= 1'b0;
      guard <= 12'd0;
    end
    else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            bytes <= row_bytes + 14'd5184;
            added <= latency;
            divisor <= line_time;
            state <= SUM;
          end
        end
        SUM: begin
          quotient <= numerator;
          remainder <= 16'd0;
          count <= 5'd16;
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (difference[16]) begin
            remainder <= partial[15:0];
            quotient <= {quotient[15:0], 1'b0};
          end
          else begin
            remainder <= difference[15:0];
            quotient <= {quotient[15:0], 1'b1};
          end
          count <= count - 5'd1;
          if (count == 5'd0) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          guard <= (quotient >= 17'd4095) ? 12'd4095 : quotient[11:0] + 12'd1;
          done <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

// Register port bridge
module csr_bridge (
  input reg_clk,
  input reg_rst_n,
  input csr_req,
  input csr_write,
  input [11:0] csr_addr,
  input [31:0] csr_wdata,
  output csr_ack,
  output [31:0] csr_rdata,
  input clk,
  input rst_n,
  output core_req,
  output core_write,
  output [11:0] core_addr,
  output [31:0] core_wdata,
  input core_ack,
  input [31:0] core_rdata
);

  reg request_level;
  reg ack_pulse;
  reg [31:0] reg_rdata;
  reg hold_write;
  reg [11:0] hold_addr;
  reg [31:0] hold_wdata;
  reg core_busy;
  reg core_abandoned;
  reg ack_level;
  reg core_req_pulse;
  reg [31:0] hold_rdata;

  wire ack_seen;
  wire request_seen;
  wire capture;

  // reg_clk side

  sync_bits #(.WIDTH(1)) u_ack_sync (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(ack_level),
    .q(ack_seen)
  );

  // Take a request only when the core has dropped its acknowledge, and never
  // in the acknowledge cycle, where the master still holds the old request.
  assign capture = csr_req & !request_level & !ack_seen & !ack_pulse;

  always @(posedge reg_clk) begin
    if (capture) begin
      hold_write <= csr_write;
      hold_addr <= csr_addr;
      hold_wdata <= csr_wdata;
    end
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_level <= 1'b0;
      ack_pulse <= 1'b0;
      reg_rdata <= 32'd0;
    end
    else begin
      ack_pulse <= request_level & ack_seen;
      if (capture) begin
        request_level <= 1'b1;
      end
      else if (ack_seen) begin
        request_level <= 1'b0;
      end
      if (request_level & ack_seen) begin
        reg_rdata <= hold_rdata;
      end
    end
  end

  assign csr_ack = ack_pulse & reg_rst_n;
  assign csr_rdata = reg_rdata;

  // core_clk side

  sync_bits #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_level),
    .q(request_seen)
  );

  // A request that drops while the core serves it was cut by a reg_clk reset.
  // Finish that access without an acknowledge, so that the level seen next
  // belongs to a new request and is never answered with the old one's data.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      core_abandoned <= 1'b0;
      ack_level <= 1'b0;
      core_req_pulse <= 1'b0;
    end
    else begin
      core_req_pulse <= 1'b0;
      if (!core_busy & !ack_level & request_seen) begin
        core_req_pulse <= 1'b1;
        core_busy <= 1'b1;
        core_abandoned <= 1'b0;
      end
      else if (core_busy) begin
        if (!request_seen) begin
          core_abandoned <= 1'b1;
        end
        if (core_ack) begin
          core_busy <= 1'b0;
          ack_level <= request_seen & !core_abandoned;
        end
      end
      else if (ack_level & !request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (core_busy & core_ack) begin
      hold_rdata <= core_rdata;
    end
  end

  assign core_req = core_req_pulse;
  assign core_write = hold_write;
  assign core_addr = hold_addr;
  assign core_wdata = hold_wdata;

endmodule

// Pass-through register slice
module pass_through (
  input clk,
  input rst_n,
  input scan_en,
  input [255:0] isp_data,
  input [31:0] isp_be,
  input isp_valid,
  output isp_ready,
  output [255:0] fab_data,
  output [31:0] fab_be,
  output fab_valid,
  input fab_ready
);

  reg output_full;
  reg skid_empty;
  reg [287:0] output_beat;
  reg [287:0] skid_beat;

  wire take;
  wire output_free;
  wire output_load;
  wire skid_load;
  wire output_clk;
  wire skid_clk;

  // handshakes
  assign isp_ready = skid_empty & rst_n;
  assign fab_valid = output_full & rst_n;
  assign take = isp_valid & isp_ready;
  assign output_free = !output_full | fab_ready;
  assign output_load = output_free & (!skid_empty | take);
  assign skid_load = take & !output_free;

  // track occupancy
  always @(posedge clk) begin
    if (!rst_n) begin
      output_full <= 1'b0;
      skid_empty <= 1'b1;
    end
    else begin
      if (output_free) begin
        output_full <= !skid_empty | take;
        skid_empty <= 1'b1;
      end
      else if (take) begin
        skid_empty <= 1'b0;
      end
    end
  end

  // output stage
  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always @(posedge output_clk) begin
    output_beat <= skid_empty ? {isp_be, isp_data} : skid_beat;
  end

  // skid stage
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_beat <= {isp_be, isp_data};
  end

  assign fab_data = output_beat[255:0];
  assign fab_be = output_beat[287:256];

endmodule

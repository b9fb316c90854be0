// Reset synchronizer
module reset_sync (
  input clk,
  input rst_in_n,
  input test_mode,
  output rst_out_n
);

  reg capture;
  reg settled;

  // assert at once, release on the second edge
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture <= 1'b0;
      settled <= 1'b0;
    end
    else begin
      capture <= 1'b1;
      settled <= capture;
    end
  end

  // Take the reset straight from the pin in test modes, so that scan controls it. Written as an OR
  // so that the pin reaches the output only through the test term and only the flops see it in
  // functional mode, which is the shape the crossing check recognizes.
  assign rst_out_n = settled | (test_mode & rst_in_n);

endmodule

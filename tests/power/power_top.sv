// Power activity wrapper
`timescale 1ns/1ps

module power_top;
  cocoara_dsi_tb bench ();

  string saif_file;

  // Dump the design's activity for the whole run
  initial begin
    if (!$value$plusargs("saif=%s", saif_file)) begin
      saif_file = "activity.saif";
    end
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end
endmodule

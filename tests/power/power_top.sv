// Power activity wrapper
`timescale 1ns/1ps

module power_top;
  cocoara_dsi_tb bench ();

  string dump_file;

  // Dump the design's activity for the whole run, in the format the build chose
  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "activity.saif";
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end
endmodule

// Trace comparison wrapper
`timescale 1ns/1ps

module trace_top;
  cocoara_dsi_tb bench ();

  string dump_file;

  // Dump every signal of the design for the whole run
  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "trace.vcd";
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end
endmodule

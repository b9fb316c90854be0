`verilator_config

// Trace the design under test alone
// The scope that $dumpvars names does not limit what a Verilator build
// traces, so the bench's own signals are switched off here.
tracing_off -scope "trace_top*"
tracing_on -scope "trace_top.bench.dut"
tracing_on -scope "trace_top.bench.dut.*"

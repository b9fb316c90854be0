{
  "top": "cocoara_dsi",
  "files": [
    "build/te_edge/src/rtl/async_fifo.v",
    "build/te_edge/src/rtl/byte_realigner.v",
    "build/te_edge/src/rtl/checksum_inserter.v",
    "build/te_edge/src/rtl/clock_gate.v",
    "build/te_edge/src/rtl/cocoara_dsi.v",
    "build/te_edge/src/rtl/csr_bridge.v",
    "build/te_edge/src/rtl/csr_regs.v",
    "build/te_edge/src/rtl/dcs_queue.v",
    "build/te_edge/src/rtl/guard_divider.v",
    "build/te_edge/src/rtl/lane_distributor.v",
    "build/te_edge/src/rtl/line_banks.v",
    "build/te_edge/src/rtl/line_fill.v",
    "build/te_edge/src/rtl/packet_builder.v",
    "build/te_edge/src/rtl/packetizer.v",
    "build/te_edge/src/rtl/pass_through.v",
    "build/te_edge/src/rtl/pixel_packer.v",
    "build/te_edge/src/rtl/ppi_transmitter.v",
    "build/te_edge/src/rtl/prefix_or.v",
    "build/te_edge/src/rtl/rect_queue.v",
    "build/te_edge/src/rtl/reset_sync.v",
    "build/te_edge/src/rtl/round_robin_pick.v",
    "build/te_edge/src/rtl/row_reader.v",
    "build/te_edge/src/rtl/scanline_tracker.v",
    "build/te_edge/src/rtl/scheduler_slot.v",
    "build/te_edge/src/rtl/sram_128x64.v",
    "build/te_edge/src/rtl/sram_256x128.v",
    "build/te_edge/src/rtl/sram_256x32.v",
    "build/te_edge/src/rtl/sync_bits.v",
    "build/te_edge/src/rtl/word_assembler.v",
    "build/te_edge/src/rtl/write_scheduler.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ppi_clk",
      "period_ns": 3.555,
      "target_ns": 3.555
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ppi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cocoara_dsi_tb",
    "files": [
      "build/te_edge/src/tb/bench_pkg.sv",
      "build/te_edge/src/tb/cocoara_dsi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=rst_core",
      "+test=rst_ppi",
      "+test=rst_reg_pt",
      "+test=te_faults",
      "+test=te_drift_lock",
      "+test=formats",
      "+test=dcs",
      "+test=order",
      "+test=regs",
      "+test=te_edge"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/te_edge/src/model/dsi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grades/1ghz/settings.tcl",
    "sdc": [
      "constraints/1ghz/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_ppi_word_rate_pct",
    "claimed": 100.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

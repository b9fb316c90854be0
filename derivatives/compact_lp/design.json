{
  "top": "cocoara_dsi",
  "files": [
    "build/compact_lp/src/rtl/async_fifo.v",
    "build/compact_lp/src/rtl/byte_realigner.v",
    "build/compact_lp/src/rtl/checksum_inserter.v",
    "build/compact_lp/src/rtl/clock_gate.v",
    "build/compact_lp/src/rtl/cocoara_dsi.v",
    "build/compact_lp/src/rtl/csr_bridge.v",
    "build/compact_lp/src/rtl/csr_regs.v",
    "build/compact_lp/src/rtl/dcs_queue.v",
    "build/compact_lp/src/rtl/guard_divider.v",
    "build/compact_lp/src/rtl/lane_distributor.v",
    "build/compact_lp/src/rtl/line_banks.v",
    "build/compact_lp/src/rtl/line_fill.v",
    "build/compact_lp/src/rtl/packet_builder.v",
    "build/compact_lp/src/rtl/packetizer.v",
    "build/compact_lp/src/rtl/pass_through.v",
    "build/compact_lp/src/rtl/pixel_packer.v",
    "build/compact_lp/src/rtl/ppi_transmitter.v",
    "build/compact_lp/src/rtl/prefix_or.v",
    "build/compact_lp/src/rtl/rect_queue.v",
    "build/compact_lp/src/rtl/reset_sync.v",
    "build/compact_lp/src/rtl/round_robin_pick.v",
    "build/compact_lp/src/rtl/row_reader.v",
    "build/compact_lp/src/rtl/scanline_tracker.v",
    "build/compact_lp/src/rtl/scheduler_slot.v",
    "build/compact_lp/src/rtl/sram_128x64.v",
    "build/compact_lp/src/rtl/sram_256x128.v",
    "build/compact_lp/src/rtl/sram_256x32.v",
    "build/compact_lp/src/rtl/sync_bits.v",
    "build/compact_lp/src/rtl/word_assembler.v",
    "build/compact_lp/src/rtl/write_scheduler.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/compact_lp/src/tb/bench_pkg.sv",
      "build/compact_lp/src/tb/cocoara_dsi_tb.sv"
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
  "model": "build/compact_lp/src/model/dsi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "derivatives/compact_lp/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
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

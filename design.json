{
  "top": "cocoara_dsi",
  "files": [
    "rtl/async_fifo.v",
    "rtl/byte_realigner.v",
    "rtl/checksum_inserter.v",
    "rtl/clock_gate.v",
    "rtl/cocoara_dsi.v",
    "rtl/csr_bridge.v",
    "rtl/csr_regs.v",
    "rtl/dcs_queue.v",
    "rtl/guard_divider.v",
    "rtl/lane_distributor.v",
    "rtl/line_banks.v",
    "rtl/line_fill.v",
    "rtl/packet_builder.v",
    "rtl/packetizer.v",
    "rtl/pass_through.v",
    "rtl/pixel_packer.v",
    "rtl/ppi_transmitter.v",
    "rtl/prefix_or.v",
    "rtl/rect_queue.v",
    "rtl/reset_sync.v",
    "rtl/round_robin_pick.v",
    "rtl/row_reader.v",
    "rtl/scanline_tracker.v",
    "rtl/scheduler_slot.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x32.v",
    "rtl/sync_bits.v",
    "rtl/word_assembler.v",
    "rtl/write_scheduler.v"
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
      "tb/bench_pkg.sv",
      "tb/cocoara_dsi_tb.sv"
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
      "+test=regs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dsi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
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

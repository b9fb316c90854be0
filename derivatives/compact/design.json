{
  "top": "cocoara_dsi",
  "files": [
    "build/update_done/src/rtl/async_fifo.v",
    "build/update_done/src/rtl/byte_realigner.v",
    "build/update_done/src/rtl/checksum_inserter.v",
    "build/update_done/src/rtl/clock_gate.v",
    "build/update_done/src/rtl/cocoara_dsi.v",
    "build/update_done/src/rtl/csr_bridge.v",
    "build/update_done/src/rtl/csr_regs.v",
    "build/update_done/src/rtl/dcs_queue.v",
    "build/update_done/src/rtl/guard_divider.v",
    "build/update_done/src/rtl/lane_distributor.v",
    "build/update_done/src/rtl/line_banks.v",
    "build/update_done/src/rtl/line_fill.v",
    "build/update_done/src/rtl/packet_builder.v",
    "build/update_done/src/rtl/packetizer.v",
    "build/update_done/src/rtl/pass_through.v",
    "build/update_done/src/rtl/pixel_packer.v",
    "build/update_done/src/rtl/ppi_transmitter.v",
    "build/update_done/src/rtl/prefix_or.v",
    "build/update_done/src/rtl/rect_queue.v",
    "build/update_done/src/rtl/reset_sync.v",
    "build/update_done/src/rtl/round_robin_pick.v",
    "build/update_done/src/rtl/row_reader.v",
    "build/update_done/src/rtl/scanline_tracker.v",
    "build/update_done/src/rtl/scheduler_slot.v",
    "build/update_done/src/rtl/sram_128x64.v",
    "build/update_done/src/rtl/sram_256x128.v",
    "build/update_done/src/rtl/sram_256x32.v",
    "build/update_done/src/rtl/sync_bits.v",
    "build/update_done/src/rtl/word_assembler.v",
    "build/update_done/src/rtl/write_scheduler.v"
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
      "build/update_done/src/tb/bench_pkg.sv",
      "build/update_done/src/tb/cocoara_dsi_tb.sv"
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
  "model": "build/update_done/src/model/dsi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "derivatives/compact/settings.tcl",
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

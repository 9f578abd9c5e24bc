{
  "top": "zuera",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply_vdd.sv",
    "rtl/pad_supply_vss.sv",
    "rtl/pad_supply_iovdd.sv",
    "rtl/pad_supply_iovss.sv",
    "rtl/gray_counter.sv",
    "rtl/async_fifo.sv",
    "rtl/mapper.sv",
    "rtl/counter_pipe.sv",
    "rtl/folder.sv",
    "rtl/lane.sv",
    "rtl/distributor.sv",
    "rtl/merger.sv",
    "rtl/list_store.sv",
    "rtl/streamer.sv",
    "rtl/mbist.sv",
    "rtl/link_rx.sv",
    "rtl/record_fifo.sv",
    "rtl/entry_fifo.sv",
    "rtl/link_tx.sv",
    "rtl/link_snapshot.sv",
    "rtl/spi_slave.sv",
    "rtl/regs.sv",
    "rtl/scan_tail.sv",
    "rtl/out_clock_stop.sv",
    "rtl/zuera_core.sv",
    "rtl/zuera.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "lnk_in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zuera_tb",
    "files": [
      "tb/bench_report.sv",
      "tb/link_source.sv",
      "tb/link_sink.sv",
      "tb/spi_host.sv",
      "tb/zuera_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=x4",
      "+test=idle,lone_events",
      "+test=forward",
      "+test=fold_interaction",
      "+test=marker_order",
      "+test=overflow",
      "+test=long_step",
      "+test=stripe_saturation,unit_top",
      "+test=random",
      "+test=resets,spi",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zuera_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst"
    ]
  }
}

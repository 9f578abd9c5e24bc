{
  "top": "zuera",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/clock_mux.sv",
    "build/eco/rtl/bit_sync.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sram_2p_256x32.sv",
    "build/eco/rtl/sram_1p_256x64.sv",
    "build/eco/rtl/pad_in.sv",
    "build/eco/rtl/pad_out.sv",
    "build/eco/rtl/pad_supply_vdd.sv",
    "build/eco/rtl/pad_supply_vss.sv",
    "build/eco/rtl/pad_supply_iovdd.sv",
    "build/eco/rtl/pad_supply_iovss.sv",
    "build/eco/rtl/gray_counter.sv",
    "build/eco/rtl/async_fifo.sv",
    "build/eco/rtl/mapper.sv",
    "build/eco/rtl/counter_pipe.sv",
    "build/eco/rtl/folder.sv",
    "build/eco/rtl/lane.sv",
    "build/eco/rtl/distributor.sv",
    "build/eco/rtl/merger.sv",
    "build/eco/rtl/list_store.sv",
    "build/eco/rtl/streamer.sv",
    "build/eco/rtl/mbist.sv",
    "build/eco/rtl/link_rx.sv",
    "build/eco/rtl/record_fifo.sv",
    "build/eco/rtl/entry_fifo.sv",
    "build/eco/rtl/link_tx.sv",
    "build/eco/rtl/link_snapshot.sv",
    "build/eco/rtl/spi_slave.sv",
    "build/eco/rtl/regs.sv",
    "build/eco/rtl/scan_tail.sv",
    "build/eco/rtl/out_clock_stop.sv",
    "build/eco/rtl/zuera_core.sv",
    "build/eco/rtl/zuera.sv"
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
      "constraints/func.sdc",
      "constraints/release_1_2.sdc"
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

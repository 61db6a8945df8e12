{
  "top": "append_reorder",
  "files": [
    "rtl/append_reorder_pkg.sv",
    "rtl/append_reorder.sv",
    "rtl/async_fifo.sv",
    "rtl/clock_gate.sv",
    "rtl/command_ingress.sv",
    "rtl/completion_unit.sv",
    "rtl/config_registers.sv",
    "rtl/data_router.sv",
    "rtl/read_issue.sv",
    "rtl/release_engine.sv",
    "rtl/release_lane.sv",
    "rtl/reorder_table.sv",
    "rtl/sgl_walker.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/staging_buffer.sv",
    "rtl/sync_cell.sv",
    "rtl/translation_bridge.sv",
    "rtl/walker_array.sv",
    "rtl/zone_allocator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "trans_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trans_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "append_reorder_tb",
    "files": [
      "tb/append_reorder_model.sv",
      "tb/host_frontend.sv",
      "tb/xlat_service.sv",
      "tb/append_reorder_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=heads",
      "+test=core_reset",
      "+test=trans_reset",
      "+test=resets_together",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/append_reorder_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
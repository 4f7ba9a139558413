{
  "top": "snapbuf",
  "files": [
    "rtl/snapbuf_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/regfile_64x128.sv",
    "rtl/regfile_128x128.sv",
    "rtl/part_ingest.sv",
    "rtl/part_drain.sv",
    "rtl/part_write_fifo.sv",
    "rtl/part_descriptor_fifo.sv",
    "rtl/part_axi_write.sv",
    "rtl/part_clear_core.sv",
    "rtl/part_clear_memory.sv",
    "rtl/part_write_path.sv",
    "rtl/part_multiplier.sv",
    "rtl/part_window.sv",
    "rtl/part_arbiter.sv",
    "rtl/part_read_engine.sv",
    "rtl/part_realigner.sv",
    "rtl/part_dump_output.sv",
    "rtl/part_read_path.sv",
    "rtl/snapbuf_part.sv",
    "rtl/top_south_strip.sv",
    "rtl/top_lane_stage.sv",
    "rtl/top_trigger_intake.sv",
    "rtl/top_trigger_stage.sv",
    "rtl/top_dump_stage.sv",
    "rtl/top_dump_merge.sv",
    "rtl/snapbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mem_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snapbuf_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "models/fakeram7_64x28.sv",
      "models/fakeregfile_64x64.sv",
      "models/fakeregfile_128x64.sv",
      "tb/snapbuf_tb_pkg.sv",
      "tb/axi_memory.sv",
      "tb/snapbuf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=basic +memory=reorder",
      "+test=overwrite +memory=reorder",
      "+test=extremes",
      "+test=config_race",
      "+test=restart",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=both_resets",
      "+test=reset_sweep",
      "+test=deadline",
      "+test=errors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/snapbuf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "snapbuf_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snapbuf/config.mk",
    "sdc": [
      "constraints/snapbuf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dump_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "ascella_hmd",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/stream_aligner.sv",
    "rtl/length_speculator.sv",
    "rtl/boundary_decoder.sv",
    "rtl/region_extractor.sv",
    "rtl/hit_expander.sv",
    "rtl/event_tracker.sv",
    "rtl/stream_decoder.sv",
    "rtl/hit_buffer.sv",
    "rtl/hit_output.sv",
    "rtl/staging_fifo.sv",
    "rtl/event_builder.sv",
    "rtl/config_unit.sv",
    "rtl/ascella_hmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tb_ascella_hmd",
    "files": [
      "tb/hmd_model_pkg.sv",
      "tb/tb_ascella_hmd.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=events",
      "+test=silent",
      "+test=tags",
      "+test=window",
      "+test=enable",
      "+test=reset",
      "+test=backpressure",
      "+test=malformed",
      "+test=latency",
      "+test=counters"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hmd_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decode_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

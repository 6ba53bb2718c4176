{
  "top": "kingcup_clu",
  "files": [
    "rtl/kingcup_tables_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/link_rx.sv",
    "rtl/config_unit.sv",
    "rtl/weight_fetch.sv",
    "rtl/embed_unit.sv",
    "rtl/key_unit.sv",
    "rtl/score_array.sv",
    "rtl/normalizer.sv",
    "rtl/hit_meta.sv",
    "rtl/asg_out.sv",
    "rtl/accumulator.sv",
    "rtl/cluster_stream.sv",
    "rtl/kingcup_clu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kingcup_clu_tb",
    "files": [
      "tb/kingcup_clu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config_order",
      "+test=spacing",
      "+test=short_events",
      "+test=back_to_back",
      "+test=shift_swap",
      "+test=reset_mid",
      "+test=reset_random",
      "+test=saturation",
      "+test=random",
      "+test=frame_ends"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kingcup_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kingcup_clu_flow.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

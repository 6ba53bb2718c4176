{
  "top": "kingcup_clu",
  "files": [
    "build/eco2/src/rtl/kingcup_tables_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sram_64x256.sv",
    "build/eco2/src/rtl/sram_256x128.sv",
    "build/eco2/src/rtl/link_rx.sv",
    "build/eco2/src/rtl/config_unit.sv",
    "build/eco2/src/rtl/weight_fetch.sv",
    "build/eco2/src/rtl/embed_unit.sv",
    "build/eco2/src/rtl/key_unit.sv",
    "build/eco2/src/rtl/score_array.sv",
    "build/eco2/src/rtl/normalizer.sv",
    "build/eco2/src/rtl/hit_meta.sv",
    "build/eco2/src/rtl/asg_out.sv",
    "build/eco2/src/rtl/accumulator.sv",
    "build/eco2/src/rtl/cluster_stream.sv",
    "build/eco2/src/rtl/kingcup_clu.sv"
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
      "build/eco2/src/tb/kingcup_clu_tb.sv"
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
      "+test=eco2/zero_energy",
      "+test=back_to_back",
      "+test=eco1/shift_swap",
      "+test=reset_mid",
      "+test=eco1/reset_random",
      "+test=eco2/saturation",
      "+test=eco1/random",
      "+test=frame_ends",
      "+test=eco1/link_clear"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/kingcup_model.py",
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

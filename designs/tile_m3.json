{
  "top": "stilbite_tile",
  "files": [
    "rtl/units/mac3/stilbite_units_pkg.sv",
    "rtl/common/stilbite_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/tile/chain_add.sv",
    "rtl/tile/channel_store.sv",
    "rtl/tile/complex_mac.sv",
    "rtl/tile/filter_round.sv",
    "rtl/tile/filter_sum.sv",
    "rtl/tile/gram_round.sv",
    "rtl/tile/residual_store.sv",
    "rtl/tile/residual_subtract.sv",
    "rtl/tile/share_store.sv",
    "rtl/tile/soft_dimension.sv",
    "rtl/tile/soft_mapper.sv",
    "rtl/tile/stilbite_tile.sv",
    "rtl/tile/symbol_store.sv",
    "rtl/tile/tile_chain_stage.sv",
    "rtl/tile/tile_result_store.sv",
    "rtl/tile/tile_ring_stage.sv",
    "rtl/tile/tile_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=basic_m3",
      "+case=user0_m3 +stall=random +seed=1",
      "+case=user15_m3 +stall=burst +seed=2",
      "+case=saturation_m3",
      "+case=saturation_m3 +stall=burst +seed=3",
      "+case=stream_m3",
      "+case=stream_m3 +stall=random +seed=4 +restart=300",
      "+case=marked_m3 +stall=burst +seed=5",
      "+case=bad_tag_m3 +stall=random +seed=6",
      "+case=gaps_m3 +stall=burst +seed=7",
      "+case=basic_m3 +stall=random +seed=8 +restart=170",
      "+case=user0_m3 +stall=burst +seed=9 +restart=60"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stilbite_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_func.sdc"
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

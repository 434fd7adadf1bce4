{
  "top": "stilbite_node",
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
    "rtl/tile/tile_scheduler.sv",
    "rtl/node/block_sequencer.sv",
    "rtl/node/chain_issue.sv",
    "rtl/node/chain_receiver.sv",
    "rtl/node/chain_sender.sv",
    "rtl/node/frame_accounting.sv",
    "rtl/node/load_cdc_fifo.sv",
    "rtl/node/load_parser.sv",
    "rtl/node/load_port.sv",
    "rtl/node/node_reset.sv",
    "rtl/node/node_status.sv",
    "rtl/node/node_store.sv",
    "rtl/node/prior_writer.sv",
    "rtl/node/ring_injector.sv",
    "rtl/node/ring_return.sv",
    "rtl/node/sram_256x128.sv",
    "rtl/node/sram_256x64.sv",
    "rtl/node/sram_channel_group.sv",
    "rtl/node/sram_prior_group.sv",
    "rtl/node/sram_sample_group.sv",
    "rtl/node/stilbite_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "node_tb",
    "files": [
      "tb/node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/m3",
      "+test=resets +seed=1 +start=together +cases=tests/cases/m3",
      "+test=resets +seed=2 +start=core_first +cases=tests/cases/m3",
      "+test=aborts +seed=10 +start=fabric_first +cases=tests/cases/m3",
      "+test=credits +seed=1 +cases=tests/cases/m3",
      "+test=late_load +seed=4 +cases=tests/cases/m3",
      "+test=next_frame +seed=5 +cases=tests/cases/m3",
      "+test=bad_tag +seed=6 +cases=tests/cases/m3",
      "+test=saturation +seed=7 +cases=tests/cases/m3",
      "+test=head +seed=8 +cases=tests/cases/m3",
      "+test=stalls +seed=3 +cases=tests/cases/m3",
      "+test=long_frame +seed=9 +cases=tests/cases/m3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/stilbite_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "stilbite_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/node_func.sdc"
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

{
  "top": "attn_engine",
  "files": [
    "rtl/attn_engine.v",
    "rtl/clock_gate.v",
    "rtl/exp2_table.v",
    "rtl/group_sequencer.v",
    "rtl/kv_unpacker.v",
    "rtl/lane_schedule.v",
    "rtl/log2_table.v",
    "rtl/normalizer.v",
    "rtl/online_softmax.v",
    "rtl/reg_port.v",
    "rtl/regfile_128x64.v",
    "rtl/reset_sync.v",
    "rtl/score_lanes.v",
    "rtl/sram_256x32.v",
    "rtl/sram_64x256.v",
    "rtl/sync_cell.v",
    "rtl/value_lanes.v",
    "rtl/weight_folder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attn_engine_tb",
    "files": [
      "tb/attn_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=recent +seed=1",
      "+test=mixed +seed=2",
      "+test=malformed +seed=3",
      "+test=extremes +seed=4",
      "+test=random +seed=5",
      "+test=coverage +seed=10",
      "+test=registers +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_register +seed=8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2",
      "+test=accuracy +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
    "documents": []
  }
}

{
  "top": "dethead",
  "files": [
    "rtl/axis_in.v",
    "rtl/axis_out.v",
    "rtl/box_decode.v",
    "rtl/cand_bank.v",
    "rtl/cand_list.v",
    "rtl/carry_save_multiplier.v",
    "rtl/cfg_regs.v",
    "rtl/clock_gate.v",
    "rtl/conv_seq.v",
    "rtl/dethead.v",
    "rtl/jtag_tap.v",
    "rtl/line_buffer.v",
    "rtl/mac_array.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_ctrl.v",
    "rtl/mbist_march.v",
    "rtl/nms_unit.v",
    "rtl/payload_store.v",
    "rtl/reset_copy.v",
    "rtl/reset_gate.v",
    "rtl/reset_sync.v",
    "rtl/score_unit.v",
    "rtl/sigmoid_rom.v",
    "rtl/sram_128x64.v",
    "rtl/sram_256x256.v",
    "rtl/sram_64x256.v",
    "rtl/sync_2ff.v",
    "rtl/test_buf.v",
    "rtl/weight_store.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dethead_tb",
    "files": [
      "tb/dethead_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=frame +seed=2",
      "+test=nms_worst +seed=3",
      "+test=rank +seed=4",
      "+test=ties +seed=5",
      "+test=stream +seed=6",
      "+test=axil +seed=7",
      "+test=resets +seed=8 +verilator+rand+reset+2",
      "+test=tap +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dethead_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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

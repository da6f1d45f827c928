{
  "top": "stonechat_hpu",
  "files": [
    "rtl/hpu_sync.v",
    "rtl/hpu_reset_sync.v",
    "rtl/hpu_clock_gate.v",
    "rtl/hpu_bank.v",
    "rtl/hpu_lane.v",
    "rtl/final/hpu_scanner.v",
    "rtl/hpu_list_ram.v",
    "rtl/final/hpu_merge.v",
    "rtl/final/hpu_sequencer.v",
    "rtl/final/hpu_command.v",
    "rtl/final/hpu_readout.v",
    "rtl/hpu_result_fifo.v",
    "rtl/final/stonechat_hpu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rd_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpu_tb",
    "files": [
      "tb/hpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+revision=final +test=workload",
      "+revision=final +test=marker_timing",
      "+revision=final +test=snapshot",
      "+revision=final +test=reset_cut",
      "+revision=final +test=resets",
      "+revision=final +test=commands +id=53430002",
      "+revision=final +test=peaks",
      "+revision=final +test=drops",
      "+revision=final +test=random +seed=1",
      "+revision=final +test=random +seed=2",
      "+revision=final +test=ambient",
      "+revision=final +test=ambient_saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_increments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
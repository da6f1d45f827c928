{
  "top": "stonechat_hpu",
  "files": [
    "build/hpu_final_140/src/rtl/hpu_sync.v",
    "build/hpu_final_140/src/rtl/hpu_reset_sync.v",
    "build/hpu_final_140/src/rtl/hpu_clock_gate.v",
    "build/hpu_final_140/src/rtl/hpu_bank.v",
    "build/hpu_final_140/src/rtl/hpu_lane.v",
    "build/hpu_final_140/src/rtl/final/hpu_scanner.v",
    "build/hpu_final_140/src/rtl/hpu_list_ram.v",
    "build/hpu_final_140/src/rtl/final/hpu_merge.v",
    "build/hpu_final_140/src/rtl/final/hpu_sequencer.v",
    "build/hpu_final_140/src/rtl/final/hpu_command.v",
    "build/hpu_final_140/src/rtl/final/hpu_readout.v",
    "build/hpu_final_140/src/rtl/hpu_result_fifo.v",
    "build/hpu_final_140/src/rtl/final/stonechat_hpu.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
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
      "build/hpu_final_140/src/tb/hpu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/hpu_final_140/src/tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+revision=final +test=workload +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=marker_timing +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=snapshot +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=reset_cut +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=resets +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=commands +id=53430102 +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=peaks +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=drops +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=random +seed=1 +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=random +seed=2 +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=ambient +cases=build/hpu_final_140/src/tests/cases",
      "+revision=final +test=ambient_saturation +cases=build/hpu_final_140/src/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/hpu_final_140/src/model/hpu_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_140.sdc"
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

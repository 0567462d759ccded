{
  "top": "ifd_top",
  "files": [
    "build/ifd_top_respin/rtl/common/ifd_clock_gate.sv",
    "build/ifd_top_respin/rtl/common/ifd_sram_256x64.sv",
    "build/ifd_top_respin/rtl/common/ifd_sram_256x128.sv",
    "build/ifd_top_respin/rtl/common/ifd_sync2.sv",
    "build/ifd_top_respin/rtl/common/ifd_reset_sync.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_cancel_product.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_saturate.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_cancel.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_despread.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_carry_save.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_squarer.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_correlator.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_estimate.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_estimate_power.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_pass_control.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_pilot_writer.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_power.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane_result.sv",
    "build/ifd_top_respin/rtl/lane/ifd_lane.sv",
    "build/ifd_top_respin/rtl/decision/ifd_decision_combine.sv",
    "build/ifd_top_respin/rtl/decision/ifd_decision_control.sv",
    "build/ifd_top_respin/rtl/decision/ifd_decision_report.sv",
    "build/ifd_top_respin/rtl/decision/ifd_decision_select.sv",
    "build/ifd_top_respin/rtl/decision/ifd_decision_decay.sv",
    "build/ifd_top_respin/rtl/decision/ifd_decision_table.sv",
    "build/ifd_top_respin/rtl/decision/ifd_decision_threshold.sv",
    "build/ifd_top_respin/rtl/decision/ifd_decision.sv",
    "build/ifd_top_respin/rtl/top/ifd_top_config.sv",
    "build/ifd_top_respin/rtl/top/ifd_top_pilot.sv",
    "build/ifd_top_respin/rtl/top/ifd_top_report.sv",
    "build/ifd_top_respin/rtl/top/ifd_top_ring.sv",
    "build/ifd_top_respin/rtl/top/ifd_top_gold.sv",
    "build/ifd_top_respin/rtl/top/ifd_top_sequence.sv",
    "build/ifd_top_respin/rtl/top/ifd_top_symbol.sv",
    "build/ifd_top_respin/rtl/top/ifd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ifd_top_tb",
    "files": [
      "build/ifd_top_respin/tb/ifd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tests/cases/top_respin/workload +test=workload",
      "+case=tests/cases/top_respin/config",
      "+case=tests/cases/top_respin/small",
      "+case=tests/cases/top_respin/small_rb2",
      "+case=tests/cases/top_respin/config +test=stall",
      "+case=tests/cases/top_respin/small +test=squeeze",
      "+case=tests/cases/top_respin/small +test=rst_symbol",
      "+case=tests/cases/top_respin/small_rb2 +test=rst_report",
      "+case=tests/cases/top_respin/boundary",
      "+case=tests/cases/top_respin/config +test=ring_rst",
      "+case=tests/cases/top_respin/reset_write +test=rst_write",
      "+case=tests/cases/top_respin/sticky +test=sticky"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "ifd_lane",
    "ifd_decision"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifd_top/config.mk",
    "sdc": [
      "build/ifd_top_respin/constraints/ifd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_round_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, section 5.2.1 (Gold sequence)"
    ]
  }
}

{
  "top": "ifd_top",
  "files": [
    "rtl/common/ifd_clock_gate.sv",
    "rtl/common/ifd_sram_256x64.sv",
    "rtl/common/ifd_sram_256x128.sv",
    "rtl/common/ifd_sync2.sv",
    "rtl/common/ifd_reset_sync.sv",
    "rtl/lane/ifd_lane_cancel_product.sv",
    "rtl/lane/ifd_lane_saturate.sv",
    "rtl/lane/ifd_lane_cancel.sv",
    "rtl/lane/ifd_lane_despread.sv",
    "rtl/lane/ifd_lane_carry_save.sv",
    "rtl/lane/ifd_lane_squarer.sv",
    "rtl/lane/ifd_lane_correlator.sv",
    "rtl/lane/ifd_lane_estimate.sv",
    "rtl/lane/ifd_lane_estimate_power.sv",
    "rtl/lane/ifd_lane_pass_control.sv",
    "rtl/lane/ifd_lane_pilot_writer.sv",
    "rtl/lane/ifd_lane_power.sv",
    "rtl/lane/ifd_lane_result.sv",
    "rtl/lane/ifd_lane.sv",
    "rtl/decision/ifd_decision_combine.sv",
    "rtl/decision/ifd_decision_control.sv",
    "rtl/decision/ifd_decision_report.sv",
    "rtl/decision/ifd_decision_select.sv",
    "rtl/decision/ifd_decision_decay.sv",
    "rtl/decision/ifd_decision_table.sv",
    "rtl/decision/ifd_decision_threshold.sv",
    "rtl/decision/ifd_decision.sv",
    "rtl/top/ifd_top_config.sv",
    "rtl/top/ifd_top_pilot.sv",
    "rtl/top/ifd_top_report.sv",
    "rtl/top/ifd_top_ring.sv",
    "rtl/top/ifd_top_gold.sv",
    "rtl/top/ifd_top_sequence.sv",
    "rtl/top/ifd_top_symbol.sv",
    "rtl/top/ifd_top.sv"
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
      "tb/ifd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tests/cases/top/workload +test=workload",
      "+case=tests/cases/top/config",
      "+case=tests/cases/top/small",
      "+case=tests/cases/top/small_rb2",
      "+case=tests/cases/top/config +test=stall",
      "+case=tests/cases/top/small +test=squeeze",
      "+case=tests/cases/top/small +test=rst_symbol",
      "+case=tests/cases/top/small_rb2 +test=rst_report",
      "+case=tests/cases/top/boundary",
      "+case=tests/cases/top/config +test=ring_rst",
      "+case=tests/cases/top/reset_write +test=rst_write"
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
      "constraints/ifd_top_func.sdc"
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

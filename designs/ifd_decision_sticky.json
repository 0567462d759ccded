{
  "top": "ifd_decision",
  "files": [
    "build/ifd_decision_sticky/rtl/common/ifd_clock_gate.sv",
    "build/ifd_decision_sticky/rtl/common/ifd_sram_256x128.sv",
    "build/ifd_decision_sticky/rtl/decision/ifd_decision_combine.sv",
    "build/ifd_decision_sticky/rtl/decision/ifd_decision_control.sv",
    "build/ifd_decision_sticky/rtl/decision/ifd_decision_report.sv",
    "build/ifd_decision_sticky/rtl/decision/ifd_decision_select.sv",
    "build/ifd_decision_sticky/rtl/decision/ifd_decision_decay.sv",
    "build/ifd_decision_sticky/rtl/decision/ifd_decision_table.sv",
    "build/ifd_decision_sticky/rtl/decision/ifd_decision_threshold.sv",
    "build/ifd_decision_sticky/rtl/decision/ifd_decision.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ifd_decision_tb",
    "files": [
      "build/ifd_decision_sticky/tb/ifd_decision_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tests/cases/decision/iter_limit",
      "+case=tests/cases/decision/none_present",
      "+case=tests/cases/decision/masked",
      "+case=tests/cases/decision/table",
      "+case=tests/cases/decision/iter_limit +test=reset +reset_at=cancel",
      "+case=tests/cases/decision/table +test=reset +reset_at=report",
      "+case=tests/cases/decision/masked +test=backpressure",
      "+case=tests/cases/decision/none_present +test=jitter",
      "+case=tests/cases/decision/fresh",
      "+case=tests/cases/decision/exhausted +test=jitter",
      "+case=tests/cases/decision/readout_first +test=reset +reset_at=report",
      "+case=tests/cases/decision_sticky/limit_passing +test=sticky"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifd_decision/config.mk",
    "sdc": [
      "constraints/ifd_decision_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ifd_lane",
  "files": [
    "build/ifd_lane_rounding/rtl/common/ifd_clock_gate.sv",
    "build/ifd_lane_rounding/rtl/common/ifd_sram_256x64.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_cancel_product.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_saturate.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_cancel.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_despread.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_carry_save.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_squarer.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_correlator.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_estimate.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_estimate_power.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_pass_control.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_pilot_writer.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_power.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane_result.sv",
    "build/ifd_lane_rounding/rtl/lane/ifd_lane.sv"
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
    "top": "ifd_lane_tb",
    "files": [
      "tb/ifd_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=tests/cases/lane_rounding/basic",
      "+case=tests/cases/lane_rounding/small_bands",
      "+case=tests/cases/lane_rounding/edges",
      "+case=tests/cases/lane_rounding/pingpong",
      "+case=tests/cases/lane_rounding/basic +test=reset",
      "+case=tests/cases/lane_rounding/pingpong +gap=7",
      "+case=tests/cases/lane_rounding/wide_bank1",
      "+case=tests/cases/lane_rounding/estimate_carry",
      "+case=tests/cases/lane_rounding/estimate_round",
      "+case=tests/cases/lane_rounding/wideband_edge",
      "+case=tests/cases/lane_rounding/eight_present",
      "+case=tests/cases/lane_rounding/small_bands +test=reset +reset_at=end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ifd_lane/config.mk",
    "sdc": [
      "constraints/ifd_lane_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ifd_lane",
  "files": [
    "rtl/common/ifd_clock_gate.sv",
    "rtl/common/ifd_sram_256x64.sv",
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
    "rtl/lane/ifd_lane.sv"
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
      "+case=tests/cases/lane/basic",
      "+case=tests/cases/lane/small_bands",
      "+case=tests/cases/lane/edges",
      "+case=tests/cases/lane/pingpong",
      "+case=tests/cases/lane/basic +test=reset",
      "+case=tests/cases/lane/pingpong +gap=7",
      "+case=tests/cases/lane/wide_bank1",
      "+case=tests/cases/lane/estimate_carry",
      "+case=tests/cases/lane/wideband_edge",
      "+case=tests/cases/lane/eight_present",
      "+case=tests/cases/lane/small_bands +test=reset +reset_at=end"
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

{
  "top": "srp_lane",
  "files": [
    "build/grade_1g4/src/rtl/common/srp_config_pkg.sv",
    "build/grade_1g4/src/rtl/common/srp_secded_dec.sv",
    "build/grade_1g4/src/rtl/common/srp_clock_gate.sv",
    "build/grade_1g4/src/rtl/common/srp_sram_256x64.sv",
    "build/grade_1g4/src/rtl/lane/srp_lane_cache.sv",
    "build/grade_1g4/src/rtl/lane/srp_lane_ecmp.sv",
    "build/grade_1g4/src/rtl/lane/srp_lane_label.sv",
    "build/grade_1g4/src/rtl/lane/srp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lashio_srp_tb",
    "instance": "dut.u_lane0",
    "files": [
      "build/grade_1g4/src/rtl/common/srp_secded_enc.sv",
      "build/grade_1g4/src/rtl/common/srp_sync.sv",
      "build/grade_1g4/src/rtl/common/srp_reset_sync.sv",
      "build/grade_1g4/src/rtl/common/srp_sram_256x128.sv",
      "build/grade_1g4/src/rtl/common/srp_sram_256x256.sv",
      "build/grade_1g4/src/rtl/top/srp_core_reset.sv",
      "build/grade_1g4/src/rtl/top/srp_request_stage.sv",
      "build/grade_1g4/src/rtl/top/srp_path_select.sv",
      "build/grade_1g4/src/rtl/top/srp_policy_lookup.sv",
      "build/grade_1g4/src/rtl/top/srp_dispatch_queue.sv",
      "build/grade_1g4/src/rtl/top/srp_list_read.sv",
      "build/grade_1g4/src/rtl/top/srp_result_merge.sv",
      "build/grade_1g4/src/rtl/top/srp_error_counters.sv",
      "build/grade_1g4/src/rtl/top/srp_reg_port.sv",
      "build/grade_1g4/src/rtl/top/srp_reg_core.sv",
      "build/grade_1g4/src/rtl/top/lashio_srp.sv",
      "build/grade_1g4/src/model/srp_model_pkg.sv",
      "build/grade_1g4/src/tb/srp_bench_if.sv",
      "build/grade_1g4/src/tb/srp_bench_pkg.sv",
      "build/grade_1g4/src/tb/srp_tests_pkg.sv",
      "build/grade_1g4/src/tb/lashio_srp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=long",
      "+test=random +seed=1",
      "+test=random +seed=2 +reg_period_ns=5.04 +reg_phase_ns=0.9",
      "+test=ecc",
      "+test=reset_core",
      "+test=reset_port +reg_period_ns=4.97 +reg_phase_ns=2.2",
      "+test=punts",
      "+test=select",
      "+test=registers +reg_phase_ns=3.7",
      "+test=scan +reg_phase_ns=2.6",
      "+test=tables"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/grade_1g4/src/model/srp_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srp_lane/config.mk",
    "sdc": [
      "constraints/srp_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

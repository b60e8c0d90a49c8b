{
  "top": "ici",
  "files": [
    "build/compact/src/rtl/ici.v",
    "build/compact/src/rtl/ici_buffers.v",
    "build/compact/src/rtl/ici_clock_gate.v",
    "build/compact/src/rtl/ici_control.v",
    "build/compact/src/rtl/ici_derivative.v",
    "build/compact/src/rtl/ici_derivative_lane.v",
    "build/compact/src/rtl/ici_eq_in.v",
    "build/compact/src/rtl/ici_mbist.v",
    "build/compact/src/rtl/ici_mbist_march.v",
    "build/compact/src/rtl/ici_output.v",
    "build/compact/src/rtl/ici_output_fifo.v",
    "build/compact/src/rtl/ici_output_reciprocal.v",
    "build/compact/src/rtl/ici_registers.v",
    "build/compact/src/rtl/ici_reset_sync.v",
    "build/compact/src/rtl/ici_sequencer.v",
    "build/compact/src/rtl/ici_sram_1024x32_2p.v",
    "build/compact/src/rtl/ici_sram_2048x64.v",
    "build/compact/src/rtl/ici_sram_512x32.v",
    "build/compact/src/rtl/ici_subtract.v",
    "build/compact/src/rtl/ici_sync.v",
    "build/compact/src/rtl/ici_transform.v",
    "build/compact/src/rtl/ici_transform_address.v",
    "build/compact/src/rtl/ici_transform_control.v",
    "build/compact/src/rtl/ici_transform_lane.v",
    "build/compact/src/rtl/ici_transform_multiplier.v",
    "build/compact/src/rtl/ici_transform_ramp.v",
    "build/compact/src/rtl/ici_transform_twiddle_fold.v",
    "build/compact/src/rtl/ici_transform_twiddle_index.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.937,
      "target_ns": 10.937
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ici_tb",
    "files": [
      "build/compact/src/tb/ici_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/compact/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/compact/src/tests/cases",
      "+test=modes +cases=build/compact/src/tests/cases",
      "+test=pass8k +cases=build/compact/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/compact/src/tests/cases",
      "+test=stalls +seed=2 +case=workload_4k +cases=build/compact/src/tests/cases",
      "+test=control +cases=build/compact/src/tests/cases",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/compact/src/tests/cases",
      "+test=twiddle +cases=build/compact/src/tests/cases",
      "+test=bist +cases=build/compact/src/tests/cases",
      "+test=threshold +cases=build/compact/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/compact/src/model/ici_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ici_func.sdc",
      "constraints/ici_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iter_cycles_4k",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ici",
  "files": [
    "build/fast_eco/src/rtl/ici.v",
    "build/fast_eco/src/rtl/ici_buffers.v",
    "build/fast_eco/src/rtl/ici_clock_gate.v",
    "build/fast_eco/src/rtl/ici_control.v",
    "build/fast_eco/src/rtl/ici_derivative.v",
    "build/fast_eco/src/rtl/ici_derivative_lane.v",
    "build/fast_eco/src/rtl/ici_eq_in.v",
    "build/fast_eco/src/rtl/ici_mbist.v",
    "build/fast_eco/src/rtl/ici_mbist_march.v",
    "build/fast_eco/src/rtl/ici_output.v",
    "build/fast_eco/src/rtl/ici_output_fifo.v",
    "build/fast_eco/src/rtl/ici_output_reciprocal.v",
    "build/fast_eco/src/rtl/ici_registers.v",
    "build/fast_eco/src/rtl/ici_reset_sync.v",
    "build/fast_eco/src/rtl/ici_sequencer.v",
    "build/fast_eco/src/rtl/ici_sram_1024x32_2p.v",
    "build/fast_eco/src/rtl/ici_sram_2048x64.v",
    "build/fast_eco/src/rtl/ici_sram_512x32.v",
    "build/fast_eco/src/rtl/ici_subtract.v",
    "build/fast_eco/src/rtl/ici_sync.v",
    "build/fast_eco/src/rtl/ici_transform.v",
    "build/fast_eco/src/rtl/ici_transform_address.v",
    "build/fast_eco/src/rtl/ici_transform_control.v",
    "build/fast_eco/src/rtl/ici_transform_lane.v",
    "build/fast_eco/src/rtl/ici_transform_multiplier.v",
    "build/fast_eco/src/rtl/ici_transform_ramp.v",
    "build/fast_eco/src/rtl/ici_transform_twiddle_fold.v",
    "build/fast_eco/src/rtl/ici_transform_twiddle_index.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.114,
      "target_ns": 9.114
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
      "build/fast_eco/src/tb/ici_tb.sv"
    ],
    "inc": [
      "tests/eco"
    ],
    "data": [
      "build/fast_eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=modes +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=pass8k +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=stalls +seed=1 +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=stalls +seed=2 +case=workload_4k +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=control +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=twiddle +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=bist +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=threshold +cases=build/fast_eco/src/tests/cases +period_ns=9.114",
      "+test=erase +cases=build/fast_eco/src/tests/cases +period_ns=9.114"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/fast_eco/src/model/ici_model.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ici_fast_func.sdc",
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

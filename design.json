{
  "top": "ici",
  "files": [
    "rtl/ici.v",
    "rtl/ici_buffers.v",
    "rtl/ici_clock_gate.v",
    "rtl/ici_control.v",
    "rtl/ici_derivative.v",
    "rtl/ici_derivative_lane.v",
    "rtl/ici_eq_in.v",
    "rtl/ici_mbist.v",
    "rtl/ici_mbist_march.v",
    "rtl/ici_output.v",
    "rtl/ici_output_fifo.v",
    "rtl/ici_output_reciprocal.v",
    "rtl/ici_registers.v",
    "rtl/ici_reset_sync.v",
    "rtl/ici_sequencer.v",
    "rtl/ici_sram_1024x32_2p.v",
    "rtl/ici_sram_2048x64.v",
    "rtl/ici_sram_512x32.v",
    "rtl/ici_subtract.v",
    "rtl/ici_sync.v",
    "rtl/ici_transform.v",
    "rtl/ici_transform_address.v",
    "rtl/ici_transform_control.v",
    "rtl/ici_transform_lane.v",
    "rtl/ici_transform_multiplier.v",
    "rtl/ici_transform_ramp.v",
    "rtl/ici_transform_twiddle_fold.v",
    "rtl/ici_transform_twiddle_index.v"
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
      "tb/ici_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=modes",
      "+test=pass8k",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2 +case=workload_4k",
      "+test=control",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=twiddle",
      "+test=bist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ici_model.py",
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

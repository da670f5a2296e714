{
  "top": "pjc_estimator",
  "files": [
    "build/bstep/rtl/pjc_pkg.sv",
    "build/bstep/rtl/pjc_clock_gate.sv",
    "build/bstep/rtl/pjc_sram_64x64.sv",
    "build/bstep/rtl/pjc_est_multiplier.sv",
    "build/bstep/rtl/pjc_est_blocks.sv",
    "build/bstep/rtl/pjc_est_window.sv",
    "build/bstep/rtl/pjc_est_demixer.sv",
    "build/bstep/rtl/pjc_est_phase_cordic.sv",
    "build/bstep/rtl/pjc_est_phase_lanes.sv",
    "build/bstep/rtl/pjc_est_registers.sv",
    "build/bstep/rtl/pjc_est_slope.sv",
    "build/bstep/rtl/pjc_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pjc_tb",
    "inc": [],
    "data": [
      "tests/cases_b"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=cases_b",
      "+test=gaps +cases=cases_b",
      "+test=reset +cases=cases_b",
      "+test=config +cases=cases_b",
      "+test=commit +cases=cases_b",
      "+test=pilot_edges +cases=cases_b",
      "+test=saturation +cases=cases_b",
      "+test=steps +cases=cases_b",
      "+test=unequal +cases=cases_b",
      "+test=lane_slip +cases=cases_b",
      "+test=jitter +cases=cases_b",
      "+test=review +cases=cases_b"
    ],
    "files": [
      "build/bstep/rtl/pjc_sram_128x64.sv",
      "build/bstep/rtl/pjc_slice_delay_line.sv",
      "build/bstep/rtl/pjc_slice_rotator.sv",
      "build/bstep/rtl/pjc_slice_lane.sv",
      "build/bstep/rtl/pjc_slice.sv",
      "build/bstep/rtl/pjc_reset_sync.sv",
      "build/bstep/rtl/pjc_top_input_stage.sv",
      "build/bstep/rtl/pjc_top_config.sv",
      "build/bstep/rtl/pjc_top_pilot_select.sv",
      "build/bstep/rtl/pjc_top_timing.sv",
      "build/bstep/rtl/pjc_top_slope_channel.sv",
      "build/bstep/rtl/pjc_top_output_stage.sv",
      "build/bstep/rtl/pjc_top.sv",
      "tb/pjc_tb.sv"
    ],
    "instance": "dut.u_estimator"
  },
  "spec": "doc/specification.rst",
  "model": "model/pjc_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/pjc_estimator.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}

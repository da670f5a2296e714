{
  "top": "pjc_estimator",
  "files": [
    "rtl/pjc_pkg.sv",
    "rtl/pjc_clock_gate.sv",
    "rtl/pjc_sram_64x64.sv",
    "rtl/pjc_est_multiplier.sv",
    "rtl/pjc_est_blocks.sv",
    "rtl/pjc_est_window.sv",
    "rtl/pjc_est_demixer.sv",
    "rtl/pjc_est_phase_cordic.sv",
    "rtl/pjc_est_phase_lanes.sv",
    "rtl/pjc_est_registers.sv",
    "rtl/pjc_est_slope.sv",
    "rtl/pjc_estimator.sv"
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
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reset",
      "+test=config",
      "+test=commit",
      "+test=pilot_edges",
      "+test=saturation",
      "+test=steps",
      "+test=unequal",
      "+test=lane_slip",
      "+test=jitter",
      "+test=review"
    ],
    "files": [
      "rtl/pjc_sram_128x64.sv",
      "rtl/pjc_slice_delay_line.sv",
      "rtl/pjc_slice_rotator.sv",
      "rtl/pjc_slice_lane.sv",
      "rtl/pjc_slice.sv",
      "rtl/pjc_reset_sync.sv",
      "rtl/pjc_top_input_stage.sv",
      "rtl/pjc_top_config.sv",
      "rtl/pjc_top_pilot_select.sv",
      "rtl/pjc_top_timing.sv",
      "rtl/pjc_top_slope_channel.sv",
      "rtl/pjc_top_output_stage.sv",
      "rtl/pjc_top.sv",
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

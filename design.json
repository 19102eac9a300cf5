{
  "top": "sacile_fid",
  "files": [
    "rtl/fid_pkg.sv",
    "rtl/fid_clock_gate.sv",
    "rtl/fid_clock_select.sv",
    "rtl/fid_clock_mux.sv",
    "rtl/fid_sync.sv",
    "rtl/fid_reset_sync.sv",
    "rtl/fid_reg_port.sv",
    "rtl/fid_reg_bridge.sv",
    "rtl/fid_rate_register.sv",
    "rtl/fid_registers.sv",
    "rtl/fid_input.sv",
    "rtl/fid_partial_sums.sv",
    "rtl/fid_hypothesis.sv",
    "rtl/fid_peak_detector.sv",
    "rtl/fid_correlator.sv",
    "rtl/fid_acquisition.sv",
    "rtl/fid_cordic_vector.sv",
    "rtl/fid_phase_tracker.sv",
    "rtl/fid_cordic_rotate.sv",
    "rtl/fid_hadamard.sv",
    "rtl/fid_header_decoder.sv",
    "rtl/fid_framing.sv",
    "rtl/fid_sram.sv",
    "rtl/fid_frame_buffer.sv",
    "rtl/sacile_fid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_b",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sacile_fid_tb",
    "files": [
      "tb/sacile_fid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_a +cases=rate_a_workload",
      "+test=throughput_b +cases=corrupted_header",
      "+test=rate_switch +cases=rate_switch +watchdog_us=300",
      "+test=resets_a +cases=phase_beyond_100",
      "+test=resets_b +cases=format_change",
      "+test=sequence +cases=lane1_start,lane2_start,lane3_start,kept_expiry",
      "+test=sequence +cases=tvalid_gaps,late_pattern,header_misses +gaps=4",
      "+test=lock +cases=lock_loss",
      "+test=both_resets +cases=payload_runs",
      "+test=exact +cases=pilot_step,exact_lane0_pattern0,exact_lane1_pattern0,exact_lane2_pattern0,exact_lane3_pattern0,chosen_lane0_pattern0,chosen_lane1_pattern0,chosen_lane2_pattern0,chosen_lane3_pattern0 +watchdog_us=300",
      "+test=exact +cases=exact_lane0_pattern1,exact_lane1_pattern1,exact_lane2_pattern1,exact_lane3_pattern1,chosen_lane0_pattern1,chosen_lane1_pattern1,chosen_lane2_pattern1,chosen_lane3_pattern1,exact_pilot_gaps +watchdog_us=300",
      "+test=cut_read +watchdog_us=500"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rate_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_symbols_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

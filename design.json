{
  "top": "cpr_top",
  "files": [
    "rtl/cpr_buffer_port.v",
    "rtl/cpr_carrier.v",
    "rtl/cpr_carrier_control.v",
    "rtl/cpr_clock_gate.v",
    "rtl/cpr_cordic.v",
    "rtl/cpr_derotator.v",
    "rtl/cpr_descriptor_queue.v",
    "rtl/cpr_estimator.v",
    "rtl/cpr_frame_table.v",
    "rtl/cpr_frame_tracker.v",
    "rtl/cpr_hadamard.v",
    "rtl/cpr_hadamard_commutator.v",
    "rtl/cpr_hadamard_stage.v",
    "rtl/cpr_header_decoder.v",
    "rtl/cpr_input_stage.v",
    "rtl/cpr_octant_table.v",
    "rtl/cpr_output_queue.v",
    "rtl/cpr_packer.v",
    "rtl/cpr_ram_512x64.v",
    "rtl/cpr_recip_table.v",
    "rtl/cpr_recursion.v",
    "rtl/cpr_ref_record.v",
    "rtl/cpr_reg_file.v",
    "rtl/cpr_reg_port.v",
    "rtl/cpr_release_index.v",
    "rtl/cpr_reset_sync.v",
    "rtl/cpr_rotator.v",
    "rtl/cpr_sincos.v",
    "rtl/cpr_sof_correlator.v",
    "rtl/cpr_sync.v",
    "rtl/cpr_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpr_tb",
    "files": [
      "tb/cpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle,gap",
      "+test=two_carrier +seed=3",
      "+test=modcods",
      "+test=slips",
      "+test=enable",
      "+test=latency,pilot_wait",
      "+test=allowance",
      "+test=beyond",
      "+test=contention",
      "+test=resets,collide +seed=7",
      "+test=directed,header_order,header_wait"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 307-1, section 5.5"
    ]
  }
}

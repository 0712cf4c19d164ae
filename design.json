{
  "top": "lander_pucch",
  "files": [
    "rtl/lander_tables_pkg.sv",
    "rtl/lander_bridge_core.sv",
    "rtl/lander_bridge_ring.sv",
    "rtl/lander_clock_gate.sv",
    "rtl/lander_despreader.sv",
    "rtl/lander_detector.sv",
    "rtl/lander_dft12.sv",
    "rtl/lander_energy.sv",
    "rtl/lander_front_control.sv",
    "rtl/lander_front_end.sv",
    "rtl/lander_input_slices.sv",
    "rtl/lander_lane.sv",
    "rtl/lander_lane_detector.sv",
    "rtl/lander_nco.sv",
    "rtl/lander_prb_lookup.sv",
    "rtl/lander_pucch.sv",
    "rtl/lander_register_file.sv",
    "rtl/lander_report_path.sv",
    "rtl/lander_reset_sync.sv",
    "rtl/lander_revision.sv",
    "rtl/lander_ring_node.sv",
    "rtl/lander_rotator.sv",
    "rtl/lander_sram_256x64.sv",
    "rtl/lander_sram_64x28.sv",
    "rtl/lander_sweep_controller.sv",
    "rtl/lander_symbol_buffer.sv",
    "rtl/lander_sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lander_pucch_tb",
    "files": [
      "tb/macros/fakeram_256x64.sv",
      "tb/macros/fakeram7_64x28.sv",
      "tb/lander_pucch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=back_to_back",
      "+case=format0",
      "+case=cover",
      "+case=tracking",
      "+case=ring",
      "+case=mid_slot",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=markers",
      "+case=backpressure",
      "+case=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lander_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lander_pucch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, Physical channels and modulation",
      "3GPP TS 38.213, Physical layer procedures for control"
    ]
  }
}

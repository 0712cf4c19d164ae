{
  "top": "lander_pucch",
  "files": [
    "build/metal/src/rtl/lander_tables_pkg.sv",
    "build/metal/src/rtl/lander_bridge_core.sv",
    "build/metal/src/rtl/lander_bridge_ring.sv",
    "build/metal/src/rtl/lander_clock_gate.sv",
    "build/metal/src/rtl/lander_despreader.sv",
    "build/metal/src/rtl/lander_detector.sv",
    "build/metal/src/rtl/lander_dft12.sv",
    "build/metal/src/rtl/lander_energy.sv",
    "build/metal/src/rtl/lander_front_control.sv",
    "build/metal/src/rtl/lander_front_end.sv",
    "build/metal/src/rtl/lander_input_slices.sv",
    "build/metal/src/rtl/lander_lane.sv",
    "build/metal/src/rtl/lander_lane_detector.sv",
    "build/metal/src/rtl/lander_nco.sv",
    "build/metal/src/rtl/lander_prb_lookup.sv",
    "build/metal/src/rtl/lander_pucch.sv",
    "build/metal/src/rtl/lander_register_file.sv",
    "build/metal/src/rtl/lander_report_path.sv",
    "build/metal/src/rtl/lander_reset_sync.sv",
    "build/metal/src/rtl/lander_revision.sv",
    "build/metal/src/rtl/lander_ring_node.sv",
    "build/metal/src/rtl/lander_rotator.sv",
    "build/metal/src/rtl/lander_sram_256x64.sv",
    "build/metal/src/rtl/lander_sram_64x28.sv",
    "build/metal/src/rtl/lander_sweep_controller.sv",
    "build/metal/src/rtl/lander_symbol_buffer.sv",
    "build/metal/src/rtl/lander_sync_bit.sv"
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
      "build/metal/src/tb/macros/fakeram_256x64.sv",
      "build/metal/src/tb/macros/fakeram7_64x28.sv",
      "build/metal/src/tb/lander_pucch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/metal/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +case_path=build/metal/src/tests/cases/workload.case",
      "+case=back_to_back +case_path=build/metal/src/tests/cases/back_to_back.case",
      "+case=format0 +case_path=build/metal/src/tests/cases/format0.case",
      "+case=cover +case_path=build/metal/src/tests/cases/cover.case",
      "+case=tracking +case_path=build/metal/src/tests/cases/tracking.case",
      "+case=ring +case_path=build/metal/src/tests/cases/ring.case",
      "+case=mid_slot +case_path=build/metal/src/tests/cases/mid_slot.case",
      "+case=core_reset +case_path=build/metal/src/tests/cases/core_reset.case",
      "+case=ring_reset +case_path=build/metal/src/tests/cases/ring_reset.case",
      "+case=markers +case_path=build/metal/src/tests/cases/markers.case",
      "+case=backpressure +case_path=build/metal/src/tests/cases/backpressure.case",
      "+case=random +case_path=build/metal/src/tests/cases/random.case"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/lander_model.py",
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

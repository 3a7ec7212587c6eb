{
  "top": "hanoi_chest",
  "files": [
    "rtl/hanoi_chest_pkg.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/phase_to_iq.sv",
    "rtl/pass_through.sv",
    "rtl/ring_snapshot_handshake.sv",
    "rtl/ring_status_handshake.sv",
    "rtl/ring_coefficient_handshake.sv",
    "rtl/ring_node.sv",
    "rtl/gold_sequence.sv",
    "rtl/pilot_intake.sv",
    "rtl/offset_unit.sv",
    "rtl/offset_correlator.sv",
    "rtl/vectoring_cordic.sv",
    "rtl/offset_tracker.sv",
    "rtl/pilot_window.sv",
    "rtl/lane_sequencer.sv",
    "rtl/coef_path.sv",
    "rtl/filter_lane.sv",
    "rtl/estimate_output.sv",
    "rtl/hanoi_chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "hanoi_chest_tb",
    "files": [
      "tb/hanoi_chest_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=stalls +seed=3",
      "+test=pilot_length",
      "+test=absent_point",
      "+test=core_reset +seed=5",
      "+test=ring_reset",
      "+test=intake_rate",
      "+test=pass_through +seed=7",
      "+test=settings_full",
      "+test=short_packets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hanoi_chest_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211, NR; Physical channels and modulation, sections 5.2.1 and 7.4.1.1"
    ]
  }
}

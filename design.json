{
  "top": "palmela_ofe",
  "files": [
    "rtl/ofe_sync.v",
    "rtl/ofe_reset_sync.v",
    "rtl/ofe_clock_gate.v",
    "rtl/ofe_sram_256x256.v",
    "rtl/ofe_sram_256x128.v",
    "rtl/ofe_csel_adder.v",
    "rtl/ofe_sum_compare.v",
    "rtl/ofe_gyro_capture.v",
    "rtl/ofe_center.v",
    "rtl/ofe_ingest.v",
    "rtl/ofe_ring.v",
    "rtl/ofe_segment.v",
    "rtl/ofe_lane.v",
    "rtl/ofe_tracker.v",
    "rtl/ofe_sequencer.v",
    "rtl/ofe_flow_buffer.v",
    "rtl/ofe_packer.v",
    "rtl/ofe_read_capture.v",
    "rtl/ofe_step.v",
    "rtl/palmela_ofe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_fab",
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
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=frames +seed=3",
      "+test=faults +seed=4",
      "+test=config +seed=5",
      "+test=order +seed=6",
      "+test=core_reset +seed=7",
      "+test=fab_reset +seed=8",
      "+test=both_resets +seed=9 +random_start=3000",
      "+test=gyro +seed=10",
      "+test=reset_sweep +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/palmela_ofe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Fast Fault Detection Circuit for Low-power Adders with Timing Error Tolerance"
    ]
  }
}
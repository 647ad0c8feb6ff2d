{
  "top": "xbar_slice",
  "files": [
    "rtl/bank_rotator.v",
    "rtl/plane_input.v",
    "rtl/plane_output.v",
    "rtl/mbist_engine.v",
    "rtl/xpoint_bank.v",
    "rtl/xbar_plane.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/event_counter.v",
    "rtl/plane_select.v",
    "rtl/ingress_input.v",
    "rtl/ingress_port.v",
    "rtl/egress_bank.v",
    "rtl/egress_port.v",
    "rtl/config_unit.v",
    "rtl/tap_controller.v",
    "rtl/mbist_sequencer.v",
    "rtl/transport_stage.v",
    "rtl/credit_stage.v",
    "rtl/xbar_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xbar_slice_tb",
    "files": [
      "tb/xbar_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=reset_core",
      "+test=reset_tap +power_up_status",
      "+test=mbist",
      "+test=mbist_fault +ram_fault=uplane2ubank5",
      "+test=mbist_stall",
      "+test=mbist_reset",
      "+test=framing",
      "+test=planes_off",
      "+test=egress_stall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "xbar_plane",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Ren, Lan, Hu, Cheng: Research on new kind of parallel packet switch based on CICQ, sections 3.1 to 3.3"
    ]
  }
}

{
  "top": "routing_unit",
  "files": [
    "rtl/routing_unit_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/ring_stage.sv",
    "rtl/config_crossing.sv",
    "rtl/snapshot_crossing.sv",
    "rtl/event_counter.sv",
    "rtl/bank_64x256.sv",
    "rtl/write_pick.sv",
    "rtl/crossbar.sv",
    "rtl/order_fifo.sv",
    "rtl/output_queue.sv",
    "rtl/output_arbiter.sv",
    "rtl/output_link.sv",
    "rtl/ring_node_port.sv",
    "rtl/output_port.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/regfile_64x64.sv",
    "rtl/input_fifo.sv",
    "rtl/route_select.sv",
    "rtl/prefetch.sv",
    "rtl/head_stage.sv",
    "rtl/input_port.sv",
    "rtl/ring_node_top.sv",
    "rtl/routing_unit.sv"
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "routing_unit_tb",
    "files": [
      "model/routing_unit_model.sv",
      "tb/routing_unit_tb_pkg.sv",
      "tb/routing_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hotspot",
      "+test=adaptive",
      "+test=credit",
      "+test=invalid",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_transfer",
      "+test=ring_frame_reset"
    ],
    "timescale": "1ns/1ps"
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "output_port"
  ],
  "flow": {
    "config": "flow/routing_unit/setup.tcl",
    "sdc": [
      "flow/routing_unit/func.sdc"
    ]
  },
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "platform": "asap7",
  "spec": "doc/spec.rst",
  "model": "model/routing_unit_model.sv",
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

#!/usr/bin/env python3
"""Writes design.json and designs/output_port.json from the RTL file lists."""
import json
from pathlib import Path

root = Path(__file__).resolve().parent.parent

package = ["rtl/routing_unit_pkg.sv"]
shared = ["rtl/clock_gate.sv", "rtl/sync_cell.sv", "rtl/ring_stage.sv", "rtl/config_crossing.sv",
          "rtl/snapshot_crossing.sv", "rtl/event_counter.sv"]
partition = ["rtl/bank_64x256.sv", "rtl/write_pick.sv", "rtl/crossbar.sv", "rtl/order_fifo.sv",
             "rtl/output_queue.sv", "rtl/output_arbiter.sv", "rtl/output_link.sv", "rtl/ring_node_port.sv",
             "rtl/output_port.sv"]
top = ["rtl/reset_sync.sv", "rtl/reset_control.sv", "rtl/regfile_64x64.sv", "rtl/input_fifo.sv",
       "rtl/route_select.sv", "rtl/prefetch.sv", "rtl/head_stage.sv", "rtl/input_port.sv",
       "rtl/ring_node_top.sv", "rtl/routing_unit.sv"]
bench = ["model/routing_unit_model.sv", "tb/routing_unit_tb_pkg.sv", "tb/routing_unit_tb.sv"]
runs = ["workload", "latency", "hotspot", "adaptive", "credit", "invalid", "ring", "reset_core",
        "reset_ring", "reset_both", "reset_transfer", "ring_frame_reset"]

listed = set(package + shared + partition + top)
present = {str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv")}
if listed != present:
    raise SystemExit(f"RTL list out of date: missing {sorted(present - listed)}, gone {sorted(listed - present)}")

clocks = [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
          {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}]
common = {"inc": [], "clocks": clocks, "platform": "asap7",
          "spec": "doc/spec.rst", "model": "model/routing_unit_model.sv",
          "goal": {"figure": "bench_throughput_gbps", "claimed": None},
          "lineage": {"kind": "own", "documents": []}}
plusargs = [f"+test={name}" for name in runs]

design = {
    "top": "routing_unit",
    "files": package + shared + partition + top,
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": {"top": "routing_unit_tb", "files": bench, "inc": [], "data": [], "seconds": 40,
              "plusargs": plusargs, "timescale": "1ns/1ps"},
    "macros": ["fakeregfile_64x64", "fakeram7_64x256", "output_port"],
    "flow": {"config": "flow/routing_unit/setup.tcl", "sdc": ["flow/routing_unit/func.sdc"]},
    **common,
}

port = {
    "top": "output_port",
    "files": package + shared + partition,
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": True},
                    {"port": "core_rst_ring_n", "active": "low", "sync": True},
                    {"port": "ring_rst_core_n", "active": "low", "sync": True}],
    "bench": {"top": "routing_unit_tb", "files": top + bench, "inc": [], "data": [], "seconds": 40,
              "instance": "dut.u_port_east", "plusargs": plusargs, "timescale": "1ns/1ps"},
    "macros": ["fakeram7_64x256"],
    "flow": {"config": "flow/output_port/setup.tcl", "sdc": ["flow/output_port/func.sdc"]},
    **common,
}

(root / "design.json").write_text(json.dumps(design, indent=2) + "\n")
(root / "designs" / "output_port.json").write_text(json.dumps(port, indent=2) + "\n")

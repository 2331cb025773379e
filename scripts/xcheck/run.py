"""Four-state reset check of a gate netlist in Icarus: no control output unknown after reset."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim"))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan_shift"))
import chains
import icarus

# The specification's minimum length of each reset, alone or together
RESET_NS = 40
CHECK_CYCLES = 400


# Cell and ring data and the scan outputs are reported but not judged
def is_data(port):
    return port.endswith("_cell") or port in ("ring_out_data", "scan_out", "scan_out_top")


def bench_text(module, control, data):
    inputs = {}
    for port in module.ports:
        if module.direction[port] != "input":
            continue
        if port in ("clk", "ring_clk"):
            inputs[port] = port
        elif "rst" in port:
            inputs[port] = "reset_n"
        else:
            inputs[port] = "'0"
    outputs = {port: port for port in control + data}
    wires = "".join(f"  wire {icarus.port_decl(module, port)}{port};\n" for port in control + data)
    counters = "".join(f"  integer unknown_{port} = 0;\n" for port in control)
    checks = "".join(
        f"      if ($isunknown({port})) begin\n"
        f"        unknown_{port}++;\n"
        f"        if (unknown_{port} <= 5) $display(\"XCHECK X %0.3f ns {port} %b\", $realtime, {port});\n"
        f"      end\n" for port in control)
    summary = "".join(
        f"    $display(\"XCHECK PORT {port} %0d %b\", unknown_{port}, {port});\n" for port in control)
    data_summary = "".join(
        f"    unknown_bits = 0;\n"
        f"    for (int bit_index = 0; bit_index < $bits({port}); bit_index++)\n"
        f"      if ($isunknown({port}[bit_index])) unknown_bits++;\n"
        f"    $display(\"XCHECK DATA {port} %0d of %0d\", unknown_bits, $bits({port}));\n" for port in data)
    return f"""`timescale 1ns/1ps
// Written by scripts/xcheck/run.py
module xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic reset_n = 1'b0;
  integer unknown_bits;
{wires}{counters}
{icarus.dut_instance(module, inputs, outputs)}
  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Release on a falling edge of both clocks, then sample a quarter period ahead of each rising clk edge
  initial begin
    #{RESET_NS};
    reset_n = 1'b1;
    for (int cycle = 0; cycle < {CHECK_CYCLES}; cycle++) begin
      #0.25;
{checks}      #0.75;
    end
{summary}{data_summary}    $display("XCHECK END");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--edit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if os.path.exists(os.path.join(args.out, "xcheck.rpt")):
        os.remove(os.path.join(args.out, "xcheck.rpt"))

    netlists = [args.netlist] + ([args.partition_netlist] if args.partition_netlist else [])
    sim_files = icarus.prepare_netlists(netlists, args.out, args.edit)
    modules = chains.read_netlist(sim_files[1:2])
    if args.level not in modules:
        icarus.fail(f"no module {args.level} in {args.netlist}")
    top = modules[args.level]

    outputs = [port for port in top.ports if top.direction[port] == "output"]
    control = [port for port in outputs if not is_data(port)]
    data = [port for port in outputs if is_data(port)]
    resets = [port for port in top.ports if top.direction[port] == "input" and "rst" in port]
    if not control or not resets:
        icarus.fail(f"found {len(control)} control outputs and {len(resets)} resets")

    bench = os.path.join(args.out, "xcheck_tb.sv")
    with open(bench, "w") as handle:
        handle.write(bench_text(top, control, data))
    image = icarus.compile_bench(bench, "xcheck_tb", sim_files, args.out)
    output = icarus.run_bench(image, args.out, "XCHECK END", args.timeout)

    results = {}
    for match in re.finditer(r"^XCHECK PORT (\S+) (\d+) (\S+)$", output, re.M):
        results[match.group(1)] = (int(match.group(2)), match.group(3))
    data_results = dict(re.findall(r"^XCHECK DATA (\S+) (\d+ of \d+)$", output, re.M))
    missing = [port for port in control if port not in results]
    if missing:
        icarus.fail(f"no result for {' '.join(missing)}")

    rows = [f"resets {' '.join(resets)} low for {RESET_NS} ns, then {CHECK_CYCLES} clk cycles sampled",
            "", "output                width  unknown samples  value at end  result"]
    failed = []
    for port in control:
        count, value = results[port]
        if count:
            failed.append(port)
        rows.append(f"{port:<21} {len(value):<6} {count:<16} {value:<13} {'FAIL' if count else 'pass'}")
    rows.append("")
    rows.append("not judged (data): " + ", ".join(f"{port} {data_results.get(port, '?')} bits unknown at end"
                                                for port in data))
    first = [line for line in output.splitlines() if line.startswith("XCHECK X")]
    if first:
        rows += ["", "first unknown samples:"] + first[:20]
    summary = f"{args.level}: {len(control) - len(failed)} of {len(control)} control outputs known after reset, netlist {args.netlist}"
    if failed:
        summary += f"; unknown: {' '.join(failed)}"
    report = "\n".join(rows + ["", summary]) + "\n"
    with open(os.path.join(args.out, "xcheck.rpt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

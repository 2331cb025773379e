"""Scan shift through every chain of a gate netlist in Icarus, against the chain list and the netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "sim"))
import chains
import icarus

PERIOD_NS = 10
MARKER = "000010000"


def read_chain_list(path):
    if not os.path.isfile(path):
        icarus.fail(f"no chain list {path}")
    rows = [line.split("\t") for line in open(path).read().splitlines()[1:] if line.strip()]
    if not rows:
        icarus.fail(f"empty chain list {path}")
    return rows


def expected_chains(chain_list, partition_list):
    """Length and domain of each chain; a top chain adds the partition chain it ends in."""
    lengths, domains = {}, {}
    partition = {}
    if partition_list:
        for row in read_chain_list(partition_list):
            partition[int(row[0])] = partition.get(int(row[0]), 0) + 1
    for chain, domain, position, instance in read_chain_list(chain_list):
        chain = int(chain)
        domains[chain] = domain
        if "/" in instance:
            index = int(instance.split("[")[-1].rstrip("]"))
            if index not in partition:
                icarus.fail(f"chain {chain} ends in partition chain {index}, which the partition list lacks")
            lengths[chain] = lengths.get(chain, 0) + partition[index]
        else:
            lengths[chain] = lengths.get(chain, 0) + 1
    return lengths, domains


# 0011 repeated, a lone 1 among zeros, then 0011 again. The marker makes the delay and
# polarity at which scan_out follows scan_in unique, and its place differs per chain.
def stimulus(chain, flush, cycles):
    bits = [((cycle + chain) >> 1) & 1 for cycle in range(cycles)]
    start = flush + 2 * chain
    bits[start:start + len(MARKER)] = [int(bit) for bit in MARKER]
    return "".join(str(bit) for bit in bits)


def fit(sent, seen, limit):
    """Delay and parity at which seen follows sent, else the closest fit with its error count."""
    inverted = sent.translate(str.maketrans("01", "10"))
    length = len(sent)
    for delay in range(1, limit + 1):
        for parity, source in ((0, sent), (1, inverted)):
            if seen[delay:] == source[:length - delay]:
                return delay, parity, 0
    best = (None, None, length)
    for delay in range(1, limit + 1):
        for parity, source in ((0, sent), (1, inverted)):
            errors = sum(a != b for a, b in zip(seen[delay:], source))
            if errors < best[2]:
                best = (delay, parity, errors)
    return best


def bench_text(module, count, cycles):
    inputs = {}
    for port in module.ports:
        if module.direction[port] != "input":
            continue
        if port in ("clk", "ring_clk"):
            inputs[port] = port
        elif port == "scan_en":
            inputs[port] = "1'b1"
        elif port == "scan_in":
            inputs[port] = "scan_in"
        elif "rst" in port:
            inputs[port] = "1'b1"
        else:
            inputs[port] = "'0"
    return f"""`timescale 1ns/1ps
// Written by scripts/scan_shift/run.py
module scan_shift_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [{count - 1}:0] scan_in = '0;
  wire [{count - 1}:0] scan_out;
  logic [{count - 1}:0] stimulus [0:{cycles - 1}];
  integer trace;

{icarus.dut_instance(module, inputs, {"scan_out": "scan_out"})}
  always #{PERIOD_NS // 2} clk = ~clk;
  always #{PERIOD_NS // 2} ring_clk = ~ring_clk;

  // Each cycle: drive at the falling edge, sample just ahead of the rising edge
  initial begin
    $readmemb("stimulus.txt", stimulus);
    trace = $fopen("trace.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = stimulus[cycle];
      #{PERIOD_NS // 2 - 1} $fdisplay(trace, "%b", scan_out);
      #{PERIOD_NS // 2 + 1};
    end
    $fclose(trace);
    $display("SCAN SHIFT END");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--edit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for stale in ("trace.txt", "scan_shift.rpt"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    netlists = [args.netlist] + ([args.partition_netlist] if args.partition_netlist else [])
    sim_files = icarus.prepare_netlists(netlists, args.out, args.edit, args.chains)

    # Netlist trace
    modules = chains.read_netlist(sim_files[1:])
    if args.level not in modules:
        icarus.fail(f"no module {args.level} in {args.netlist}")
    top = modules[args.level]
    count = top.ranges["scan_in"][0] + 1
    tracer = chains.Tracer(modules, args.level)
    traced = {}
    for chain in range(count):
        flops, parity, end, error = tracer.trace(f"scan_in[{chain}]")
        if error is None and end != f"scan_out[{chain}]":
            error = f"ends at {end}"
        traced[chain] = (len(flops), parity, error)

    lengths, domains = expected_chains(args.chains, args.partition_chains)
    if sorted(lengths) != list(range(count)):
        icarus.fail(f"chain list has chains {sorted(lengths)}, netlist has {count}")

    # Simulation
    longest = max(max(lengths.values()), max(entry[0] for entry in traced.values()))
    limit = longest + 32
    flush = longest + 8
    cycles = flush + 2 * count + len(MARKER) + limit + 8
    sent = [stimulus(chain, flush, cycles) for chain in range(count)]
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[chain][cycle] for chain in reversed(range(count))) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(bench_text(top, count, cycles))
    image = icarus.compile_bench(bench, "scan_shift_tb", sim_files, args.out)
    icarus.run_bench(image, args.out, "SCAN SHIFT END", args.timeout)

    lines = open(os.path.join(args.out, "trace.txt")).read().split()
    if len(lines) != cycles or any(len(line) != count for line in lines):
        icarus.fail(f"trace has {len(lines)} lines, expected {cycles} of {count} bits")
    seen = ["".join(line[count - 1 - chain] for line in lines) for chain in range(count)]

    # Table
    rows = ["lengths from the chain list, the netlist trace and the simulation; parity traced/simulated", "",
            "chain  domain    list  netlist  simulated  parity  result"]
    failed = []
    for chain in range(count):
        delay, parity, errors = fit(sent[chain], seen[chain], limit)
        traced_length, traced_parity, trace_error = traced[chain]
        unknown = sum(bit not in "01" for bit in seen[chain][delay or 0:]) if delay else seen[chain].count("x")
        problems = []
        if trace_error:
            problems.append(f"netlist trace: {trace_error}")
        elif traced_length != lengths[chain]:
            problems.append(f"netlist has {traced_length} flops")
        if errors:
            problems.append(f"scan_out does not follow scan_in ({errors} wrong bits at the best fit, {unknown} X or Z)")
        elif delay != lengths[chain]:
            problems.append(f"simulated length {delay}")
        if not trace_error and not errors and parity != traced_parity:
            problems.append("parity differs from the netlist")
        result = "pass" if not problems else "FAIL  " + "; ".join(problems)
        if problems:
            failed.append(chain)
        parity_text = f"{'-' if traced_parity is None else traced_parity}/{'-' if errors else parity}"
        rows.append(f"{chain:<6} {domains[chain]:<9} {lengths[chain]:<5} "
                    f"{traced_length if not trace_error else '-':<8} {delay if not errors else '-':<10} "
                    f"{parity_text:<7} {result}")
    summary = (f"{args.level}: {count - len(failed)} of {count} chains pass, {cycles} shift cycles, "
               f"netlist {args.netlist}")
    if failed:
        summary += f"; failing chains: {' '.join(str(chain) for chain in failed)}"
    report = "\n".join(rows + ["", summary]) + "\n"
    with open(os.path.join(args.out, "scan_shift.rpt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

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


def chain_lengths(chain_list):
    """Length and domain of each chain of a list."""
    lengths, domains = {}, {}
    for chain, domain, position, instance in read_chain_list(chain_list):
        chain = int(chain)
        domains[chain] = domain
        lengths[chain] = lengths.get(chain, 0) + 1
    return lengths, domains


class Family:
    """Chains of one pair of scan ports: bit k of the input runs to bit k of the output."""

    def __init__(self, inputs, outputs, lengths, domains):
        self.inputs = inputs
        self.outputs = outputs
        self.lengths = lengths
        self.domains = domains
        self.width = 0


def families(args, top):
    """The level's own chains, and at the top the partition chains that pass straight through."""
    found = []
    lengths, domains = chain_lengths(args.chains)
    found.append(Family(*args.ports, lengths, domains))
    if args.partition_chains:
        lengths, domains = chain_lengths(args.partition_chains)
        count = len(lengths)
        if sorted(lengths) != list(range(count)):
            icarus.fail(f"partition chain list has chains {sorted(lengths)}")
        inputs, outputs = args.partition_ports
        if inputs not in top.ranges:
            icarus.fail(f"no input vector {inputs} on {top.name}")
        width = top.ranges[inputs][0] + 1
        if width % count:
            icarus.fail(f"{inputs} has {width} bits, not a multiple of the partition's {count} chains")
        found.append(Family(inputs, outputs, {chain: lengths[chain % count] for chain in range(width)},
                            {chain: domains[chain % count] for chain in range(width)}))
    for family in found:
        for port, direction in ((family.inputs, "input"), (family.outputs, "output")):
            if port not in top.ranges or top.direction.get(port) != direction:
                icarus.fail(f"no {direction} vector {port} on {top.name}")
        family.width = top.ranges[family.inputs][0] + 1
        if top.ranges[family.outputs][0] + 1 != family.width:
            icarus.fail(f"{family.inputs} and {family.outputs} differ in width")
        if sorted(family.lengths) != list(range(family.width)):
            icarus.fail(f"chain list has chains {sorted(family.lengths)} on {family.inputs}, "
                        f"netlist has {family.width}")
    return found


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


def bench_text(module, chain_families, count, cycles):
    inputs = {}
    scan_inputs = {family.inputs for family in chain_families}
    for port in module.ports:
        if module.direction[port] != "input":
            continue
        if port in ("clk", "ring_clk"):
            inputs[port] = port
        elif port == "scan_en":
            inputs[port] = "1'b1"
        elif port in scan_inputs:
            inputs[port] = port
        elif "rst" in port:
            inputs[port] = "1'b1"
        else:
            inputs[port] = "'0"
    declarations = "".join(f"  logic [{family.width - 1}:0] {family.inputs} = '0;\n"
                           f"  wire [{family.width - 1}:0] {family.outputs};\n" for family in chain_families)
    outputs = {family.outputs: family.outputs for family in chain_families}
    # The first family takes the low bits of each stimulus and trace line
    driven = "{" + ", ".join(family.inputs for family in reversed(chain_families)) + "}"
    seen = "{" + ", ".join(family.outputs for family in reversed(chain_families)) + "}"
    return f"""`timescale 1ns/1ps
// Written by scripts/scan_shift/run.py
module scan_shift_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
{declarations}  logic [{count - 1}:0] stimulus [0:{cycles - 1}];
  integer trace;

{icarus.dut_instance(module, inputs, outputs)}
  always #{PERIOD_NS // 2} clk = ~clk;
  always #{PERIOD_NS // 2} ring_clk = ~ring_clk;

  // Each cycle: drive at the falling edge, sample just ahead of the rising edge
  initial begin
    $readmemb("stimulus.txt", stimulus);
    trace = $fopen("trace.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      {driven} = stimulus[cycle];
      #{PERIOD_NS // 2 - 1} $fdisplay(trace, "%b", {seen});
      #{PERIOD_NS // 2 + 1};
    end
    $fclose(trace);
    $display("SCAN SHIFT END");
    $finish;
  end

endmodule
"""


def port_edits(module, bit, value):
    """Instance edits that cut or tie every pin on one bit of a port of the level."""
    if bit.split("[")[0] not in module.direction:
        icarus.fail(f"edit: no port {bit} on {module.name}")
    edits = []
    for master, name, pins in module.instances:
        for pin, expression in pins.items():
            nets = chains.expression_bits(module, expression)
            if bit not in nets:
                continue
            if len(nets) != 1:
                icarus.fail(f"edit: {bit} is one bit of pin {pin} of {name}, which a port edit cannot cut")
            edits.append(f"instance {name} {pin} {value}")
    if any(bit in chains.expression_bits(module, side) for assign in module.assigns for side in assign):
        icarus.fail(f"edit: {bit} is assigned, which a port edit cannot cut")
    if not edits:
        icarus.fail(f"edit: no pin on {bit} in {module.name}")
    return edits


def gather_edits(paths, netlist, level, out_dir):
    """One edit file for prepare.py, with each port edit turned into edits of the pins on it.

    A port edit (port NAME[BIT] VALUE) names no instance, so a case written with it holds for
    every run, whatever names the buffers on the port take.
    """
    lines, module = [], None
    for path in paths:
        if not os.path.isfile(path):
            icarus.fail(f"no edit file {path}")
        for line in open(path):
            fields = line.split()
            if fields and fields[0] == "port":
                if len(fields) != 3:
                    icarus.fail(f"edit: {path}: cannot read '{line.strip()}'")
                if module is None:
                    if not os.path.isfile(netlist):
                        icarus.fail(f"no netlist {netlist}")
                    module = chains.read_netlist([netlist]).get(level)
                    if module is None:
                        icarus.fail(f"no module {level} in {netlist}")
                lines.append(f"# {line.strip()}")
                lines += port_edits(module, fields[1], fields[2])
            else:
                lines.append(line.rstrip("\n"))
    gathered = os.path.join(out_dir, "edits.txt")
    with open(gathered, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return gathered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--ports", nargs=2, default=["scan_in", "scan_out"], metavar=("IN", "OUT"),
                        help="scan ports of the level's own chains")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partition-ports", nargs=2, default=["scan_in", "scan_out"], metavar=("IN", "OUT"),
                        help="scan ports of the partition chains")
    parser.add_argument("--edit", action="append", default=[], help="edit file, may be given more than once")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for stale in ("trace.txt", "scan_shift.rpt", "edits.txt"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    netlists = [args.netlist] + ([args.partition_netlist] if args.partition_netlist else [])
    edit = gather_edits(args.edit, args.netlist, args.level, args.out) if args.edit else None
    sim_files = icarus.prepare_netlists(netlists, args.out, edit, args.chains)

    # Chains of every pair of scan ports, numbered through the families
    modules = chains.read_netlist(sim_files[1:])
    if args.level not in modules:
        icarus.fail(f"no module {args.level} in {args.netlist}")
    top = modules[args.level]
    chain_families = families(args, top)
    names, lengths, domains, ends = [], [], [], []
    for family in chain_families:
        for chain in range(family.width):
            names.append(f"{family.inputs}[{chain}]")
            ends.append(f"{family.outputs}[{chain}]")
            lengths.append(family.lengths[chain])
            domains.append(family.domains[chain])
    count = len(names)

    # Netlist trace
    tracer = chains.Tracer(modules, args.level, {family.outputs for family in chain_families})
    traced = []
    for name, end_port in zip(names, ends):
        flops, parity, end, error = tracer.trace(name)
        if error is None and end != end_port:
            error = f"ends at {end}"
        traced.append((len(flops), parity, error))

    # Simulation
    longest = max(max(lengths), max(entry[0] for entry in traced))
    limit = longest + 32
    flush = longest + 8
    cycles = flush + 2 * count + len(MARKER) + limit + 8
    sent = [stimulus(chain, flush, cycles) for chain in range(count)]
    with open(os.path.join(args.out, "stimulus.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[chain][cycle] for chain in reversed(range(count))) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(bench_text(top, chain_families, count, cycles))
    image = icarus.compile_bench(bench, "scan_shift_tb", sim_files, args.out)
    icarus.run_bench(image, args.out, "SCAN SHIFT END", args.timeout)

    lines = open(os.path.join(args.out, "trace.txt")).read().split()
    if len(lines) != cycles or any(len(line) != count for line in lines):
        icarus.fail(f"trace has {len(lines)} lines, expected {cycles} of {count} bits")
    seen = ["".join(line[count - 1 - chain] for line in lines) for chain in range(count)]

    # Table
    width = max(len(name) for name in names) + 2
    rows = ["lengths from the chain list, the netlist trace and the simulation; parity traced/simulated", "",
            f"{'chain':<{width}} domain    list  netlist  simulated  parity  result"]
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
            problems.append(f"{ends[chain]} does not follow {names[chain]} "
                            f"({errors} wrong bits at the best fit, {unknown} X or Z)")
        elif delay != lengths[chain]:
            problems.append(f"simulated length {delay}")
        if not trace_error and not errors and parity != traced_parity:
            problems.append("parity differs from the netlist")
        result = "pass" if not problems else "FAIL  " + "; ".join(problems)
        if problems:
            failed.append(names[chain])
        parity_text = f"{'-' if traced_parity is None else traced_parity}/{'-' if errors else parity}"
        rows.append(f"{names[chain]:<{width}} {domains[chain]:<9} {lengths[chain]:<5} "
                    f"{traced_length if not trace_error else '-':<8} {delay if not errors else '-':<10} "
                    f"{parity_text:<7} {result}")
    summary = (f"{args.level}: {count - len(failed)} of {count} chains pass, {cycles} shift cycles, "
               f"netlist {args.netlist}")
    if failed:
        summary += f"; failing chains: {' '.join(failed)}"
    report = "\n".join(rows + ["", summary]) + "\n"
    with open(os.path.join(args.out, "scan_shift.rpt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

"""Simulation copy of a gate netlist for Icarus, on the kit's cell models, with optional pin edits."""

import argparse
import glob
import os
import re
import sys

KIT_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"

# Flops and latches drive their outputs through this delay. Clock buffers and gates have
# none in the models, and the delay keeps a flop on a deeper clock branch from taking its
# neighbour's new value.
OUTPUT_DELAY_NS = 0.02

# The kit has Verilog models for RVT cells alone, so LVT and SLVT cells use their RVT twins
CELL = re.compile(r"^(\s*)([A-Za-z][A-Za-z0-9]*)_ASAP7_75t_(?:R|L|SL)(?=\s)", re.M)


def kit_model_files():
    files = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*.v")))
    if not files:
        sys.exit(f"prepare: no cell models under {KIT_MODELS}")
    return files


def sequential_cells():
    """Ports of each flop and latch of the kit, clock gates left out."""
    cells = {}
    for path in kit_model_files():
        if "_SEQ_" not in path:
            continue
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            base, ports, body = match.groups()
            if base.startswith("ICG"):
                continue
            outputs = re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
            outputs = [name.strip() for line in outputs for name in line.split(",")]
            cells[base] = ([port.strip() for port in ports.split(",")], outputs)
    if not cells:
        sys.exit("prepare: no flops found in the kit's models")
    return cells


def wrapper(base, ports, outputs):
    inner = [f"{port}_model" if port in outputs else port for port in ports]
    lines = [f"module {base}_ASAP7_75t_R_delayed ({', '.join(ports)});"]
    for port in ports:
        lines.append(f"  {'output' if port in outputs else 'input'} {port};")
    for port in outputs:
        lines.append(f"  wire {port}_model;")
    connections = ", ".join(f".{port}({net})" for port, net in zip(ports, inner))
    lines.append(f"  {base}_ASAP7_75t_R kit_model ({connections});")
    for port in outputs:
        lines.append(f"  assign #{OUTPUT_DELAY_NS} {port} = {port}_model;")
    lines.append("endmodule")
    return "\n".join(lines)


def shared_names(text):
    """Names declared as both a net and an instance, which no Verilog reader accepts."""
    wires = re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?\\?(\S+)\s*;", text, re.M)
    instances = re.findall(r"^\s*[A-Za-z]\w*\s+\\?(\S+)\s*\(", text, re.M)
    return sorted(set(wires) & set(instances))


def chain_instance(chain_list, chain, position):
    for line in open(chain_list).read().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == chain and fields[2] == position:
            return fields[3]
    sys.exit(f"prepare: no position {position} in chain {chain} of {chain_list}")


def apply_edit(text, instance, pin, value):
    """Reconnect one pin of one instance; the instance must exist exactly once."""
    name = instance.replace("\\", "")
    head = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(", re.M)
    found = list(head.finditer(text))
    if len(found) != 1:
        sys.exit(f"prepare: instance {instance} found {len(found)} times")
    start = found[0].end()
    end = text.index(");", start)
    body = text[start:end]
    pin_pattern = re.compile(r"\." + re.escape(pin) + r"\((?:[^()]*)\)")
    if len(pin_pattern.findall(body)) != 1:
        sys.exit(f"prepare: no pin {pin} on {instance}")
    connection = "" if value == "open" else value
    body = pin_pattern.sub(lambda match: f".{pin}({connection})", body)
    return text[:start] + body + text[end:]


def read_edits(path, chain_list):
    edits = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 5:
            if chain_list is None:
                sys.exit("prepare: a chain edit needs --chains")
            edits.append((chain_instance(chain_list, fields[1], fields[2]), fields[3], fields[4]))
        elif fields[0] == "instance" and len(fields) == 4:
            edits.append(tuple(fields[1:]))
        else:
            sys.exit(f"prepare: {path}: cannot read '{line.strip()}'")
    return edits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", help="wrapper file to write")
    parser.add_argument("--edit", help="pin edits to apply")
    parser.add_argument("--chains", help="chain list that the edits refer to")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        sys.exit(f"prepare: no netlist {args.netlist}")
    text = open(args.netlist).read()
    shared = shared_names(text)
    if shared:
        sys.exit(f"prepare: {args.netlist} names {len(shared)} nets and instances alike, "
                 f"for example {' '.join(shared[:5])}")

    if args.edit:
        for instance, pin, value in read_edits(args.edit, args.chains):
            text = apply_edit(text, instance, pin, value)
            print(f"prepare: {instance} pin {pin} now {value}")

    sequential = sequential_cells()

    def rename(match):
        indent, base = match.groups()
        if base in sequential:
            return f"{indent}{base}_ASAP7_75t_R_delayed"
        return f"{indent}{base}_ASAP7_75t_R"

    text = CELL.sub(rename, text)
    with open(args.output, "w") as handle:
        handle.write(text)

    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("// Written by scripts/sim/prepare.py\n`timescale 1ns/1ps\n\n")
            for base in sorted(sequential):
                handle.write(wrapper(base, *sequential[base]) + "\n\n")


if __name__ == "__main__":
    main()

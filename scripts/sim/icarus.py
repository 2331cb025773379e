"""Icarus runs of a gate netlist with the kit's cell models and our SRAM models."""

import glob
import os
import subprocess
import sys

import prepare

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
SRAM_MODELS = sorted(glob.glob(os.path.join(ROOT, "model", "sram", "*.sv")))

# Icarus ignores specify blocks but says so for each edge-sensitive ifnone path of the kit's flops
KNOWN_NOTE = "sorry: ifnone with an edge-sensitive path is not supported"


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def prepare_netlists(netlists, out_dir, edit=None, chain_list=None):
    """Simulation copies of the netlists, edits on the first, and the delayed flop wrappers."""
    cells = os.path.join(out_dir, "cells_delayed.v")
    sim_files = [cells]
    for index, netlist in enumerate(netlists):
        copy = os.path.join(out_dir, f"netlist_{index}.v")
        command = [sys.executable, os.path.join(ROOT, "scripts", "sim", "prepare.py"), netlist, copy]
        if index == 0:
            command += ["--cells", cells]
            if edit:
                command += ["--edit", edit] + (["--chains", chain_list] if chain_list else [])
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            fail(f"netlist copy: {result.stderr.strip()}")
        sim_files.append(copy)
    return sim_files


def compile_bench(bench, top, sim_files, out_dir):
    image = os.path.join(out_dir, f"{top}.vvp")
    log = os.path.join(out_dir, "compile.log")
    # empty.v gives the physical-only cells a body, should a netlist still hold some
    files = [bench] + sim_files + SRAM_MODELS + prepare.kit_model_files() + [os.path.join(prepare.KIT_MODELS, "empty.v")]
    result = subprocess.run(["iverilog", "-g2012", "-s", top, "-o", image] + files, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if KNOWN_NOTE not in line]
    with open(log, "w") as handle:
        handle.write("\n".join(messages) + "\n")
    if result.returncode != 0 or not os.path.isfile(image):
        print("\n".join(messages[:20]))
        fail(f"iverilog stopped, see {log}")
    return image


def run_bench(image, out_dir, end_marker, timeout):
    log = os.path.join(out_dir, "simulation.log")
    try:
        result = subprocess.run(["vvp", "-n", os.path.abspath(image)], cwd=out_dir, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran over {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0 or end_marker not in result.stdout:
        print(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"simulation did not finish, see {log}")
    return result.stdout


def port_decl(module, name):
    if name in module.ranges:
        high, low = module.ranges[name]
        return f"[{high}:{low}] "
    return ""


def dut_instance(module, inputs, outputs):
    """Instance of the netlist's top: inputs from the given expressions, outputs to named wires or open."""
    lines = []
    for port in module.ports:
        if module.direction[port] == "input":
            if port not in inputs:
                fail(f"no value for input {port}")
            lines.append(f"    .{port}({inputs[port]})")
        else:
            lines.append(f"    .{port}({outputs.get(port, '')})")
    return f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n"

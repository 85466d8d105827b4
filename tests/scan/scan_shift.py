import argparse
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time

import scan_cells_check
import scan_chains

HERE = os.path.dirname(os.path.abspath(__file__))
MAX_CYCLES = 1 << 16
START_STATES = range(1, 9)
VERILATOR_FLAGS = ["--binary", "--timing", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD"]


def write_patterns(path, cycles, seed):
    generator = random.Random(seed)
    patterns = [[generator.randrange(2) for _ in range(8)] for _ in range(cycles)]
    with open(path, "w") as output:
        for bits in patterns:
            output.write("".join(str(bits[index]) for index in reversed(range(8))) + "\n")
    return patterns


def copy_netlist(text, target):
    """The kit's models exist for the RVT flavour only, and every flavour has the same function. Fill and tap cells
    have no pins and are left out, because hundreds of thousands of them slow the build."""
    text = re.sub(r"^[ \t]*\w+[ \t]+(?:\\\S+|\w+)\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL|SRAM)\b", r"\1_ASAP7_75t_R", text)
    with open(target, "w") as output:
        output.write(text)


def build(build_dir, netlist, flow_home, sram_models, jobs, timeout):
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    combinational = [os.path.join(stdcell, name) for name in (
        "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
        "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "empty.v")]
    object_dir = os.path.join(build_dir, "obj_dir")
    shutil.rmtree(object_dir, ignore_errors=True)
    command = (["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "--top-module", "scan_shift_tb", "-Mdir", object_dir,
               "-o", "scan_shift_sim", os.path.join(HERE, "scan_shift_tb.sv"), netlist,
               os.path.join(HERE, "scan_cells.v")] + combinational + list(sram_models))
    with open(os.path.join(build_dir, "verilator.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    binary = os.path.join(object_dir, "scan_shift_sim")
    if result.returncode != 0 or not os.path.exists(binary):
        raise RuntimeError(f"Verilator build failed, see {build_dir}/verilator.log")
    return binary


def simulate(binary, build_dir, cycles, start_state, timeout):
    samples = os.path.join(build_dir, f"samples_{start_state}.txt")
    if os.path.exists(samples):
        os.remove(samples)
    command = [binary, f"+verilator+seed+{start_state}", "+verilator+rand+reset+2",
               f"+patterns={build_dir}/patterns.mem", f"+samples={samples}", f"+cycles={cycles}"]
    with open(os.path.join(build_dir, f"simulation_{start_state}.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise RuntimeError(f"simulation with start state {start_state} exited with {result.returncode}")
    lines = open(samples).read().split()
    if len(lines) != cycles or any(len(line) != 8 for line in lines):
        raise RuntimeError(f"simulation with start state {start_state} wrote {len(lines)} of {cycles} samples")
    return lines


def output_bits(samples, index):
    return [line[7 - index] for line in samples]


def follows(observed, patterns, source, latency, parity):
    return all(observed[cycle] == str(patterns[cycle - latency][source] ^ parity)
               for cycle in range(latency, len(observed)))


def behaviour(observed, patterns, index):
    settled = observed[len(observed) // 2:]
    if len(set(settled)) == 1:
        return f"scan_out[{index}] stays at {settled[0]}"
    for source in [index] + [other for other in range(8) if other != index]:
        for latency in range(len(observed) // 2):
            for parity in (0, 1):
                if follows(observed, patterns, source, latency, parity):
                    return (f"scan_out[{index}] shifts scan_in[{source}] with {latency} cycles and "
                            f"{'odd' if parity else 'even'} parity")
    return f"scan_out[{index}] follows no scan_in at any latency"


def check_chain(chain, patterns, runs):
    index = chain["index"]
    for start_state, samples in runs.items():
        observed = output_bits(samples, index)
        if not chain["traced"]:
            return f"not traced, and {behaviour(observed, patterns, index)}"
        length, parity = chain["length"], chain["parity"]
        for cycle in range(length, len(observed)):
            expected = str(patterns[cycle - length][index] ^ parity)
            if observed[cycle] != expected:
                return (f"first bad cycle {cycle} (start state {start_state}): scan_out[{index}] = "
                        f"{observed[cycle]}, expected {expected}; {behaviour(observed, patterns, index)}")
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sram-models", nargs="*", default=[])
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    started = time.time()

    # The build folder is often a link that moves between runs, so both paths are fixed once
    arguments.build = os.path.realpath(arguments.build)
    arguments.netlist = os.path.realpath(arguments.netlist)
    os.makedirs(arguments.build, exist_ok=True)
    print(f"scan shift: {arguments.netlist}")

    # TRACE
    try:
        netlist, chains = scan_chains.load(arguments.netlist, arguments.flow_home, arguments.sram_models)
    except (scan_chains.NetlistError, OSError) as problem:
        print(f"error: {problem}")
        print("scan shift: FAIL (netlist not read)")
        return 1
    print(f"netlist sha256 {hashlib.sha256(netlist.text.encode()).hexdigest()}")
    print(chains.report())

    # PATTERNS
    longest = max([chain["length"] for chain in chains.chains if chain["traced"]] + [0])
    cycles = max(256, 3 * longest + 16)
    if cycles > MAX_CYCLES:
        print(f"scan shift: FAIL ({cycles} cycles exceed the testbench's {MAX_CYCLES})")
        return 1
    patterns = write_patterns(os.path.join(arguments.build, "patterns.mem"), cycles, arguments.seed)

    # SIMULATION
    model_problems = scan_cells_check.check(os.path.join(HERE, "scan_cells.v"), arguments.flow_home,
                                            os.path.join(arguments.build, "cells"))
    for problem in model_problems:
        print(f"error: sequential models: {problem}")
    if not model_problems:
        print("sequential models: agree with the kit's from random inputs")
    try:
        # The simulation reads the very text that was traced, since the flow may rewrite the file meanwhile
        netlist_copy = os.path.join(arguments.build, "netlist.v")
        copy_netlist(netlist.text, netlist_copy)
        binary = build(arguments.build, netlist_copy, arguments.flow_home, arguments.sram_models, arguments.jobs,
                       arguments.timeout)
        runs = {state: simulate(binary, arguments.build, cycles, state, arguments.timeout) for state in START_STATES}
    except (RuntimeError, OSError, subprocess.TimeoutExpired) as problem:
        print(f"error: {problem}")
        print("scan shift: FAIL (not simulated)")
        return 1

    # CHECK
    failures = 0
    for chain in chains.chains:
        problem = check_chain(chain, patterns, runs)
        if problem:
            failures += 1
            print(f"chain {chain['index']}: FAIL, {problem}")
        else:
            print(f"chain {chain['index']}: pass, {cycles - chain['length']} bits after {chain['length']} cycles, "
                  f"from {len(START_STATES)} random start states")
    elapsed = time.time() - started
    if failures or chains.errors or model_problems:
        print(f"scan shift: FAIL ({failures} chains failed the shift, {len(chains.errors)} trace errors, "
              f"{'models differ from the kit, ' if model_problems else ''}"
              f"{cycles} cycles, {elapsed:.0f} s)")
        return 1
    print(f"scan shift: pass (8 chains, {cycles} cycles, {elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

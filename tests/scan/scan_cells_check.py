import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CYCLES = 400


def modules(path):
    """Name, outputs and inputs of each module, after macro expansion by the simulator's preprocessor."""
    text = subprocess.run(["iverilog", "-E", "-o", "-", path], stdout=subprocess.PIPE, text=True, check=True).stdout
    found = []
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
        body = match.group(3)
        outputs = [name.strip() for names in re.findall(r"\boutput\s+(?:reg\s+)?([\w\s,]+);", body)
                   for name in names.split(",")]
        inputs = [name.strip() for names in re.findall(r"\binput\s+([\w\s,]+);", body) for name in names.split(",")]
        found.append((match.group(1), outputs, inputs))
    return found


def testbench(cells, seed):
    lines = ["`timescale 1ns/1ps", "module scan_cells_check;", "  reg CLK = 0;", "  integer mismatches = 0;",
             "  integer cycle;",
             f"  integer seed = {seed};"]
    for index, (name, outputs, inputs) in enumerate(cells):
        data = [pin for pin in inputs if pin != "CLK"]
        for pin in data:
            lines.append(f"  reg {pin}_{index};")
        for pin in outputs:
            lines.append(f"  wire {pin}_{index}_model, {pin}_{index}_kit;")
        for prefix, suffix in (("", "model"), ("kit_", "kit")):
            connections = [".CLK(CLK)"] + [f".{pin}({pin}_{index})" for pin in data]
            connections += [f".{pin}({pin}_{index}_{suffix})" for pin in outputs]
            lines.append(f"  {prefix}{name} {suffix}_{index} ({', '.join(connections)});")
    lines.append("  initial begin")
    lines.append(f"    for (cycle = 0; cycle < {CYCLES}; cycle = cycle + 1) begin")
    lines.append("      #2.5;")
    for index, (name, outputs, inputs) in enumerate(cells):
        for pin in inputs:
            if pin != "CLK":
                lines.append(f"      {pin}_{index} = $urandom(seed) % 2;")
    lines.append("      #2;")
    compares = []
    for index, (name, outputs, inputs) in enumerate(cells):
        for pin in outputs:
            compares.append(f"      if (cycle > 3 && {pin}_{index}_model !== {pin}_{index}_kit) begin\n"
                            f"        mismatches = mismatches + 1;\n"
                            f"        $display(\"mismatch {name} {pin} cycle %0d clock %b: model %b, kit %b\", cycle, "
                            f"CLK, {pin}_{index}_model, {pin}_{index}_kit);\n"
                            f"      end")
    lines.extend(compares)
    lines.append("      #0.5 CLK = !CLK;")
    lines.append("    end")
    lines.append("    $display(\"compared %0d cells over %0d half cycles, %0d mismatches\", "
                 f"{len(cells)}, {CYCLES}, mismatches);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def check(models, flow_home, build_dir):
    os.makedirs(build_dir, exist_ok=True)
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    kit_copy = os.path.join(build_dir, "kit_sequential.v")
    with open(kit_copy, "w") as output:
        output.write(re.sub(r"\bmodule\s+(\w+_ASAP7_75t_R)\b", r"module kit_\1", open(kit).read()))
    cells = modules(models)
    if not cells:
        return [f"no modules in {models}"]
    bench = os.path.join(build_dir, "scan_cells_check.v")
    with open(bench, "w") as output:
        output.write(testbench(cells, 1))
    binary = os.path.join(build_dir, "scan_cells_check.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, bench, models, kit_copy],
                              stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if compiled.returncode != 0:
        return ["cell comparison does not compile: " + compiled.stdout.strip().splitlines()[-1]]
    result = subprocess.run(["vvp", "-n", binary], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=300)
    with open(os.path.join(build_dir, "scan_cells_check.log"), "w") as log:
        log.write(result.stdout)
    summary = re.search(r"compared (\d+) cells over \d+ half cycles, (\d+) mismatches", result.stdout)
    if result.returncode != 0 or not summary:
        return ["cell comparison did not finish"]
    problems = [line for line in result.stdout.splitlines() if line.startswith("mismatch")]
    if int(summary.group(2)) or problems:
        return problems[:5] + [summary.group(0)]
    return []


def main():
    parser = argparse.ArgumentParser(description="Compare the simulation's sequential models with the kit's.")
    parser.add_argument("--models", default=os.path.join(HERE, "scan_cells.v"))
    parser.add_argument("--build", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()
    problems = check(arguments.models, arguments.flow_home, arguments.build)
    for problem in problems:
        print(f"error: {problem}")
    print(f"scan cells: {'FAIL' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import scan_cells_check
import scan_chains

HERE = os.path.dirname(os.path.abspath(__file__))


def edit_netlist(netlist, edits, target):
    text = netlist.text
    for name, pin, value in sorted(edits, key=lambda edit: -netlist.instances[edit[0]].start):
        instance = netlist.instances[name]
        statement = text[instance.start:instance.end]
        if pin == "cell":
            statement = value + statement[len(instance.cell):]
        else:
            if value.startswith("\\"):
                value += " "
            pattern = r"\.%s\s*\((?:\\\S+\s|[^()\\])*\)" % pin
            statement, count = re.subn(pattern, lambda match: f".{pin}({value})", statement)
            if count != 1:
                raise RuntimeError(f"{name} has no pin {pin}")
        text = text[:instance.start] + statement + text[instance.end:]
    with open(target, "w") as output:
        output.write(text)


def flops_of(chain):
    return [element for element in chain["elements"] if element["type"] == "flop"]


def broken_link(netlist, chains):
    middle = flops_of(chains.chains[2])[len(flops_of(chains.chains[2])) // 2]["name"]
    edits = [(middle, "SI", "")]
    return f"scan input of {middle} left open", edits, [r"^chain 2: FAIL", r"^error: chain 2: cannot be traced"]


def swapped_links(netlist, chains):
    first = flops_of(chains.chains[3])[len(flops_of(chains.chains[3])) // 3]["name"]
    second = flops_of(chains.chains[4])[2 * len(flops_of(chains.chains[4])) // 3]["name"]
    edits = [(first, "SI", netlist.instances[second].net("SI")), (second, "SI", netlist.instances[first].net("SI"))]
    return (f"scan inputs of {first} and {second} swapped", edits,
            [r"^chain 3: FAIL", r"^chain 4: FAIL", r"^error: chain 3: .*scan_in\[4\]"])


def looped_links(netlist, chains):
    """Two flops of chain 5 trade their scan inputs, which closes the flops between them into a loop."""
    flops = flops_of(chains.chains[5])
    first, second = flops[len(flops) // 3]["name"], flops[2 * len(flops) // 3]["name"]
    edits = [(first, "SI", netlist.instances[second].net("SI")), (second, "SI", netlist.instances[first].net("SI"))]
    return f"scan inputs of {first} and {second} swapped", edits, [r"^error: \d+ scan flops on no chain"]


def merged_links(netlist, chains):
    taker = flops_of(chains.chains[1])[len(flops_of(chains.chains[1])) // 2]["name"]
    giver = flops_of(chains.chains[0])[len(flops_of(chains.chains[0])) // 2]["name"]
    edits = [(taker, "SI", netlist.instances[giver].net("SI"))]
    return (f"{taker} takes the scan input of {giver}", edits,
            [r"^error: \d+ scan flops on two chains", r"^chain 1: FAIL"])


def mixed_clocks(netlist, chains):
    flop = flops_of(chains.chains[5])[len(flops_of(chains.chains[5])) // 2]["name"]
    edits = [(flop, "CLK", "core_clk")]
    return f"{flop} clocked by core_clk", edits, [r"^error: chain 5: mixes clock domains apb_clk, core_clk"]


def scan_enable_low(netlist, chains):
    flop = flops_of(chains.chains[3])[len(flops_of(chains.chains[3])) // 2]["name"]
    edits = [(flop, "SE", "1'b0")]
    expected = [r"^error: 1 scan enables not driven by scan_en", r"^chain 3: FAIL"]
    return f"scan enable of {flop} tied low", edits, expected


def synchronizer_end(netlist, chains):
    first_stage = next(element for element in flops_of(chains.chains[5])
                       if scan_chains.SYNCHRONIZER_FIRST_STAGE.search(element["name"]))
    _, driver, _ = netlist.driver["scan_out[5]"]
    source = chains.repeaters[scan_chains.library_name(netlist.instances[driver].cell)][0]
    edits = [(driver, source, netlist.instances[first_stage["name"]].net("QN"))]
    return f"scan_out[5] taken from {first_stage['name']}", edits, [r"^error: chain 5: ends on a synchronizer"]


def lost_lockup(netlist, chains):
    elements = chains.chains[6]["elements"]
    expected = [rf"^chain 6: FAIL.*shifts scan_in\[6\] with {chains.chains[6]['length'] - 1} cycles"]
    for position, element in enumerate(elements[:-1]):
        following = elements[position + 1]
        if element["type"] == "latch" and following["type"] == "flop" and following["edge"] == "falling":
            bypass = netlist.instances[element["name"]].net("D")
            return f"lockup latch {element['name']} bypassed", [(following["name"], "SI", bypass)], expected
    last = flops_of(chains.chains[6])[-1]
    falling = re.sub(r"^SDFH", "SDFL", last["cell"])
    return f"last flop {last['name']} made a falling-edge flop", [(last["name"], "cell", falling)], expected


def run_check(netlist_path, build_dir, sram_models, flow_home):
    os.makedirs(build_dir, exist_ok=True)
    command = [sys.executable, os.path.join(HERE, "scan_shift.py"), netlist_path, "--build", build_dir,
               "--flow-home", flow_home, "--jobs", "1", "--sram-models"] + list(sram_models)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(build_dir, "check.log"), "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser(description="Run the scan shift check on bad netlists.")
    parser.add_argument("--netlist", required=True, help="a stitched netlist, copied and broken at test time")
    parser.add_argument("--placed", required=True, help="the placed netlist, before stitching")
    parser.add_argument("--build", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sram-models", nargs="*", default=[])
    arguments = parser.parse_args()
    arguments.build = os.path.realpath(arguments.build)
    arguments.netlist = os.path.realpath(arguments.netlist)
    arguments.placed = os.path.realpath(arguments.placed)
    os.makedirs(arguments.build, exist_ok=True)

    # BAD INPUTS
    try:
        netlist, chains = scan_chains.load(arguments.netlist, arguments.flow_home, arguments.sram_models)
    except (scan_chains.NetlistError, OSError) as problem:
        print(f"error: {problem}")
        return 1
    if chains.errors:
        print(f"error: {arguments.netlist} must trace cleanly to be broken on purpose")
        print(chains.report())
        return 1
    cases = [("unstitched", arguments.placed, "the placed netlist, before stitching",
              [rf"^chain {index}: FAIL" for index in range(8)])]
    mutations = (broken_link, swapped_links, looped_links, merged_links, mixed_clocks, scan_enable_low,
                 synchronizer_end, lost_lockup)
    for mutation in mutations:
        description, edits, expected = mutation(netlist, chains)
        path = os.path.join(arguments.build, f"{mutation.__name__}.v")
        edit_netlist(netlist, edits, path)
        cases.append((mutation.__name__, path, description, expected))

    # CHECKS
    failures = 0
    models = open(os.path.join(HERE, "scan_cells.v")).read()
    wrong_models = os.path.join(arguments.build, "wrong_models.v")
    with open(wrong_models, "w") as output:
        output.write(models.replace("always @(negedge CLK) QN <= SE", "always @(posedge CLK) QN <= SE"))
    problems = scan_cells_check.check(wrong_models, arguments.flow_home, os.path.join(arguments.build, "wrong_models"))
    failures += not problems
    print(f"wrong_models: falling-edge scan flops modelled on the rising edge: "
          f"{'fails as it must' if problems else 'NOT CAUGHT'}")
    for problem in problems[-2:]:
        print(f"    error: {problem}")

    # The cases run four at a time, one thread each
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        checks = [pool.submit(run_check, path, os.path.join(arguments.build, name), arguments.sram_models,
                              arguments.flow_home) for name, path, _, _ in cases]
    for (name, path, description, expected), check in zip(cases, checks):
        status, output = check.result()
        missing = [pattern for pattern in expected if not re.search(pattern, output, re.M)]
        good = status != 0 and not missing
        failures += not good
        print(f"{name}: {description}: exit {status}, {'fails as it must' if good else 'NOT CAUGHT'}")
        for pattern in missing:
            print(f"    no line matches {pattern}")
        for line in output.splitlines():
            if line.startswith(("error:", "note:", "scan shift:")) or re.match(r"chain \d: FAIL", line):
                print(f"    {line[:160]}")
    print(f"scan shift test: {'pass' if failures == 0 else 'FAIL'} ({len(cases) + 1 - failures} of {len(cases) + 1} "
          "bad inputs caught)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

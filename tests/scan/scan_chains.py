import argparse
import glob
import os
import re
import sys

CHAIN_CLOCKS = ["core_clk"] * 5 + ["apb_clk", "lane0_clk", "lane1_clk"]
LIBRARY_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF([HL])x")
PLAIN_FLOP = re.compile(r"^DFF([HL])")
LATCH = re.compile(r"^D([HL])Lx")
CLOCK_GATE = re.compile(r"^ICGx")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?\$")


class NetlistError(Exception):
    pass


def library_name(cell):
    return LIBRARY_SUFFIX.sub("_ASAP7_75t_R", cell)


# CELL MODELS

def read_models(paths):
    directions = {}
    repeaters = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        module = r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule"
        for match in re.finditer(module, text, re.S):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            pins = {}
            direction = None
            for item in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if direction and words:
                    pins[words[-1]] = direction
            for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
                for pin in re.sub(r"\[[^\]]*\]", " ", names).split(","):
                    words = pin.split()
                    if words and words[-1] not in ("reg", "wire", "logic"):
                        pins[words[-1]] = direction
            directions[name] = pins
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", function, re.M)
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if len(gates) == 1 and len(inputs) == 1 and len(outputs) == 1:
                gate, output, source = gates[0]
                if gate in ("buf", "not") and output == outputs[0] and source == inputs[0]:
                    repeaters[name] = (inputs[0], outputs[0], gate == "not")
    return directions, repeaters


def model_files(flow_home, sram_models):
    stdcell = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*.v")))
    if not files:
        raise NetlistError(f"no cell models in {stdcell}")
    return files + [os.path.join(stdcell, "empty.v")] + list(sram_models)


# NETLIST

class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins  # pin -> list of nets, most significant first
        self.start = start
        self.end = end

    def net(self, pin):
        nets = self.pins.get(pin)
        if not nets or nets[0] is None:
            return None
        return nets[0]


def tokenize_expression(text):
    nets = []
    for token in re.finditer(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ]+", text):
        word = token.group(0)
        if "'" in word:
            width = int(word.split("'")[0])
            value = word.split("'")[1][1:]
            nets.extend([f"const:{value}"] * width if len(value) == 1 else [f"const:{word}"] * width)
        else:
            nets.append(re.sub(r"\s+", "", word))
    return nets


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.text = open(path).read()
        self.directions = directions
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.parse()

    def parse(self):
        text = self.text
        header = re.search(r"\bmodule\s+(\w+)", text)
        if not header:
            raise NetlistError(f"{self.path}: no module")
        self.top = header.group(1)
        if len(re.findall(r"\bmodule\s", text)) != 1:
            raise NetlistError(f"{self.path}: not a flat netlist of one module")
        position = text.index(";", header.end()) + 1
        body_end = text.rindex("endmodule")
        statement = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*)((?:\\\S+\s|[^;\\])*);", re.S)
        while True:
            match = statement.match(text, position)
            if not match or match.start(1) >= body_end:
                break
            keyword, rest = match.group(1), match.group(2)
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, rest)
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                pass
            elif keyword == "assign":
                left, right = rest.split("=", 1)
                self.add_assign(tokenize_expression(left), tokenize_expression(right))
            else:
                self.add_instance(keyword, rest, match.start(1), match.end())
            position = match.end()
        if text[position:body_end].strip():
            raise NetlistError(f"{self.path}: cannot parse near '{text[position:position + 80].strip()}'")

    def declare_ports(self, direction, rest):
        bus = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", rest)
        names = rest[bus.end():] if bus else rest
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = int(bus.group(1)), int(bus.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.add_port(f"{name}[{bit}]", direction)
            else:
                self.add_port(name, direction)

    def add_port(self, net, direction):
        self.ports[net] = direction
        if direction == "input":
            self.driver[net] = ("port", net, None)
        else:
            self.loads.setdefault(net, []).append(("port", net, None))

    def add_assign(self, left, right):
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of unequal widths")
        for target, source in zip(left, right):
            self.set_driver(target, ("assign", source, None))
            self.loads.setdefault(source, []).append(("assign", target, None))

    def set_driver(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"{self.path}: net {net} has two drivers")
        self.driver[net] = driver

    def add_instance(self, cell, rest, start, end):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", rest, re.S)
        if not match:
            raise NetlistError(f"{self.path}: cannot parse instance of {cell}")
        name, connections = match.group(1), match.group(2)
        model = self.directions.get(library_name(cell))
        if model is None:
            raise NetlistError(f"{self.path}: no model for cell {cell} ({name})")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", connections):
            nets = tokenize_expression(pin.group(2))
            pins[pin.group(1)] = nets
        instance = Instance(cell, name, pins, start, end)
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = instance
        for pin, nets in pins.items():
            direction = model.get(pin)
            if direction is None:
                raise NetlistError(f"{self.path}: {cell} has no pin {pin} ({name})")
            for net in nets:
                if net.startswith("const:"):
                    continue
                if direction == "output":
                    self.set_driver(net, ("cell", name, pin))
                else:
                    self.loads.setdefault(net, []).append(("cell", name, pin))


# TRACING

class Chains:
    def __init__(self, netlist, repeaters):
        self.netlist = netlist
        self.repeaters = repeaters
        self.errors = []
        self.notes = []
        self.roots = {}
        self.chains = [self.trace(index) for index in range(8)]
        self.check_flops()
        self.check_scan_enable()

    def cell_kind(self, instance):
        base = library_name(instance.cell)
        if base in self.repeaters:
            return "repeater"
        if SCAN_FLOP.match(base):
            return "scan_flop"
        if PLAIN_FLOP.match(base):
            return "plain_flop"
        if LATCH.match(base):
            return "latch"
        if CLOCK_GATE.match(base):
            return "clock_gate"
        return "other"

    def describe(self, driver):
        kind, name, pin = driver
        if kind == "cell":
            return f"{self.netlist.instances[name].cell} {name} pin {pin}"
        return f"{kind} {name}"

    def root_of(self, net):
        if net in self.roots:
            return self.roots[net]
        inverted = False
        seen = set()
        start = net
        result = None
        while result is None:
            if net is None or net.startswith("const:"):
                result = ("constant or open net", inverted)
                break
            if net in seen:
                result = ("loop", inverted)
                break
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                result = ("undriven net " + net, inverted)
            elif driver[0] == "port":
                result = (net, inverted)
            elif driver[0] == "assign":
                net = driver[1]
            else:
                instance = self.netlist.instances[driver[1]]
                kind = self.cell_kind(instance)
                if kind == "repeater":
                    source, _, inverting = self.repeaters[library_name(instance.cell)]
                    inverted ^= inverting
                    net = instance.net(source)
                elif kind == "clock_gate" and driver[2] == "GCLK":
                    net = instance.net("CLK")
                else:
                    result = (self.describe(driver), inverted)
        self.roots[start] = result
        return result

    def trace(self, index):
        chain = {"index": index, "elements": [], "inversions": 0, "buffers": 0, "inverters": 0, "traced": False,
                 "clocks": [], "problem": None}
        net = f"scan_out[{index}]"
        if net not in self.netlist.ports:
            chain["problem"] = f"no port {net}"
            self.errors.append(f"chain {index}: {chain['problem']}")
            return chain
        seen = set()
        elements = []
        while True:
            if net is None:
                chain["problem"] = f"open scan input at {elements[-1]['name'] if elements else 'scan_out'}"
                break
            if net.startswith("const:"):
                chain["problem"] = f"tied to a constant ({net[6:]}) behind {self.position(elements)}"
                break
            if net in seen:
                chain["problem"] = f"loop through net {net}"
                break
            seen.add(net)
            driver = self.netlist.driver.get(net)
            if driver is None:
                chain["problem"] = f"net {net} behind {self.position(elements)} has no driver"
                break
            if driver[0] == "port":
                if net == f"scan_in[{index}]":
                    chain["traced"] = True
                else:
                    chain["problem"] = f"reaches input port {net}"
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.netlist.instances[driver[1]]
            kind = self.cell_kind(instance)
            if kind == "repeater":
                source, _, inverting = self.repeaters[library_name(instance.cell)]
                chain["inverters" if inverting else "buffers"] += 1
                chain["inversions"] += inverting
                net = instance.net(source)
            elif kind == "scan_flop" and driver[2] == "QN":
                edge = "rising" if SCAN_FLOP.match(library_name(instance.cell)).group(1) == "H" else "falling"
                elements.append(self.element(instance, "flop", edge))
                chain["inversions"] += 1
                net = instance.net("SI")
            elif kind == "latch" and driver[2] == "Q":
                phase = "high" if LATCH.match(library_name(instance.cell)).group(1) == "H" else "low"
                elements.append(self.element(instance, "latch", phase))
                net = instance.net("D")
            else:
                chain["problem"] = f"reaches {self.describe(driver)}, which cannot shift"
                break
        elements.reverse()
        chain["elements"] = elements
        chain["length"] = sum(1 for element in elements if element["type"] == "flop")
        chain["parity"] = chain["inversions"] % 2
        chain["clocks"] = sorted({element["clock"] for element in elements})
        if not chain["traced"]:
            self.errors.append(f"chain {index}: cannot be traced from scan_out[{index}]: {chain['problem']}")
            return chain
        if chain["length"] == 0:
            self.errors.append(f"chain {index}: holds no flop")
        if len(chain["clocks"]) > 1:
            self.errors.append(f"chain {index}: mixes clock domains {', '.join(chain['clocks'])}")
        elif chain["clocks"] and chain["clocks"][0] != CHAIN_CLOCKS[index]:
            self.errors.append(f"chain {index}: on {chain['clocks'][0]}, expected {CHAIN_CLOCKS[index]}")
        flops = [element for element in elements if element["type"] == "flop"]
        if flops and SYNCHRONIZER_FIRST_STAGE.search(flops[-1]["name"]):
            self.errors.append(f"chain {index}: ends on a synchronizer's first stage, {flops[-1]['name']}")
        self.check_order(chain)
        return chain

    def element(self, instance, element_type, edge):
        root, inverted = self.root_of(instance.net("CLK"))
        if inverted:
            edge = {"rising": "falling", "falling": "rising", "high": "low", "low": "high"}[edge]
        return {"name": instance.name, "cell": instance.cell, "type": element_type, "edge": edge, "clock": root}

    @staticmethod
    def position(elements):
        return elements[-1]["name"] if elements else "scan_out"

    def check_order(self, chain):
        """Notes on edge hand-offs; the simulation decides whether the shift still holds."""
        index = chain["index"]
        elements = chain["elements"]
        flops = [element for element in elements if element["type"] == "flop"]
        if flops and flops[0]["edge"] == "falling":
            self.notes.append(f"chain {index}: first flop {flops[0]['name']} captures on the falling edge, "
                              "where scan_in changes in shift")
        previous = None
        latch_since = None
        for element in elements:
            if element["type"] == "latch":
                latch_since = element
                continue
            if previous and previous["edge"] == "rising" and element["edge"] == "falling":
                if latch_since is None or latch_since["edge"] != "low":
                    self.notes.append(f"chain {index}: rising-edge {previous['name']} feeds falling-edge "
                                      f"{element['name']} with no lockup latch")
            previous = element
            latch_since = None

    def check_flops(self):
        count = {}
        for chain in self.chains:
            for element in chain["elements"]:
                if element["type"] == "flop":
                    count[element["name"]] = count.get(element["name"], 0) + 1
        self.flops = 0
        missing = []
        doubled = []
        spares = []
        for instance in self.netlist.instances.values():
            kind = self.cell_kind(instance)
            if kind not in ("scan_flop", "plain_flop"):
                continue
            # Spare flops hold no state of the design and stay out of the chains
            if instance.name.startswith("spare_"):
                spares.append(instance.name)
                if count.get(instance.name, 0):
                    self.errors.append(f"{instance.name}: spare flop on a chain")
                continue
            self.flops += 1
            if kind == "plain_flop":
                self.errors.append(f"{instance.name}: plain flop {instance.cell}, not a scan flop")
            elif count.get(instance.name, 0) == 0:
                missing.append(instance.name)
            elif count[instance.name] > 1:
                doubled.append(instance.name)
        if spares:
            self.notes.append(f"{len(spares)} spare flops outside the chains")
        if doubled:
            self.errors.append(f"{len(doubled)} scan flops on two chains or more, for example {', '.join(doubled[:3])}")
        if missing:
            self.errors.append(f"{len(missing)} scan flops on no chain, for example {', '.join(missing[:3])}")
        self.missing = missing

    def check_scan_enable(self):
        wrong = []
        for instance in self.netlist.instances.values():
            if self.cell_kind(instance) in ("scan_flop", "clock_gate"):
                if instance.name.startswith("spare_"):
                    continue
                root, inverted = self.root_of(instance.net("SE"))
                if root != "scan_en" or inverted:
                    wrong.append(f"{instance.name} ({'inverted ' if inverted else ''}{root})")
        if wrong:
            self.errors.append(f"{len(wrong)} scan enables not driven by scan_en, for example {', '.join(wrong[:3])}")

    def summary(self, element_list):
        runs = []
        for element in element_list:
            label = f"{element['edge']}-edge flops" if element["type"] == "flop" else f"{element['edge']} latch"
            if runs and runs[-1][0] == label:
                runs[-1][1] += 1
            else:
                runs.append([label, 1])
        return ", ".join(f"{count} {label}" if "flops" in label else
                         (label if count == 1 else f"{count} {label}es") for label, count in runs)

    def report(self):
        lines = [f"{'chain':<6}{'clock':<12}{'flops':>7}{'buffers':>9}{'inverters':>11}{'parity':>8}  "
                 "order (scan_in to scan_out)"]
        for chain in self.chains:
            if chain["traced"]:
                lines.append(f"{chain['index']:<6}{'/'.join(chain['clocks']) or '-':<12}{chain['length']:>7}"
                             f"{chain['buffers']:>9}{chain['inverters']:>11}{'odd' if chain['parity'] else 'even':>8}  "
                             f"{self.summary(chain['elements'])}")
            else:
                lines.append(f"{chain['index']:<6}{'-':<12}{'-':>7}{'-':>9}{'-':>11}{'-':>8}  not traced")
        lines.append(f"scan flops in the netlist: {self.flops}, on chains: "
                     f"{sum(chain['length'] for chain in self.chains if chain['traced'])}")
        lines.extend(f"note: {note}" for note in self.notes)
        lines.extend(f"error: {error}" for error in self.errors)
        return "\n".join(lines)


def load(netlist_path, flow_home, sram_models):
    directions, repeaters = read_models(model_files(flow_home, sram_models))
    netlist = Netlist(netlist_path, directions)
    return netlist, Chains(netlist, repeaters)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--sram-models", nargs="*", default=[])
    arguments = parser.parse_args()
    try:
        _, chains = load(arguments.netlist, arguments.flow_home, arguments.sram_models)
    except (NetlistError, OSError) as problem:
        print(f"error: {problem}")
        return 1
    print(chains.report())
    return 1 if chains.errors else 0


if __name__ == "__main__":
    sys.exit(main())

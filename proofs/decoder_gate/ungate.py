#!/usr/bin/env python3
import argparse
import re
import sys

STATE_CELLS = {
    "$ff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce",
    "$dlatch", "$adlatch", "$dlatchsr", "$anyinit", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr",
    "$memwr_v2", "$meminit", "$meminit_v2",
}
FORMAL_CELLS = {
    "$check", "$assert", "$assume", "$cover", "$live", "$fair", "$print", "$initstate", "$anyconst", "$anyseq",
    "$allconst", "$allseq", "$equiv", "$scopeinfo",
}
OUTPUT_PORTS = {"\\Y", "\\X", "\\CO"}


class Cell:
    def __init__(self, kind, name, attributes):
        self.kind = kind
        self.name = name
        self.attributes = attributes
        self.parameters = {}
        self.ports = {}
        self.lines = []


def fail(message):
    sys.exit(f"ungate: {message}")


def tokens(sigspec):
    return re.sub(r"[{}]", " ", sigspec).split()


def parse_module(lines):
    items = []
    attributes = []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["attribute"]:
            attributes.append(line)
        elif words[:1] == ["cell"]:
            cell = Cell(words[1], words[2], attributes)
            attributes = []
            index += 1
            while lines[index].strip() != "end":
                body = lines[index].split(maxsplit=2)
                if body[0] == "parameter":
                    cell.parameters[body[1]] = body[2]
                elif body[0] == "connect":
                    cell.ports[body[1]] = body[2] if len(body) > 2 else "{ }"
                cell.lines.append(lines[index])
                index += 1
            items.append(cell)
        else:
            items.extend(attributes)
            attributes = []
            items.append(line)
        index += 1
    return items


def parse_wires(lines):
    wires = {}
    for line in lines:
        words = line.split()
        if words[:1] != ["wire"]:
            continue
        width = int(words[words.index("width") + 1]) if "width" in words else 1
        direction = next((word for word in ("input", "output", "inout") if word in words), None)
        wires[words[-1]] = (width, direction)
    return wires


# SIGSPECS AS BIT LISTS, LEAST SIGNIFICANT FIRST
def split_sigspecs(text):
    words = text.replace("{", " { ").replace("}", " } ").split()
    specs = []
    depth = 0
    for word in words:
        if depth == 0 and word.startswith("[") and specs:
            specs[-1].append(word)
            continue
        if depth == 0:
            specs.append([word])
        else:
            specs[-1].append(word)
        depth += (word == "{") - (word == "}")
    return [" ".join(spec) for spec in specs]


def bits_of(text, wires):
    words = text.replace("{", " { ").replace("}", " } ").split()
    position = 0

    def parse():
        nonlocal position
        word = words[position]
        position += 1
        if word == "{":
            parts = []
            while words[position] != "}":
                parts.append(parse())
            position += 1
            return [bit for part in reversed(parts) for bit in part]
        match = re.fullmatch(r"(\d+)'([01xzm-]*)", word)
        if match:
            return [("", value) for value in reversed(match.group(2))]
        if re.fullmatch(r"-?\d+", word):
            value = int(word) & 0xFFFFFFFF
            return [("", str((value >> bit) & 1)) for bit in range(32)]
        if word not in wires:
            fail(f"unknown wire {word}")
        low, high = 0, wires[word][0] - 1
        if position < len(words) and words[position].startswith("["):
            bounds = words[position].strip("[]").split(":")
            position += 1
            high = int(bounds[0])
            low = int(bounds[-1])
        return [(word, bit) for bit in range(low, high + 1)]

    bits = parse()
    if position != len(words):
        fail(f"cannot read sigspec {text}")
    return bits


def sigspec_of(bits):
    parts = []
    for wire, index in bits:
        if parts and parts[-1][0] == wire and wire and parts[-1][2] == index - 1:
            parts[-1][2] = index
        elif parts and parts[-1][0] == "" and wire == "":
            parts[-1][1] += index
        else:
            parts.append([wire, index, index] if wire else ["", index])
    text = []
    for part in reversed(parts):
        if part[0]:
            text.append(f"{part[0]} [{part[2]}:{part[1]}]" if part[2] != part[1] else f"{part[0]} [{part[1]}]")
        else:
            text.append(f"{len(part[1])}'{part[1][::-1]}")
    return text[0] if len(text) == 1 else "{ " + " ".join(text) + " }"


def emit_cell(kind, name, ports, src=None, parameters=None):
    text = []
    if src:
        text.append(f"  attribute \\src {src}")
    text.append(f"  cell {kind} {name}")
    for key, value in (parameters or {}).items():
        text.append(f"    parameter \\{key} {value}")
    for key, value in ports.items():
        text.append(f"    connect \\{key} {value}")
    text.append("  end")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--gate", required=True, help="module type of the clock gate")
    parser.add_argument("--reset", required=True, help="active-low reset port, low in the first cycle")
    parser.add_argument("--drifting", required=True, help="file of registers without a hold check")
    parser.add_argument("--fresh", required=True, help="free-clock flop that is high while no drifting value is stale")
    arguments = parser.parse_args()

    text = open(arguments.source).read().split("\n")
    start = text.index(f"module \\{arguments.top}")
    stop = text.index("end", start)
    items = parse_module(text[start + 1:stop])
    cells = [item for item in items if isinstance(item, Cell)]
    wires = parse_wires(text[start + 1:stop])
    directions = {}
    for number, line in enumerate(text):
        if line.startswith("module ") and number != start:
            body = text[number + 1:text.index("end", number)]
            directions[line.split()[1]] = {name: direction for name, (_, direction) in parse_wires(body).items()}

    # GATE AND ITS CLOCKS
    gates = [cell for cell in cells if cell.kind == f"\\{arguments.gate}"]
    if len(gates) != 1:
        fail(f"expected one {arguments.gate} in {arguments.top}, found {len(gates)}")
    gate = gates[0]
    free_clock = gate.ports["\\clk"]
    gated_clock = gate.ports["\\gated_clk"]
    enable = gate.ports["\\enable"]
    if gate.ports["\\test_enable"] != "1'0":
        fail(f"test enable of {gate.name} is not tied low")
    if len(tokens(gated_clock)) != 1 or len(tokens(free_clock)) != 1 or "[" in gated_clock + free_clock:
        fail("the gate's clocks must be whole one-bit wires")

    # ALIASES OF THE GATED CLOCK
    aliases = {gated_clock}
    connections = [item.split()[1:] for item in items if isinstance(item, str) and item.split()[:1] == ["connect"]]
    grown = True
    while grown:
        grown = False
        for words in connections:
            if set(words) & aliases:
                if len(words) != 2:
                    fail(f"gated clock used in a partial connection: {' '.join(words)}")
                if not set(words) <= aliases:
                    aliases |= set(words)
                    grown = True
    if free_clock in aliases:
        fail("the gated clock is tied to the free clock")

    # REGISTERS AND MACROS BEHIND THE GATE
    registers = []
    free_registers = []
    macros = []
    logic = []
    for cell in cells:
        if cell is gate:
            continue
        if cell.kind in STATE_CELLS or cell.kind.startswith("$_"):
            fail(f"{cell.kind} {cell.name} left after dffunmap")
        behind = [port for port, sigspec in cell.ports.items() if set(tokens(sigspec)) & aliases]
        if cell.kind == "$dff":
            if cell.ports["\\CLK"] == free_clock:
                free_registers.append(cell)
                continue
            if behind != ["\\CLK"] or cell.ports["\\CLK"] not in aliases:
                fail(f"{cell.name} is clocked by neither clock")
            if cell.parameters["\\CLK_POLARITY"] != "1":
                fail(f"{cell.name} is clocked on the falling edge")
            registers.append(cell)
        elif not cell.kind.startswith("$"):
            if behind != ["\\clk"] or cell.ports["\\clk"] not in aliases or "\\ce" not in cell.ports:
                fail(f"{cell.kind} {cell.name} is not a macro behind the gate with a chip enable")
            if cell.kind not in directions:
                fail(f"no port list for {cell.kind}")
            macros.append(cell)
        elif behind:
            fail(f"gated clock reaches {cell.kind} {cell.name} at {behind}")
        elif cell.kind not in FORMAL_CELLS:
            logic.append(cell)
    if not registers:
        fail("no register behind the gate")

    def register_name(cell):
        return tokens(cell.ports["\\Q"])[0].lstrip("\\")

    def label_of(cell):
        return re.sub(r"[\s{}]", "", cell.ports["\\Q"]).lstrip("\\")

    def source_of(cell):
        return next((line.split(maxsplit=2)[2] for line in cell.attributes if "\\src" in line), None)

    # DRIFTING REGISTERS
    # A line names a register, optionally followed by "below COUNTER" for a queue whose slices are its
    # entries and whose entries at and above COUNTER hold no data.
    drifting = {}
    for line in open(arguments.drifting):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) not in (1, 3) or (len(words) == 3 and words[1] != "below"):
            fail(f"cannot read drifting register line: {line.strip()}")
        drifting[words[0]] = words[2] if len(words) == 3 else None
    for name, counter in drifting.items():
        if not any(register_name(cell) == name for cell in registers):
            fail(f"no register {name} behind the gate")
        if counter and not any(register_name(cell) == counter for cell in registers):
            fail(f"no counter {counter} behind the gate")
    held = [cell for cell in registers if register_name(cell) not in drifting]
    drifters = [cell for cell in registers if register_name(cell) in drifting]
    fresh_cells = [cell for cell in free_registers if cell.ports["\\Q"] == f"\\{arguments.fresh}"]
    if len(fresh_cells) != 1:
        fail(f"no flop {arguments.fresh} on {free_clock}")
    fresh = fresh_cells[0]

    # UNGATED READING
    output = []
    for item in items:
        if item is gate:
            continue
        if isinstance(item, Cell):
            output.extend(item.attributes)
            output.append(f"  cell {item.kind} {item.name}")
            output.extend(item.lines)
            output.append("  end")
        else:
            output.append(item)
    output.append(f"  connect {gated_clock} {free_clock}")

    def gate_not(name, source, target):
        output.extend(emit_cell("$not", name, {"A": source, "Y": target},
                                parameters={"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}))

    def binary(kind, name, a, b, y, width, y_width=1):
        output.extend(emit_cell(kind, name, {"A": a, "B": b, "Y": y},
                                parameters={"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width,
                                            "Y_WIDTH": y_width}))

    # HOLD CHECKS
    output.append("  wire \\gate_closed")
    gate_not("\\gate_closed_not", enable, "\\gate_closed")
    names = set()
    for number, cell in enumerate(held):
        label = label_of(cell)
        name = f"\\hold:{label}" if label not in names else f"\\hold:{label}#{number}"
        names.add(label)
        output.append(f"  wire \\hold_equal_{number}")
        binary("$eq", f"\\hold_compare_{number}", cell.ports["\\D"], cell.ports["\\Q"], f"\\hold_equal_{number}",
               cell.parameters["\\WIDTH"])
        output.extend(emit_cell("$assert", name, {"A": f"\\hold_equal_{number}", "EN": "\\gate_closed"},
                                source_of(cell)))
    for cell in macros:
        label = cell.name.lstrip("\\")
        output.append(f"  wire \\idle_{label}")
        gate_not(f"\\idle_not_{label}", cell.ports["\\ce"], f"\\idle_{label}")
        output.extend(emit_cell("$assert", f"\\idle:{label}", {"A": f"\\idle_{label}", "EN": "\\gate_closed"},
                                source_of(cell)))

    # DRIFT COVERS
    for number, name in enumerate(drifting):
        slices = [cell for cell in drifters if register_name(cell) == name]
        width = sum(int(cell.parameters["\\WIDTH"]) for cell in slices)
        next_value = "{ " + " ".join(cell.ports["\\D"] for cell in slices) + " }"
        value = "{ " + " ".join(cell.ports["\\Q"] for cell in slices) + " }"
        output.append(f"  wire \\drift_moves_{number}")
        binary("$ne", f"\\drift_compare_{number}", next_value, value, f"\\drift_moves_{number}", width)
        output.extend(emit_cell("$cover", f"\\drift:{name}", {"A": f"\\drift_moves_{number}", "EN": "\\gate_closed"},
                                source_of(slices[0])))

    # RESET IN THE FIRST CYCLE
    output.append("  wire \\first_cycle")
    output.append("  wire \\later_cycle")
    output.append("  wire \\reset_asserted")
    output.extend(emit_cell("$initstate", "\\first_cycle_state", {"Y": "\\first_cycle"}))
    gate_not("\\later_cycle_not", "\\first_cycle", "\\later_cycle")
    gate_not("\\reset_asserted_not", f"\\{arguments.reset}", "\\reset_asserted")
    output.extend(emit_cell("$assume", "\\reset:first_cycle", {"A": "\\reset_asserted", "EN": "\\first_cycle"}))

    # CONE OF THE DRIFTING REGISTERS
    readers = {}
    for cell in logic:
        for port, sigspec in cell.ports.items():
            if port not in OUTPUT_PORTS:
                for bit in bits_of(sigspec, wires):
                    readers.setdefault(bit, []).append(cell)
    aliased = {}
    for item in items:
        if isinstance(item, str) and item.split()[:1] == ["connect"]:
            left, right = split_sigspecs(item.split(maxsplit=1)[1])
            for target_bit, source_bit in zip(bits_of(left, wires), bits_of(right, wires)):
                aliased.setdefault(source_bit, []).append(target_bit)
    seeds = [bit for cell in drifters for bit in bits_of(cell.ports["\\Q"], wires)]
    tainted = set(seeds)
    copied = set()
    pending = list(seeds)
    while pending:
        bit = pending.pop()
        grown = list(aliased.get(bit, []))
        for cell in readers.get(bit, []):
            if cell.name not in copied:
                copied.add(cell.name)
                grown.extend(bit for port, sigspec in cell.ports.items() if port in OUTPUT_PORTS
                             for bit in bits_of(sigspec, wires))
        for target_bit in grown:
            if target_bit not in tainted:
                tainted.add(target_bit)
                pending.append(target_bit)

    # COPY OF THE CONE WITH STALE VALUES FREE
    def copy_name(name):
        return f"\\copy{'$' if name.startswith('$') else ':'}{name[1:]}"

    blind = {}
    output.append("  wire \\fresh_next")
    output.append("  connect \\fresh_next " + fresh.ports["\\D"])
    for number, cell in enumerate(drifters):
        width = cell.parameters["\\WIDTH"]
        counter = drifting[register_name(cell)]
        output.append(f"  wire \\valid_{number}")
        output.append(f"  wire \\valid_next_{number}")
        if counter is None:
            output.append(f"  connect \\valid_{number} \\{arguments.fresh}")
            output.append(f"  connect \\valid_next_{number} \\fresh_next")
        else:
            low = bits_of(cell.ports["\\Q"], wires)[0][1]
            entry = low // int(width)
            counter_cell = next(reader for reader in registers if register_name(reader) == counter)
            counter_width = int(counter_cell.parameters["\\WIDTH"])
            if entry >= 1 << counter_width:
                fail(f"{label_of(cell)} lies beyond the range of {counter}")
            constant = f"{counter_width}'{entry:0{counter_width}b}"
            for suffix, count, fresh_bit in (("", counter_cell.ports["\\Q"], f"\\{arguments.fresh}"),
                                             ("_next", counter_cell.ports["\\D"], "\\fresh_next")):
                output.append(f"  wire \\valid_below{suffix}_{number}")
                binary("$lt", f"\\valid_compare{suffix}_{number}", constant, count, f"\\valid_below{suffix}_{number}",
                       counter_width)
                binary("$and", f"\\valid_and{suffix}_{number}", fresh_bit, f"\\valid_below{suffix}_{number}",
                       f"\\valid{suffix}_{number}", 1)
        output.append(f"  wire width {width} \\stale_{number}")
        output.append(f"  wire width {width} \\blind_{number}")
        output.extend(emit_cell("$anyseq", f"\\stale_value_{number}", {"Y": f"\\stale_{number}"},
                                parameters={"WIDTH": width}))
        output.extend(emit_cell("$mux", f"\\blind_mux_{number}", {"A": f"\\stale_{number}", "B": cell.ports["\\Q"],
                                                                  "S": f"\\valid_{number}", "Y": f"\\blind_{number}"},
                                parameters={"WIDTH": width}))
        for index, bit in enumerate(bits_of(cell.ports["\\Q"], wires)):
            blind[bit] = (f"\\blind_{number}", index)

    def mapped(sigspec):
        bits = bits_of(sigspec, wires)
        if not any(bit in tainted for bit in bits):
            return sigspec
        return sigspec_of([blind.get(bit, (copy_name(bit[0]), bit[1]) if bit in tainted else bit) for bit in bits])

    for name in sorted({bit[0] for bit in tainted if bit not in blind}):
        output.append(f"  wire width {wires[name][0]} {copy_name(name)}")
    for cell in logic:
        if cell.name in copied:
            output.append(f"  cell {cell.kind} {copy_name(cell.name)}")
            for key, value in cell.parameters.items():
                output.append(f"    parameter {key} {value}")
            for port, sigspec in cell.ports.items():
                output.append(f"    connect {port} {mapped(sigspec)}")
            output.append("  end")
    for item in items:
        if isinstance(item, str) and item.split()[:1] == ["connect"]:
            left, right = split_sigspecs(item.split(maxsplit=1)[1])
            pairs = [(target_bit, source_bit) for target_bit, source_bit in zip(bits_of(left, wires),
                                                                              bits_of(right, wires))
                     if source_bit in tainted and target_bit not in blind]
            if pairs:
                output.append(f"  connect {mapped(sigspec_of([pair[0] for pair in pairs]))} "
                              f"{mapped(sigspec_of([pair[1] for pair in pairs]))}")

    # AGREEMENT WITH THE GATED READING
    agreements = []
    for cell in held + free_registers:
        if any(bit in tainted for bit in bits_of(cell.ports["\\D"], wires)):
            agreements.append((label_of(cell), cell.ports["\\D"], "\\later_cycle", source_of(cell)))
    for number, cell in enumerate(drifters):
        output.append(f"  wire \\agree_enable_{number}")
        binary("$and", f"\\agree_enable_and_{number}", "\\later_cycle", f"\\valid_next_{number}",
               f"\\agree_enable_{number}", 1)
        agreements.append((label_of(cell), cell.ports["\\D"], f"\\agree_enable_{number}", source_of(cell)))
    for cell in macros:
        for port, sigspec in cell.ports.items():
            if directions[cell.kind].get(port) == "input" and any(bit in tainted for bit in bits_of(sigspec, wires)):
                label = cell.name.lstrip("\\") + "." + port.lstrip("\\")
                agreements.append((label, sigspec, "\\later_cycle", source_of(cell)))
    for name, (width, direction) in wires.items():
        if direction == "output" and any(bit in tainted for bit in bits_of(name, wires)):
            agreements.append((name.lstrip("\\"), name, "\\later_cycle", None))
    if any(bit in tainted for bit in bits_of(enable, wires)):
        agreements.append(("gate_enable", enable, "\\later_cycle", None))
    for number, (label, sigspec, condition, src) in enumerate(agreements):
        output.append(f"  wire \\agree_equal_{number}")
        binary("$eq", f"\\agree_compare_{number}", sigspec, mapped(sigspec), f"\\agree_equal_{number}",
               len(bits_of(sigspec, wires)))
        output.extend(emit_cell("$assert", f"\\agree:{label}", {"A": f"\\agree_equal_{number}", "EN": condition}, src))

    with open(arguments.target, "w") as target:
        target.write("\n".join(text[:start + 1] + output + text[stop:]))
    bits = sum(int(cell.parameters["\\WIDTH"]) for cell in registers)
    read_by = sorted({label_of(cell) for cell in held + free_registers
                      if any(bit in tainted for bit in bits_of(cell.ports["\\D"], wires))})
    print(f"ungate: {len(registers)} registers ({bits} bits) and {len(macros)} macros behind {gate.name}, "
          f"{len(free_registers)} registers on {free_clock}")
    print(f"ungate: {len(held)} hold checks, {len(macros)} idle checks, {len(drifting)} drifting registers "
          f"in {len(drifters)} slices")
    print(f"ungate: {len(copied)} cells read the drifting registers, {len(agreements)} agreement checks")
    print(f"ungate: registers that read them: {' '.join(read_by) or 'none'}")


if __name__ == "__main__":
    main()

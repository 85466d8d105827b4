#!/usr/bin/env python3
import argparse
import re
import sys

STATE_CELLS = {
    "$ff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce",
    "$dlatch", "$adlatch", "$dlatchsr", "$anyinit", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr",
    "$memwr_v2", "$meminit", "$meminit_v2",
}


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
    arguments = parser.parse_args()

    text = open(arguments.source).read().split("\n")
    start = text.index(f"module \\{arguments.top}")
    stop = text.index("end", start)
    items = parse_module(text[start + 1:stop])
    cells = [item for item in items if isinstance(item, Cell)]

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
            macros.append(cell)
        elif behind:
            fail(f"gated clock reaches {cell.kind} {cell.name} at {behind}")
    if not registers:
        fail("no register behind the gate")

    def label_of(cell):
        return re.sub(r"[\s{}]", "", cell.ports["\\Q"]).lstrip("\\")

    def source_of(cell):
        return next((line.split(maxsplit=2)[2] for line in cell.attributes if "\\src" in line), None)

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

    # HOLD CHECKS
    output.append("  wire \\gate_closed")
    gate_not("\\gate_closed_not", enable, "\\gate_closed")
    names = set()
    for number, cell in enumerate(registers):
        label = label_of(cell)
        name = f"\\hold:{label}" if label not in names else f"\\hold:{label}#{number}"
        names.add(label)
        output.append(f"  wire \\hold_equal_{number}")
        width = cell.parameters["\\WIDTH"]
        output.extend(emit_cell("$eq", f"\\hold_compare_{number}",
                                {"A": cell.ports["\\D"], "B": cell.ports["\\Q"], "Y": f"\\hold_equal_{number}"},
                                parameters={"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": width, "B_WIDTH": width,
                                            "Y_WIDTH": 1}))
        output.extend(emit_cell("$assert", name, {"A": f"\\hold_equal_{number}", "EN": "\\gate_closed"},
                                source_of(cell)))
    for cell in macros:
        label = cell.name.lstrip("\\")
        output.append(f"  wire \\idle_{label}")
        gate_not(f"\\idle_not_{label}", cell.ports["\\ce"], f"\\idle_{label}")
        output.extend(emit_cell("$assert", f"\\idle:{label}", {"A": f"\\idle_{label}", "EN": "\\gate_closed"},
                                source_of(cell)))

    # RESET IN THE FIRST CYCLE
    output.append("  wire \\first_cycle")
    output.append("  wire \\reset_asserted")
    output.extend(emit_cell("$initstate", "\\first_cycle_state", {"Y": "\\first_cycle"}))
    gate_not("\\reset_asserted_not", f"\\{arguments.reset}", "\\reset_asserted")
    output.extend(emit_cell("$assume", "\\reset:first_cycle", {"A": "\\reset_asserted", "EN": "\\first_cycle"}))

    with open(arguments.target, "w") as target:
        target.write("\n".join(text[:start + 1] + output + text[stop:]))
    bits = sum(int(cell.parameters["\\WIDTH"]) for cell in registers)
    print(f"ungate: {len(registers)} registers ({bits} bits) and {len(macros)} macros behind {gate.name}, "
          f"{len(free_registers)} registers on {free_clock}")
    print(f"ungate: {len(registers)} hold checks, {len(macros)} idle checks")


if __name__ == "__main__":
    main()

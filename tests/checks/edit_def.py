import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets_section(text):
    start = re.search(r"^\s*NETS \d+ ;\s*$", text, re.M)
    end = re.search(r"^\s*END NETS\s*$", text, re.M)
    if not start or not end:
        sys.exit("no NETS section")
    return start.end(), end.start()


def masters(text):
    body = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.M | re.S).group(1)
    return dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M))


# Each net statement with its connections, which come before the first '+'
def statements(text, start, end):
    found = []
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[start:end], re.M | re.S):
        head = match.group(2).split(" + ")[0]
        found.append((match.group(1), start + match.start(), start + match.end(), CONNECTION.findall(head)))
    return found


def port_net(nets, port):
    for net in nets:
        if ("PIN", port) in net[3]:
            return net
    sys.exit(f"no net on port {port}")


# Moves one instance pin from its net onto the net of a port, working from the end of the file so offsets hold
def move(text, nets, instance, pin, port):
    source = next((net for net in nets if (instance, pin) in net[3]), None)
    target = port_net(nets, port)
    if source is None:
        sys.exit(f"{instance} {pin} is on no net")
    edits = [
        (source[1], source[2], lambda s: re.sub(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)", "", s, count=1)),
        (target[1], target[2], lambda s: re.sub(r"\(\s*PIN\s+" + re.escape(port) + r"\s*\)", f"( PIN {port} ) ( {instance} {pin} )", s, count=1)),
    ]
    for begin, finish, change in sorted(edits, key=lambda edit: -edit[0]):
        text = text[:begin] + change(text[begin:finish]) + text[finish:]
    return text


# The flop of the given edge whose data input a port reaches, directly or through buffers
def capture_flop(nets, kinds, port, prefix):
    by_instance = {}
    for net in nets:
        for instance, pin in net[3]:
            by_instance.setdefault(instance, []).append((pin, net))
    front = [port_net(nets, port)]
    while front:
        net = front.pop()
        for instance, pin in net[3]:
            master = kinds.get(instance, "")
            if pin == "D" and master.startswith(prefix):
                return instance
            if pin == "A" and master.startswith(("BUF", "HB")):
                front += [other for other_pin, other in by_instance[instance] if other_pin == "Y"]
    sys.exit(f"no {prefix} flop behind {port}")


# Drops the routing of every net, so that the checks time the copy on placement estimates and run faster
def unrouted(text):
    start, end = nets_section(text)
    kept = []
    for line in text[start:end].split("\n"):
        if re.match(r"\s+(\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|NEW) ", line):
            if line.rstrip().endswith(";"):
                kept.append("      ;")
            continue
        kept.append(line)
    return text[:start] + "\n".join(kept) + text[end:]


def main():
    mode, source, target = sys.argv[1:4]
    text = open(source).read()
    if "--unrouted" in sys.argv[4:]:
        text = unrouted(text)
    if mode == "drop-nets":
        start, end = nets_section(text)
        section = re.search(r"^\s*NETS \d+ ;\s*$", text, re.M).start()
        open(target, "w").write(text[:section] + text[re.search(r"^\s*END NETS\s*$\n?", text[end:], re.M).end() + end:])
        return
    start, end = nets_section(text)
    nets = statements(text, start, end)
    kinds = masters(text)
    if mode == "cut-capture":
        flop = capture_flop(nets, kinds, "lane0_frame", "SDFL")
        net = next(net for net in nets if (flop, "D") in net[3])
        cut = re.sub(r"\(\s*" + re.escape(flop) + r"\s+D\s*\)", "", text[net[1]:net[2]], count=1)
        text = text[:net[1]] + cut + text[net[2]:]
    elif mode == "early-sram":
        sram = sorted(instance for instance, master in kinds.items() if master.startswith("fakeram"))[0]
        text = move(text, nets, sram, "clk", "core_clk")
    elif mode == "bare-capture":
        flop = capture_flop(nets, kinds, "lane0_data[0]", "SDFH")
        text = move(text, nets, flop, "CLK", "lane0_clk")
    else:
        sys.exit(f"unknown mode {mode}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from SI to QN and counted by
clock domain, for the shift simulation."""

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp\d+)_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INVx\w+|INVxp\w+|CKINVDCx\w+)_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.loads = {}
        self.drivers = {}


def bits_of(name, ranges):
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_expression(tokens, position, ranges):
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, ranges)
            nets += part
            if tokens[position] == ",":
                position += 1
        return nets, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        value = token.split("'")[1][1:]
        return [f"1'b{value}"] * max(1, len(value)), position + 1
    name = token[1:] if token.startswith("\\") else token
    if tokens[position + 1] == "[":
        return [f"{name}[{tokens[position + 2]}]"], position + 4
    return bits_of(name, ranges), position + 1


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            bus = None
            if words and words[0] == "[":
                bus = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                if bus:
                    module.ranges[name] = bus
                if token != "wire":
                    module.ports[name] = token
            position = end + 1
        elif token == "assign":
            target, position = parse_expression(tokens, position + 1, module.ranges)
            source, position = parse_expression(tokens, position + 1, module.ranges)
            for left, right in zip(target, source):
                module.instances.append(("assign", f"assign{len(module.instances)}",
                                         {"A": right, "Y": left}))
            position += 1
        else:
            cell = token
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                nets, position = parse_expression(tokens, position + 3, module.ranges)
                pins[pin] = nets
                position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return modules


def pin_is_output(cell, pin, modules):
    if cell in modules:
        return modules[cell].ports.get(pin) == "output"
    if cell == "assign":
        return pin == "Y"
    return pin in CELL_OUTPUTS or pin in MACRO_OUTPUTS


def index_nets(module, modules):
    for number, (cell, name, pins) in enumerate(module.instances):
        for pin, nets in pins.items():
            table = module.drivers if pin_is_output(cell, pin, modules) else module.loads
            for net in nets:
                if net.startswith("1'b"):
                    continue
                if table is module.drivers:
                    table[net] = (number, pin)
                else:
                    table.setdefault(net, []).append((number, pin))


def single(nets, what):
    if len(nets) != 1:
        raise ValueError(f"{what} is not one bit")
    return nets[0]


def port_root(module, net):
    """Input port behind a clock or enable net, through buffers and clock gates."""
    seen = set()
    while net not in module.ports:
        if net in seen or net not in module.drivers:
            return None
        seen.add(net)
        number, pin = module.drivers[net]
        cell, name, pins = module.instances[number]
        if BUFFER.match(cell) or INVERTER.match(cell) or cell == "assign":
            net = single(pins["A"], name)
        elif CLOCK_GATE.match(cell):
            net = single(pins["CLK"], name)
        else:
            return None
    return net


def next_links(module, net, sink, modules):
    """Every chain element that a scan net reaches through buffers."""
    links = []
    frontier = [(net, 0)]
    visited = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in visited:
            continue
        visited.add(net)
        if net == sink:
            links.append(("sink", None, inverted))
        for number, pin in module.loads.get(net, []):
            cell, name, pins = module.instances[number]
            if SCAN_FLOP.match(cell) and pin == "SI":
                links.append(("flop", number, inverted))
            elif (BUFFER.match(cell) or cell == "assign") and pin == "A":
                frontier.append((single(pins["Y"], name), inverted))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((single(pins["Y"], name), inverted ^ 1))
            elif cell in modules and pin == "scan_in":
                links.append(("partition", number, inverted))
    return links


def trace(modules, top, source, sink):
    """Flops from source to sink in shift order, and the inverters between."""
    flops = []
    inverters = 0
    stack = []
    module = modules[top]
    prefix = ""
    net = source
    port = sink
    visited = set()
    while True:
        links = next_links(module, net, port, modules)
        where = f"net {prefix}{net} after {len(flops)} flops"
        if not links:
            return flops, inverters, f"chain breaks at {where}"
        if len(links) > 1:
            return flops, inverters, f"chain forks at {where} into {len(links)} branches"
        kind, number, inverted = links[0]
        inverters += inverted
        if kind == "flop":
            cell, name, pins = module.instances[number]
            if prefix + name in visited:
                return flops, inverters, f"chain loops at {prefix}{name}"
            visited.add(prefix + name)
            flops.append((prefix, name))
            net = single(pins["QN"], name)
        elif kind == "partition":
            cell, name, pins = module.instances[number]
            stack.append((module, prefix, pins, port))
            module = modules[cell]
            prefix = prefix + name + "/"
            net = "scan_in"
            port = "scan_out"
        elif stack:
            module, prefix, pins, port = stack.pop()
            net = single(pins["scan_out"], "scan_out")
        else:
            return flops, inverters, None


def read_report(path):
    chains = {}
    sink = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                sink = fields["sink"]
                chains[sink] = {"length": int(fields["length"]), "flops": []}
            else:
                chains[sink]["flops"].append(words[0].replace("\\", ""))
    return chains


# Shift mode holds the resets inactive and ties every functional input low.
PORT_VALUES = {"clk": "clk", "ring_clk": "ring_clk", "scan_en": "scan_en", "test_mode": "test_mode",
               "scan_in": "scan_in", "scan_out": "scan_out", "rst": "1'b0", "rst_n": "1'b1",
               "ring_rst_n": "1'b1"}


def write_instance(module, path):
    connections = []
    for port, direction in module.ports.items():
        if port in PORT_VALUES:
            connections.append(f"    .{port}({PORT_VALUES[port]})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    with open(path, "w") as include:
        include.write("// Generated by checks/scan/chains.py\n")
        include.write(f"  {module.name} dut (\n")
        include.write(",\n".join(connections))
        include.write("\n  );\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chain", action="append", required=True,
                        help="SOURCE:SINK:MEMBER,... with partition instances and clock ports")
    parser.add_argument("--report", action="append", default=[], help="MODULE=scan_chains.txt")
    parser.add_argument("--out", required=True, help="folder for the testbench includes")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {' '.join(args.netlist)}")
    for module in modules.values():
        index_nets(module, modules)
    top = modules[args.top]
    failures = []

    # scan flops of each module by clock port, every one enabled by scan_en
    counts = {}
    for module in modules.values():
        counts[module.name] = {}
        plain_flops = []
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                root = port_root(module, single(pins["CLK"], name))
                counts[module.name][root] = counts[module.name].get(root, 0) + 1
                if port_root(module, single(pins["SE"], name)) != "scan_en":
                    failures.append(f"{module.name}: SE of {name} does not come from scan_en")
            elif PLAIN_FLOP.match(cell):
                plain_flops.append(name)
        by_clock = ", ".join(f"{count} on {root}" for root, count in
                             sorted(counts[module.name].items(), key=str))
        print(f"scan: {module.name} has {sum(counts[module.name].values())} scan flops ({by_clock}) "
              f"and {len(plain_flops)} flops outside scan {' '.join(plain_flops[:16])}")
        if module is not top and list(counts[module.name]) != ["clk"]:
            failures.append(f"{module.name}: scan flops on {by_clock}, expected all on clk")
    own_counts = counts[args.top]

    # expected length of each chain from the netlist's counts
    chains = []
    claimed = set()
    for text in args.chain:
        source, sink, members = text.split(":")
        length = 0
        order = []
        for member in members.split(","):
            instance = next((entry for entry in top.instances if entry[1] == member), None)
            if instance is not None:
                if instance[0] not in modules:
                    failures.append(f"{args.top}: no netlist for {member} ({instance[0]})")
                length += sum(counts.get(instance[0], {}).values())
                order.append(member)
            else:
                length += own_counts.get(member, 0)
                claimed.add(member)
                order.append(args.top)
        chains.append({"source": source, "sink": sink, "expected": length, "order": order})
    for root in own_counts:
        if root not in claimed:
            failures.append(f"{args.top}: {own_counts[root]} scan flops on {root} belong to no chain")

    # trace and compare
    reports = {}
    for text in args.report:
        module_name, path = text.split("=")
        try:
            reports[module_name] = read_report(path)
        except OSError:
            failures.append(f"no chain report {path}")
    for index, chain in enumerate(chains):
        flops, inverters, error = trace(modules, args.top, chain["source"], chain["sink"])
        chain["invert"] = (chain["expected"] + inverters) % 2
        if error:
            failures.append(f"chain {index}: {error}")
        elif len(flops) != chain["expected"]:
            failures.append(f"chain {index}: traced {len(flops)} flops from {chain['source']} "
                            f"to {chain['sink']}, the netlist holds {chain['expected']}")
        print(f"scan: chain {index} {chain['source']} -> {chain['sink']}: "
              f"{chain['expected']} flops in the netlist, {len(flops)} traced, "
              f"{inverters} inverters between")

        # each segment against the report of its module
        segments = []
        for prefix, name in flops:
            if not segments or segments[-1][0] != prefix:
                owner = next(entry[0] for entry in top.instances if prefix == entry[1] + "/") \
                    if prefix else args.top
                segments.append((prefix, owner, []))
            segments[-1][2].append(name)
        passed = [prefix[:-1] or args.top for prefix, owner, names in segments]
        if not error and passed != chain["order"]:
            failures.append(f"chain {index}: runs through {' '.join(passed)}, "
                            f"planned {' '.join(chain['order'])}")
        for prefix, owner, names in segments:
            if owner not in reports or error:
                continue
            report_sink = chain["sink"] if prefix == "" else "scan_out"
            listed = reports[owner].get(report_sink)
            if listed is None:
                failures.append(f"chain {index}: {owner} report has no chain to {report_sink}")
            elif listed["length"] != len(names) or len(listed["flops"]) != len(names):
                failures.append(f"chain {index}: {prefix or owner} holds {len(names)} flops, "
                                f"its report lists {listed['length']}")
            elif listed["flops"] != names:
                failures.append(f"chain {index}: {prefix or owner} differs in order from its report")
            else:
                print(f"scan: chain {index} segment {prefix or owner} matches its report "
                      f"({len(names)} flops)")

    # testbench parameters, written even for a broken chain so that the
    # simulation shows the fault too
    write_instance(top, f"{args.out}/scan_dut.vh")
    with open(f"{args.out}/scan_chains.vh", "w") as include:
        include.write(f"// Generated by checks/scan/chains.py from {' '.join(args.netlist)}\n")
        include.write(f"`define SCAN_CHAINS {len(chains)}\n")
        include.write(f"`define SCAN_MAX_LENGTH {max(chain['expected'] for chain in chains)}\n")
        include.write("`define SCAN_SETUP \\\n")
        for index, chain in enumerate(chains):
            include.write(f"  length[{index}] = {chain['expected']}; "
                          f"invert[{index}] = {chain['invert']}; \\\n")
        include.write("\n")

    for failure in failures:
        print(f"scan: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"scan: {len(chains)} chains of {args.top} traced from the netlist")


if __name__ == "__main__":
    main()

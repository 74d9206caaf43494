#!/usr/bin/env python3
"""Top nets joined to the partitions' port nets, for a flat read in OpenSTA."""

import argparse
import os
import re
import sys

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
# Internal nodes of the joined segments are numbered from here, one range for
# each joined port net, clear of the numbers that the extractor gave. SPEF
# readers hold a node number in 32 bits.
JOIN_BASE = 1_000_000


class Spef:
    def __init__(self, path, keep):
        self.path = path
        self.header = {}
        self.names = {}
        self.nets = {}
        self.read(keep)

    def read(self, keep):
        """Reads the header and name map, and the nets for which keep(self, net) holds."""
        with open(self.path) as text:
            section = None
            net = None
            for line in text:
                words = line.split()
                if not words or line.startswith("//"):
                    continue
                key = words[0]
                if net is not None:
                    if key == "*END":
                        if keep(self, net):
                            devices = net.get("*CAP", []) + net.get("*RES", [])
                            numbers = re.findall(r":(\d+)\b", " ".join(" ".join(device) for device in devices))
                            net["nodes"] = max(map(int, numbers), default=0)
                            self.nets[net["name"]] = net
                        net = None
                    elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                        section = key
                    else:
                        net.setdefault(section, []).append(words)
                    continue
                if key == "*D_NET":
                    net = {"name": self.name(words[1]), "total": float(words[2])}
                    section = None
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key.startswith("*") and key[1:].isdigit() and section == "map":
                    self.names[key] = words[1]
                elif key in ("*DESIGN", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT"):
                    self.header[key] = words[1:]
        self.design = self.header["*DESIGN"][0].strip('"')
        self.delimiter = self.header.get("*DELIMITER", [":"])[0]
        self.capacitance = float(self.header["*C_UNIT"][0]) * UNITS[self.header["*C_UNIT"][1].upper()]
        self.resistance = float(self.header["*R_UNIT"][0]) * UNITS[self.header["*R_UNIT"][1].upper()]

    def name(self, word):
        """The full name of a net, port, pin or node, with mapped parts spelled out."""
        head, colon, tail = word.partition(":")
        return self.names.get(head, head) + colon + tail


def literal(name):
    """The layouts are flat, so every slash in a name is part of the name."""
    return re.sub(r"(?<!\\)/", r"\\/", name)


def plain(name):
    """A name without escapes, to match a pin against a port."""
    return name.replace("\\", "")


def split_node(name):
    head, _, tail = name.rpartition(":")
    return (head, tail) if head else (name, "")


def own_node(spef, net, words):
    """The node of a ground or coupling capacitor that lies on this net."""
    if len(words) < 4:
        return words[1]
    pins = {spef.name(conn[1]) for conn in net.get("*CONN", [])}
    for word in words[1:3]:
        name = spef.name(word)
        if name in pins or name == net["name"] or split_node(name)[0] == net["name"]:
            return word
    return words[1]


# Read level by level, OpenSTA does not always join a net's two segments at a
# partition pin, and the wire inside the partition is then left out. So every
# top net that reaches a partition pin is written again, with the partition's
# port net joined at that pin.
def join(top, top_net, partitions, numbering):
    """Returns the joined net's lines, or None when no partition pin is on it.

    numbering holds the count of joined port nets and the next free node number.
    """
    net_name = literal(top_net["name"])
    renamed = {}
    joined = []
    for words in top_net.get("*CONN", []):
        if words[0] != "*I":
            continue
        instance, pin = split_node(top.name(words[1]))
        if instance not in partitions:
            continue
        spef, ports = partitions[instance]
        inner = ports.get(plain(pin))
        if inner is None:
            continue
        numbering[0] += 1
        base = numbering[1]
        junction = f"{net_name}:{base}"
        renamed[top.name(words[1])] = junction
        joined.append((instance, spef, inner, plain(pin), junction, base))
        numbering[1] += inner["nodes"] + 2
    if not joined:
        return None

    def top_node(word):
        name = top.name(word)
        return renamed.get(name, literal(name))

    conn = []
    caps = []
    resistors = []
    total = top_net["total"] * top.capacitance
    for words in top_net.get("*CONN", []):
        if words[0] == "*I" and top.name(words[1]) in renamed:
            continue
        conn.append([words[0], top_node(words[1])] + words[2:])
    # Coupling goes to ground, as OpenSTA's reader does by default.
    for words in top_net.get("*CAP", []):
        caps.append((top_node(own_node(top, top_net, words)), float(words[-1]) * top.capacitance))
    for words in top_net.get("*RES", []):
        resistors.append((top_node(words[1]), top_node(words[2]), float(words[3]) * top.resistance))

    for instance, spef, inner, pin, junction, base in joined:
        inner_name = inner["name"]

        def inner_node(word):
            name = spef.name(word)
            if plain(name) in (pin, plain(inner_name)):
                return junction
            head, tail = split_node(name)
            if head == inner_name and tail.isdigit():
                return f"{net_name}:{base + 1 + int(tail)}"
            return f"{instance}/{literal(head)}:{tail}" if tail else f"{instance}/{literal(name)}"

        for words in inner.get("*CONN", []):
            if words[0] == "*I":
                conn.append(["*I", inner_node(words[1])] + words[2:])
        for words in inner.get("*CAP", []):
            caps.append((inner_node(own_node(spef, inner, words)), float(words[-1]) * spef.capacitance))
        for words in inner.get("*RES", []):
            resistors.append((inner_node(words[1]), inner_node(words[2]), float(words[3]) * spef.resistance))
        total += inner["total"] * spef.capacitance

    lines = [f"*D_NET {net_name} {total / top.capacitance:.6g}", "*CONN"]
    lines += [" ".join(words) for words in conn]
    lines.append("*CAP")
    lines += [f"{index} {node} {value / top.capacitance:.6g}" for index, (node, value) in enumerate(caps, 1)]
    lines.append("*RES")
    lines += [f"{index} {first} {second} {value / top.resistance:.6g}"
              for index, (first, second, value) in enumerate(resistors, 1)]
    lines += ["*END", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's SPEF")
    parser.add_argument("--partition", nargs="+", default=[], help="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = {}
    partitions = {}
    for entry in args.partition:
        instance, _, path = entry.partition("=")
        if not os.path.isfile(path):
            sys.exit(f"ERROR: no SPEF for {instance} " + (f"('{path}')" if path else "(the flow wrote none for its level)"))
        if path not in files:
            spef = Spef(path, lambda spef, net: any(words[0] == "*P" for words in net.get("*CONN", [])))
            if spef.delimiter != ":":
                sys.exit(f"ERROR: {path}: delimiter {spef.delimiter} is not handled")
            ports = {}
            for net in spef.nets.values():
                for words in net.get("*CONN", []):
                    if words[0] == "*P":
                        ports[plain(spef.name(words[1]))] = net
            files[path] = (spef, ports)
        partitions[instance] = files[path]

    def reaches_partition(spef, net):
        pins = [spef.name(words[1]) for words in net.get("*CONN", []) if words[0] == "*I"]
        return any(split_node(pin)[0] in partitions for pin in pins)

    if not os.path.isfile(args.top):
        sys.exit("ERROR: no SPEF for the top " + (f"('{args.top}')" if args.top else "(the flow wrote none)"))
    top = Spef(args.top, reaches_partition)
    if top.delimiter != ":":
        sys.exit(f"ERROR: {args.top}: delimiter {top.delimiter} is not handled")
    numbering = [0, JOIN_BASE]
    output = [
        '*SPEF "ieee 1481-1999"',
        f'*DESIGN "{top.design}"',
        '*DATE "0"',
        '*VENDOR "0"',
        '*PROGRAM "flat_spef.py"',
        '*VERSION "1"',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
        "*DIVIDER /",
        "*DELIMITER :",
        "*BUS_DELIMITER " + " ".join(top.header.get("*BUS_DELIMITER", ["[", "]"])),
        "*T_UNIT " + " ".join(top.header["*T_UNIT"]),
        "*C_UNIT " + " ".join(top.header["*C_UNIT"]),
        "*R_UNIT " + " ".join(top.header["*R_UNIT"]),
        "*L_UNIT 1 HENRY",
        "",
    ]
    for net in top.nets.values():
        lines = join(top, net, partitions, numbering)
        if lines:
            output += lines
    with open(args.out, "w") as out:
        out.write("\n".join(output))
    joined_nets = sum(1 for line in output if line.startswith("*D_NET"))
    if not joined_nets:
        sys.exit(f"ERROR: no net of {args.top} reaches a partition pin with a port net")
    print(f"{args.out}: {joined_nets} top nets joined to {numbering[0]} partition port nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())

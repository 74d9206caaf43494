#!/usr/bin/env python3
"""Copy of a netlist with one scan chain damaged at its middle flop, for
showing that the shift check fails."""

import argparse
import re
import sys

import chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", default="scan_in")
    parser.add_argument("--sink", default="scan_out")
    parser.add_argument("--fault", choices=["cut", "bypass"], required=True,
                        help="cut: SI tied low; bypass: the next flop takes this one's SI net")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    modules = chains.read_netlist(args.netlist)
    module = modules[args.top]
    chains.index_nets(module, modules)
    flops, _, error = chains.trace(modules, args.top, args.source, args.sink)
    if error or len(flops) < 3:
        sys.exit(f"break_chain: the chain is already broken ({error})")
    middle = len(flops) // 2
    victim = flops[middle][1]
    follower = flops[middle + 1][1]
    pins = next(entry[2] for entry in module.instances if entry[1] == victim)

    with open(args.netlist) as netlist:
        text = netlist.read()
    if args.fault == "cut":
        target, value = victim, "1'b0"
    else:
        target, value = follower, chains.single(pins["SI"], victim)
        value = value if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", value) else f"\\{value} "

    # the instance header, then its SI pin
    header = re.compile(r"\s\\?" + re.escape(target) + r"\s*\(")
    start = header.search(text).end()
    end = text.index(");", start)
    statement = re.sub(r"\.SI\((.*?)\)(?=\s*[,)])", lambda _: f".SI({value})", text[start:end + 1])
    text = text[:start] + statement + text[end + 1:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"break_chain: {args.fault} at flop {middle + 1} of {len(flops)} ({victim}), "
          f"written to {args.out}")


if __name__ == "__main__":
    main()

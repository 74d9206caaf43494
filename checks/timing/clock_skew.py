#!/usr/bin/env python3
"""Flat clock insertion delay and skew, judged against the specification's limits."""

import argparse
import csv
import pathlib
import statistics
import sys

from flat_summary import rst_table


def read_arrivals(path):
    sinks = []
    with path.open() as table:
        for row in csv.DictReader(table, delimiter="\t"):
            row["arrival_ps"] = float(row["arrival_ps"])
            row["late_ps"] = float(row["late_ps"])
            sinks.append(row)
    return sinks


def spread(sinks):
    times = [sink["arrival_ps"] for sink in sinks]
    return min(times), max(times), statistics.mean(times), max(times) - min(times)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True, help="INSTANCE:MODULE")
    parser.add_argument("--clock", default="clk", help="the clock that the limits bind")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--top-skew-ps", type=float, required=True)
    args = parser.parse_args()
    partitions = [entry.split(":")[0] for entry in args.partitions]

    rows = [["Clock", "Corner", "Sinks", "Count", "Min (ps)", "Max (ps)", "Mean (ps)", "Skew (ps)", "Latest (ps)"]]
    checks = []
    problems = []
    for corner in args.corners:
        folder = args.out / corner
        arrivals = folder / "arrivals.tsv"
        if not arrivals.exists():
            problems.append(f"{corner}: no arrivals; see {folder / 'sta.log'}")
            continue
        sinks = read_arrivals(arrivals)
        unclocked = (folder / "unclocked.txt").read_text().split()
        if unclocked:
            problems.append(f"{corner}: {len(unclocked)} clock pins see no clock, first {unclocked[0]}")

        # groups of each clock
        for clock in sorted({sink["clock"] for sink in sinks}, key=lambda name: name != args.clock):
            clocked = [sink for sink in sinks if sink["clock"] == clock]
            top_registers = [s for s in clocked if s["group"] == "top" and s["kind"] == "register"]
            groups = [("all", clocked), ("top registers", top_registers)]
            groups += [(name, [s for s in clocked if s["group"] == name]) for name in partitions]
            groups += [("memories", [s for s in clocked if s["kind"] == "memory"])]
            for name, members in groups:
                if not members:
                    if clock == args.clock and name != "memories":
                        problems.append(f"{corner}: {clock} reaches no sink in {name}")
                    continue
                low, high, mean, skew = spread(members)
                latest = max(sink["late_ps"] for sink in members)
                rows.append([clock, corner, name, len(members), f"{low:.1f}", f"{high:.1f}", f"{mean:.1f}", f"{skew:.1f}",
                             f"{latest:.1f}"])
                if clock != args.clock:
                    continue
                if name == "all":
                    checks.append((f"{corner} {clock} insertion delay, all sinks", high, args.insertion_ps))
                    checks.append((f"{corner} {clock} skew, all sinks", skew, args.skew_ps))
                elif name == "top registers":
                    checks.append((f"{corner} {clock} skew, top registers", skew, args.top_skew_ps))

        if not any(sink["clock"] == args.clock for sink in sinks):
            problems.append(f"{corner}: {args.clock} reaches no sink")

    lines = ["Flat clock insertion delay and skew", "===================================", ""]
    lines += [
        "Each arrival is taken midway between the early and the late arrival at the pin, as sign-off takes it,",
        "so the 5% derates cancel. Latest is the late arrival with the derate.",
        "",
        rst_table(rows),
        "",
    ]
    missed = 0
    for label, value, limit in checks:
        missed += value > limit
        lines.append(f"{label}: {value:.1f} ps (limit {limit:g}) {'pass' if value <= limit else 'FAIL'}")
    failed = problems or missed
    lines += ["", *problems, f"clock skew: {'FAIL' if failed else 'PASS'}"]
    (args.out / "summary.rst").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

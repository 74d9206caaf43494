#!/usr/bin/env python3
"""Table of flat setup and hold slack over the mode and corner runs."""

import argparse
import pathlib
import sys

COLUMNS = [
    ("Mode", "mode"),
    ("Corner", "corner"),
    ("Setup WNS (ps)", "setup_wns_ps"),
    ("Setup TNS (ps)", "setup_tns_ps"),
    ("Setup failing", "setup_failing"),
    ("Hold WNS (ps)", "hold_wns_ps"),
    ("Hold TNS (ps)", "hold_tns_ps"),
    ("Hold failing", "hold_failing"),
    ("Unclocked", "unclocked"),
]


def read_figures(folder):
    path = folder / "figures.txt"
    if not path.exists():
        return None
    figures = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition(" ")
        figures[key] = value
    if any(key not in figures for _, key in COLUMNS):
        return None
    return figures


def rst_table(rows):
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("runs", nargs="+", help="MODE.CORNER")
    args = parser.parse_args()

    rows = [[title for title, _ in COLUMNS]]
    problems = []
    found = []
    ports = []
    for run in args.runs:
        mode, corner = run.split(".")
        figures = read_figures(args.out / run)
        if figures is None:
            rows.append([mode, corner] + ["did not run"] + [""] * (len(COLUMNS) - 3))
            problems.append(f"{run}: no figures; see {args.out / run / 'sta.log'}")
            continue
        found.append(figures)
        rows.append([figures[key] for _, key in COLUMNS])
        for check in ("setup", "hold"):
            failing = int(figures[f"{check}_failing"])
            if failing:
                problems.append(f"{run}: {failing} {check} endpoints fail, worst {figures[f'{check}_wns_ps']} ps")
        if int(figures["unclocked"]):
            problems.append(f"{run}: {figures['unclocked']} register clock pins see no clock")
        for key, value in sorted(figures.items()):
            if not key.startswith("port_"):
                continue
            port_check = key.removeprefix("port_").removesuffix("_ps")
            ports.append(f"{run} {port_check}: {value} ps" if value != "untimed" else f"{run} {port_check}: untimed")
            if value == "untimed":
                problems.append(f"{run}: {port_check} has no timed path")
            elif float(value) < 0:
                problems.append(f"{run}: {port_check} misses by {value} ps")
        if mode == "shift" and not any(key.startswith("port_") for key in figures):
            problems.append(f"{run}: no slack of scan_en and test_mode")

    references = sorted({f"{key.removeprefix('reference_')} at {value}"
                         for figures in found for key, value in figures.items() if key.startswith("reference_")})
    table = rst_table(rows)
    verdict = "FAIL" if problems else "PASS"
    text = [
        "Flat timing",
        "===========",
        "",
        table,
        "",
        *([f"Port budgets count from the top's registers nearest the mean arrival: {', '.join(references)}.", ""]
          if references else []),
        *(["Slack of the scan and test controls against the shift budget:", "", *[f"- {line}" for line in ports], ""]
          if ports else []),
        *problems,
        f"flat timing: {verdict}",
    ]
    (args.out / "summary.rst").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

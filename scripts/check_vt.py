#!/usr/bin/env python3
"""SLVT share of the standard cells of each level, by count, from DEF and LEF."""

import argparse
import sys

from check_floorplan import read_def, read_lef_sizes

FLAVOURS = ("L", "R", "SL")


def is_counted(master, classes):
    kind = classes.get(master, "")
    if kind.startswith("BLOCK") or "SPACER" in kind:
        return False
    return not master.startswith(("FILLER", "DECAP", "TAPCELL"))


def flavour_of(path, master):
    flavour = master.rsplit("_", 1)[-1]
    if flavour not in FLAVOURS:
        raise ValueError(f"{path}: {master} has no threshold flavour")
    return flavour


def vt_tally(path, sizes, classes):
    counts = dict.fromkeys(FLAVOURS, 0)
    areas = dict.fromkeys(FLAVOURS, 0.0)
    for _, master, _ in read_def(path)["components"]:
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master}")
        if not is_counted(master, classes):
            continue
        flavour = flavour_of(path, master)
        width, height = sizes[master]
        counts[flavour] += 1
        areas[flavour] += width * height
    return counts, areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share of the cells in percent")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    failures = 0
    print(f"{'level':16s} {'LVT':>7s} {'RVT':>7s} {'SLVT':>7s} {'SLVT cells':>11s} {'SLVT area':>10s}")
    for item in args.level:
        name, path = item.split("=", 1)
        try:
            counts, areas = vt_tally(path, sizes, classes)
        except (OSError, ValueError) as error:
            print(f"{name:16s} {error}   FAIL")
            failures += 1
            continue
        total = sum(counts.values())
        if total == 0:
            print(f"{name:16s} no standard cells   FAIL")
            failures += 1
            continue

        # the limit is on the count; the area share is printed beside it
        share = 100.0 * counts["SL"] / total
        area_share = 100.0 * areas["SL"] / sum(areas.values())
        ok = share <= args.limit
        failures += not ok
        print(f"{name:16s} {counts['L']:7d} {counts['R']:7d} {counts['SL']:7d} {share:10.1f}% {area_share:9.1f}%   "
              f"{'ok' if ok else 'FAIL'} (limit {args.limit:.0f}% of cells)")
    print(f"SLVT check: {'PASS' if failures == 0 else f'FAIL ({failures})'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

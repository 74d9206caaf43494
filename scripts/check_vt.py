#!/usr/bin/env python3
"""SLVT share of the standard-cell area of each level, from DEF and LEF."""

import argparse
import sys

from check_floorplan import read_def, read_lef_sizes


def vt_areas(path, sizes, classes):
    areas = {"L": 0.0, "R": 0.0, "SL": 0.0}
    for _, master, _ in read_def(path)["components"]:
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master}")
        kind = classes.get(master, "")
        if kind.startswith("BLOCK") or "SPACER" in kind or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        flavour = master.rsplit("_", 1)[-1]
        if flavour not in areas:
            raise ValueError(f"{path}: {master} has no threshold flavour")
        width, height = sizes[master]
        areas[flavour] += width * height
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    failures = 0
    print(f"{'level':16s} {'LVT um2':>10s} {'RVT um2':>10s} {'SLVT um2':>10s} {'SLVT':>7s}")
    for item in args.level:
        name, path = item.split("=", 1)
        try:
            areas = vt_areas(path, sizes, classes)
        except (OSError, ValueError) as error:
            print(f"{name:16s} {error}   FAIL")
            failures += 1
            continue
        total = sum(areas.values())
        if total == 0:
            print(f"{name:16s} no standard cells   FAIL")
            failures += 1
            continue
        share = 100.0 * areas["SL"] / total
        ok = share <= args.limit
        failures += not ok
        print(f"{name:16s} {areas['L']:10.1f} {areas['R']:10.1f} {areas['SL']:10.1f} {share:6.1f}%   "
              f"{'ok' if ok else 'FAIL'} (limit {args.limit:.0f}%)")
    print(f"SLVT check: {'PASS' if failures == 0 else f'FAIL ({failures})'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

"""Instances of B1 added, resized or moved, against the base, at each level."""
import argparse
import collections
import sys

import klayout.db as db

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


# Vias and the physical-only cells are left out. An added, resized or moved
# instance is one that the base's structure lacks at that place and
# orientation, so each counts once. The base's instances that B1 lacks in
# turn (resized, moved or removed) are listed as missing.
def instances(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    found = collections.Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index).name
        if child.startswith("VIA") or child.startswith(PHYSICAL_ONLY):
            continue
        if instance.is_regular_array():
            raise SystemExit(f"{name}: {child} is placed as an array, which this count does not read")
        found[(child, str(instance.dcplx_trans))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=PERCENT, the most of the level's instances that may change")
    args = parser.parse_args()

    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)

    failed = False
    print(f"{'level':<14} {'base':>8} {'changed':>8} {'missing':>8} {'share':>7} {'limit':>6}  result")
    for entry in args.level:
        name, limit = entry.split("=")
        base = instances(layouts[0], name)
        revision = instances(layouts[1], name)
        if not base or revision is None:
            print(f"{name:<14} missing from {'the base' if not base else 'the revision'}  FAIL")
            failed = True
            continue
        changed = sum((revision - base).values())
        missing = sum((base - revision).values())
        total = sum(base.values())
        share = 100.0 * changed / total
        result = "PASS" if share <= float(limit) else "FAIL"
        failed |= result == "FAIL"
        print(f"{name:<14} {total:>8} {changed:>8} {missing:>8} {share:>6.2f}% {float(limit):>5.1f}%  {result}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

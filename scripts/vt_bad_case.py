#!/usr/bin/env python3
"""Writes a bad input for the SLVT check: a DEF whose smallest cells are made SLVT."""

import argparse
import re
import sys

from check_floorplan import read_def, read_lef_sizes
from check_vt import is_counted, vt_tally


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=float, default=35.0)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    cells = [(sizes[master][0] * sizes[master][1], name, master)
             for name, master, _ in read_def(args.def_in)["components"] if is_counted(master, classes)]

    # The smallest cells SLVT until their count is 5 points over the limit,
    # every other cell RVT. The SLVT area share then stays under the limit,
    # so only a count can catch this input.
    cells.sort()
    wanted = int(len(cells) * (args.limit + 5.0) / 100.0)
    renamed = {name: re.sub(r"_(L|R|SL)$", "_SL" if index < wanted else "_R", master)
               for index, (_, name, master) in enumerate(cells)}

    with open(args.def_in) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if len(words) > 2 and words[0] == "-" and words[1] in renamed:
                line = line.replace(f" {words[2]} ", f" {renamed[words[1]]} ", 1)
            target.write(line)

    counts, areas = vt_tally(args.out, sizes, classes)
    count_share = 100.0 * counts["SL"] / sum(counts.values())
    area_share = 100.0 * areas["SL"] / sum(areas.values())
    print(f"{args.out}: SLVT {count_share:.1f}% of cells, {area_share:.1f}% of area")
    if count_share <= args.limit or area_share > args.limit:
        print("bad case: the count must be over the limit and the area under it")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

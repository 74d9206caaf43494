# Routed wire length of every signal net in two databases of one partition,
# compared: the nets that the second one changed, and those whose wire grew
# most against their pins' box (half-perimeter). A report for the run
# records, not a check.
# usage: openroad -python -exit runs/tools/net_lengths.py BEFORE.odb AFTER.odb [COUNT]
import sys

import odb


def lengths(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        box = net.getTermBBox()
        found[net.getName()] = (wire.getLength() / 1000.0, (box.dx() + box.dy()) / 1000.0)
    if not found:
        raise SystemExit("net_lengths: no routed net in " + path)
    return found


before = lengths(sys.argv[1])
after = lengths(sys.argv[2])
count = int(sys.argv[3]) if len(sys.argv) > 3 else 15
changed = [name for name in after if name not in before or abs(before[name][0] - after[name][0]) > 0.01]
new = [name for name in changed if name not in before]
print("routed signal nets: %d before, %d after; wire %.0f um before, %.0f um after"
      % (len(before), len(after), sum(v[0] for v in before.values()), sum(v[0] for v in after.values())))
print("changed nets: %d (%d new), wire %.0f um, pins' box %.0f um (half-perimeter)"
      % (len(changed), len(new), sum(after[n][0] for n in changed), sum(after[n][1] for n in changed)))
kept = [n for n in changed if n in before]
grew = [n for n in kept if after[n][0] > 1.5 * before[n][0] and after[n][0] - before[n][0] > 20]
print("nets in both whose wire grew by half and by 20 um or more: %d" % len(grew))
print("longest against their pins' box:")
for name in sorted(changed, key=lambda n: -(after[n][0] - after[n][1]))[:count]:
    old = "%.1f" % before[name][0] if name in before else "new"
    print("  %-44s before %7s um, after %7.1f um, pins' box %6.1f um" % (name, old, after[name][0], after[name][1]))

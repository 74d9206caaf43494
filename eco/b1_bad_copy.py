"""A copy of a GDS with every Nth cell of one structure moved one site east."""
import sys

import klayout.db as db

SITE_UM = 0.054


def main():
    source, structure, step, target = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(structure)
    if cell is None:
        raise SystemExit(f"{source} has no structure {structure}")
    shift = db.DCplxTrans(db.DVector(SITE_UM, 0))
    count = 0
    moved = 0
    for instance in list(cell.each_inst()):
        child = layout.cell(instance.cell_index).name
        if child.startswith(("VIA", "FILLER", "DECAP", "TAPCELL")):
            continue
        count += 1
        if count % step == 0:
            instance.dcplx_trans = shift * instance.dcplx_trans
            moved += 1
    layout.write(target)
    print(f"{structure}: {moved} of {count} cells moved by {SITE_UM} um into {target}")


if __name__ == "__main__":
    main()

"""Usage: openroad -python -exit scripts/eco_added_cells.py BEFORE.odb AFTER.odb NEEDS.tsv

Writes the cells that AFTER has and BEFORE has not, fillers left out, with
their placed centres in AFTER, as the needs of a trial of scripts/spare_pick.
"""

import collections
import sys

import odb


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"eco_added_cells: no block in {path}")
    return chip.getBlock()


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before_path, after_path, needs_path = sys.argv[1:]
    before = {inst.getName() for inst in read_block(before_path).getInsts()}
    after = read_block(after_path)
    dbu = after.getDbUnitsPerMicron()

    added = []
    for inst in after.getInsts():
        master = inst.getMaster()
        if inst.getName() in before or master.getType() == "CORE_SPACER":
            continue
        if not inst.isPlaced():
            sys.exit(f"eco_added_cells: {inst.getName()} is not placed")
        box = inst.getBBox()
        added.append((inst.getName(), master.getName(), (box.xMin() + box.xMax()) / 2 / dbu,
                       (box.yMin() + box.yMax()) / 2 / dbu))
    if not added:
        sys.exit(f"eco_added_cells: {after_path} adds no cell to {before_path}")

    with open(needs_path, "w") as handle:
        handle.write("name\tmaster\tx_um\ty_um\n")
        for name, master, x, y in sorted(added):
            handle.write(f"{name}\t{master}\t{x:.3f}\t{y:.3f}\n")
    masters = collections.Counter(master for _, master, _, _ in added)
    listing = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
    print(f"eco_added_cells: {len(added)} cells added ({listing}), {needs_path}")


if __name__ == "__main__":
    main()

"""Frozen standard cells that keep their place in the ECO, and macros (openroad -python)."""

import argparse
import sys

import odb

LIMIT = 95.0


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


def places(block):
    cells = {}
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        # The ECO takes fillers out and puts back those that no new cell displaces.
        if master.getType() == "CORE_SPACER":
            continue
        place = (inst.getLocation(), inst.getOrient())
        if master.isBlock():
            macros[inst.getName()] = place
        elif master.isCore():
            cells[inst.getName()] = place
    return cells, macros


def spoil(block, out, database):
    cells, macros = places(block)
    step = 10
    for index, name in enumerate(sorted(cells)):
        if index % step == 0:
            inst = block.findInst(name)
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x + 2 * block.getDbUnitsPerMicron(), y)
    inst = block.findInst(sorted(macros)[0])
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x, y + block.getDbUnitsPerMicron())
    odb.write_db(database, out)
    print("eco_kept: wrote %s with %d cells and macro %s moved" % (out, (len(cells) + step - 1) // step, inst.getName()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spoil", metavar="OUT")
    parser.add_argument("frozen")
    parser.add_argument("eco")
    args = parser.parse_args()

    if args.spoil:
        database = read(args.eco)
        spoil(database.getChip().getBlock(), args.spoil, database)
        return 0

    frozen_cells, frozen_macros = places(read(args.frozen).getChip().getBlock())
    eco_cells, eco_macros = places(read(args.eco).getChip().getBlock())
    if not frozen_cells or not frozen_macros:
        print("eco_kept: FAIL, the frozen database has no cells or no macros")
        return 1

    kept = sum(1 for name, place in frozen_cells.items() if eco_cells.get(name) == place)
    removed = sum(1 for name in frozen_cells if name not in eco_cells)
    added = sum(1 for name in eco_cells if name not in frozen_cells)
    share = 100.0 * kept / len(frozen_cells)
    print("eco_kept: %d of %d frozen standard cells kept (%.2f%%), %d moved or turned, %d removed, %d added"
          % (kept, len(frozen_cells), share, len(frozen_cells) - kept - removed, removed, added))

    moved_macros = sorted(name for name, place in frozen_macros.items() if eco_macros.get(name) != place)
    for name in moved_macros:
        print("eco_kept: macro %s moved from %s to %s" % (name, frozen_macros[name], eco_macros.get(name)))
    print("eco_kept: %d of %d macros in place" % (len(frozen_macros) - len(moved_macros), len(frozen_macros)))

    if share < LIMIT or moved_macros:
        print("eco_kept: FAIL, the late change keeps at least %.0f%% of cells and every macro in place" % LIMIT)
        return 1
    print("eco_kept: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

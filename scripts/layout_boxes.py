"""Instance boxes of a database by unit, for the layout picture."""

import sys

import odb

UNITS = ["u_fbuf", "u_sched", "u_shape", "g_lane", "u_corr", "u_tbase", "u_regs", "u_ring", "u_thru", "u_fbcap"]


def unit_of(name: str) -> str:
    for unit in UNITS:
        if name.startswith(unit):
            return unit
    return "other"


def main() -> int:
    if len(sys.argv) != 3:
        print("usage: layout_boxes.py ODB TSV", file=sys.stderr)
        return 2
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None:
        print(f"layout_boxes: cannot read {sys.argv[1]}", file=sys.stderr)
        return 1
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()

    # Write the die, then each placed instance with its unit or kind
    with open(sys.argv[2], "w") as out:
        die = block.getDieArea()
        out.write(f"die\t{die.xMin() / units}\t{die.yMin() / units}\t{die.xMax() / units}\t{die.yMax() / units}\n")
        for inst in block.getInsts():
            if not inst.isPlaced():
                continue
            master = inst.getMaster()
            if master.isBlock():
                kind = "macro"
            elif master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
                continue
            else:
                kind = unit_of(inst.getName())
            box = inst.getBBox()
            out.write(f"{kind}\t{box.xMin() / units}\t{box.yMin() / units}\t{box.xMax() / units}\t{box.yMax() / units}\n")
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            out.write(f"blockage\t{box.xMin() / units}\t{box.yMin() / units}\t{box.xMax() / units}\t{box.yMax() / units}\n")
    print(f"layout_boxes: wrote {sys.argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# HOLD CELLS BY STAGE
# Counts the HB delay cells of each stage's database, and those that each stage added and removed against
# the stage before, by the name that the flow gives them: holdN (repair_timing -hold), hold_guard_N (the
# port guard of the second ECO round) and hold_mend_N (the hold mend of the ECO rounds). The resizer's own
# message (RSZ-0032) can count fewer buffers than a round adds: on release 1.4's first ECO round it read 33,
# and the database gained 396.
#
# openroad -python flow/hold_count.py BUILD_DIR STAGE...
# Every stage named must have its database; a missing one fails the count.
import re
import sys
from collections import Counter

import odb


def hold_cells(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    cells = {}
    for inst in db.getChip().getBlock().getInsts():
        if inst.getMaster().getName().startswith("HB"):
            cells[inst.getName()] = inst.getMaster().getName()
    return cells


def kind(name):
    return re.sub(r"_?\d+$", "", name)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: hold_count.py BUILD_DIR STAGE...")
    build, stages = sys.argv[1], sys.argv[2:]
    top = "ssbs"
    before = {}
    print(f"{'stage':<14}{'HB cells':>10}{'added':>8}{'removed':>9}  added by name")
    for stage in stages:
        path = f"{build}/{stage}/{top}.odb"
        try:
            open(path, "rb").close()
        except OSError:
            sys.exit(f"hold-count: {path} is missing")
        cells = hold_cells(path)
        added = [name for name in cells if name not in before]
        removed = [name for name in before if name not in cells]
        names = Counter(kind(name) for name in added)
        detail = ", ".join(f"{name} {count}" for name, count in sorted(names.items()))
        print(f"{stage:<14}{len(cells):>10}{len(added):>8}{len(removed):>9}  {detail}")
        before = cells


main()

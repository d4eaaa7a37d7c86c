# ============================================================================
# 030-access-points.py  Preferred access points of every pin, by instance
# ============================================================================
#
# Lists each instance pin's preferred access points with their database id,
# position and layer, in the database's own order. Record 030 compares the
# lists of two global-route databases with and without the id column.
#
# Usage: openroad -python -exit runs/030-access-points.py DATABASE OUT_LIST
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

count = 0
with open(sys.argv[2], "w") as listing:
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            for point in iterm.getPrefAccessPoints():
                listing.write(f"{inst.getName()} {point.getId()} {iterm.getMTerm().getName()} "
                              f"{point.getPoint()} {point.getLayer().getName()}\n")
                count += 1
print(f"access points: {count} preferred access points in {sys.argv[1]}")

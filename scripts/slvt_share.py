# SLVT share of the standard cells in a placed database (openroad -python)
import os
import sys

import odb

LIMIT_PCT = 25.0

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit scripts/slvt_share.py DATABASE.odb")
path = sys.argv[1]
if not os.path.isfile(path):
    sys.exit(f"slvt_share: FAIL, {path} does not exist")

database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()

# logic cells only, no taps, fill or decap
cells = [inst.getMaster() for inst in block.getInsts()]
cells = [master for master in cells
         if master.isCore() and not master.isFiller() and master.getType() != "CORE_WELLTAP"]
if not cells:
    sys.exit(f"slvt_share: FAIL, {path} holds no standard cells")

slvt = sum(1 for master in cells if master.getName().endswith("_SL"))
share = 100.0 * slvt / len(cells)
print(f"slvt_share_pct {share:.1f} ({slvt} of {len(cells)} cells)")

if share > LIMIT_PCT:
    sys.exit(f"slvt_share: FAIL, {share:.1f}% of cells are SLVT, above the specification's {LIMIT_PCT:.0f}%")
print("slvt_share: PASS")

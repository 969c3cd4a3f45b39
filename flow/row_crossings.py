# Nets that run straight across SRAM row R2, with pins just below and just above it, in each database
#
#   CROSSING_DBS="build/marlin_sle/8_place.odb build/marlin_sle/final.odb" \
#       openroad -python -no_init -exit flow/row_crossings.py
import collections
import os
import sys

import odb

# Row R2 and the SRAM columns of the fixed floorplan (2_floorplan.rpt), in um
SRAM_WIDTH, SRAM_HEIGHT = 683.1, 416.54
ROW_BOTTOM = 783.36
ROW_TOP = ROW_BOTTOM + SRAM_HEIGHT
COLUMNS = [948.06, 1691.42, 2414.54]
REACH = 120.0

paths = os.environ.get("CROSSING_DBS", "").split()
if not paths:
    sys.exit("row_crossings: CROSSING_DBS names no database")
for path in paths:
    if not os.path.exists(path):
        sys.exit(f"row_crossings: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    crossings = 0
    kinds = collections.Counter()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() != "SIGNAL":
            continue
        pins = [(term.getBBox().xCenter() / dbu, term.getBBox().yCenter() / dbu, term.getInst().getName())
                for term in net.getITerms()]
        below = [pin for pin in pins if ROW_BOTTOM - REACH < pin[1] < ROW_BOTTOM + 5]
        above = [pin for pin in pins if ROW_TOP - 5 < pin[1] < ROW_TOP + REACH]
        if not below or not above:
            continue
        xs = [pin[0] for pin in pins]
        if max(xs) - min(xs) > 150 or not any(x + 30 < min(xs) and max(xs) < x + SRAM_WIDTH - 30 for x in COLUMNS):
            continue
        crossings += 1
        for _, _, name in pins:
            leaf = name.split("/")[-1]
            kind = next((prefix for prefix in ("place", "wire", "ANTENNA", "rebuffer") if leaf.startswith(prefix)), "logic")
            kinds[kind] += 1
    print(f"{path}: {crossings} nets straight across row R2; their pins by cell: "
          + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))

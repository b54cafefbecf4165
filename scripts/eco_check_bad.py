"""Bad inputs for eco_check.py: from the base top, one copy with a clock buffer moved by one site and one with
7% of its cells moved by one site. Run as: openroad -python -exit scripts/eco_check_bad.py BASE.odb FOLDER
"""
import os
import sys

import odb

base, folder = sys.argv[1], sys.argv[2]
os.makedirs(folder, exist_ok=True)


def load():
    db = odb.dbDatabase.create()
    odb.read_db(db, base)
    return db, db.getChip().getBlock()


def shift(inst):
    x, y = inst.getLocation()
    inst.setLocation(x + 54, y)


db, block = load()
clock_buffer = next(inst for inst in block.getInsts() if inst.getName().startswith("clkbuf_"))
shift(clock_buffer)
odb.write_db(db, os.path.join(folder, "clock_moved.odb"))

db, block = load()
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getName().startswith(("clk", "FILLER", "TAP"))
         and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
for inst in logic[:int(0.07 * len(logic))]:
    shift(inst)
odb.write_db(db, os.path.join(folder, "over_budget.odb"))
print(f"bad inputs in {folder}: {clock_buffer.getName()} moved; {int(0.07 * len(logic))} cells moved")

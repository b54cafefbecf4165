"""Bad inputs for eco_check.py: from the base top, one copy with a clock buffer moved by one site, one with the
longest clock net's wire cut down to one segment, and one with 7% of its cells moved by one site. Run as: openroad -python -exit scripts/eco_check_bad.py BASE.odb FOLDER
"""
import os
import sys

import odb

from clock_wires import clock_network, wire_shapes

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

# a clock net whose wire loses its last segment or via, as a clock net routed again would differ
db, block = load()
_, connections = clock_network(block)
rerouted = block.findNet(max(connections, key=lambda name: len(wire_shapes(block.findNet(name)))))
shapes = wire_shapes(rerouted)
wire = rerouted.getWire()
odb.dbWire_destroy(wire)
wire = odb.dbWire_create(rerouted)
encoder = odb.dbWireEncoder()
encoder.begin(wire)
segment = next(shape for shape in shapes if shape[0] != "via")
layer = db.getTech().findLayer(segment[0])
width = min(segment[3] - segment[1], segment[4] - segment[2])
encoder.newPath(layer, "ROUTED")
encoder.addPoint(segment[1] + width // 2, segment[2] + width // 2)
encoder.addPoint(segment[3] - width // 2, segment[4] - width // 2)
encoder.end()
odb.write_db(db, os.path.join(folder, "clock_rerouted.odb"))

db, block = load()
logic = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getName().startswith(("clk", "FILLER", "TAP"))
         and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")]
for inst in logic[:int(0.07 * len(logic))]:
    shift(inst)
odb.write_db(db, os.path.join(folder, "over_budget.odb"))
print(f"bad inputs in {folder}: {clock_buffer.getName()} moved; {rerouted.getName()} cut to one segment; "
      f"{int(0.07 * len(logic))} cells moved")

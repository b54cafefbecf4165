"""Revision B's route, last step: the router's wires of every signal net put into the ECO's database, whose clock
nets keep the base's wires, and both checked shape by shape.

Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
which did not close (runs/r19 record).

The router's session reads route_held.def, in which the clock nets are special, so its database is not the one
that the later stages take. Run as: DESIGN=pce_top OUT=build/pce_top_rev_b BASE=build/pce_top openroad -python
-exit eco/rev_b_splice.py
"""
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from clock_wires import clock_network, copy_vias, copy_wire, wire_shapes  # noqa: E402

out = os.environ["OUT"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


base_db, base = load(os.path.join(os.environ["BASE"], "final.odb"))
routed_db, routed = load(os.path.join(out, "route_signal.odb"))
db, block = load(os.path.join(out, "groute.odb"))

_, connections = clock_network(block)
copy_vias(base, block)
copy_vias(routed, block)

clock_shapes = 0
for name in connections:
    net = block.findNet(name)
    base_net = base.findNet(name)
    if wire_shapes(net) != wire_shapes(base_net):
        copy_wire(base_net, net)
    shapes = wire_shapes(net)
    if not shapes or shapes != wire_shapes(base_net):
        sys.exit(f"rev_b_splice: clock net {name} does not carry the base's wires")
    clock_shapes += len(shapes)

signal_nets = 0
signal_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in connections or net.getSigType() in ("POWER", "GROUND"):
        continue
    source = routed.findNet(net.getName())
    if source is None or source.isSpecial():
        sys.exit(f"rev_b_splice: net {net.getName()} is not a signal net of the routed database")
    copy_wire(source, net)
    shapes = wire_shapes(net)
    if shapes != wire_shapes(source):
        sys.exit(f"rev_b_splice: net {net.getName()} differs from the router's wires after the copy")
    if source.getWire() is not None:
        signal_nets += 1
        signal_shapes += len(shapes)

odb.write_db(db, os.path.join(out, "route.odb"))
line = (f"clock nets with the base's wires: {len(connections)} ({clock_shapes} shapes); "
        f"router's wires of {signal_nets} signal nets ({signal_shapes} shapes) put in, each equal shape by shape")
with open(os.path.join(out, "route.rpt"), "a") as report:
    report.write(line + "\n")
print(line)

"""Revision B's route, first step: the clock nets held with the base's wires, every other net left to the router.

Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
which did not close (runs/r19 record).

The detailed router moves the wires of nets that it is given, clock trunks too, whatever their wire type, so the
clock nets go to it as special nets, whose wires it keeps as they are (signoff help, section ECOs). From the
ECO's database this writes route_held.def, in which every clock net carries the base's wires as special wiring
and every other signal net has no wire, and route_guides.txt, the global routes of those nets.
Run as: DESIGN=pce_top OUT=build/pce_top_rev_b BASE=build/pce_top openroad -python -exit eco/rev_b_hold.py
"""
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from clock_wires import clock_network, copy_vias, copy_wire, wire_shapes  # noqa: E402

out = os.environ["OUT"]
base_path = os.path.join(os.environ["BASE"], "final.odb")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


base_db, base = load(base_path)
db, block = load(os.path.join(out, "groute.odb"))

# clock nets: the same pins as the base's, and the base's wires
_, base_connections = clock_network(base)
_, connections = clock_network(block)
if connections != base_connections:
    changed = sorted(name for name in base_connections.keys() | connections.keys()
                     if base_connections.get(name) != connections.get(name))
    sys.exit(f"rev_b_hold: clock nets differ from the base's in their pins: {', '.join(changed[:10])}")
copy_vias(base, block)
restored = 0
for name in connections:
    net = block.findNet(name)
    base_net = base.findNet(name)
    if wire_shapes(net) != wire_shapes(base_net):
        copy_wire(base_net, net)
        restored += 1
    if wire_shapes(net) != wire_shapes(base_net) or not wire_shapes(net):
        sys.exit(f"rev_b_hold: clock net {name} does not carry the base's wires")

# global routes of the nets that the router routes again
routed = [net for net in block.getNets()
          if not net.isSpecial() and net.getName() not in connections and net.getSigType() not in ("POWER", "GROUND")]
guided = 0
with open(os.path.join(out, "route_guides.txt"), "w") as guides:
    for net in routed:
        boxes = list(net.getGuides())
        if not boxes:
            continue
        guided += 1
        guides.write(f"{net.getName()}\n(\n")
        for guide in boxes:
            box = guide.getBox()
            guides.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
        guides.write(")\n")
unwired = 0
for net in routed:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
        unwired += 1

# Each clock wire becomes special wiring of the same shapes. The two port nets have double spacing (their
# non-default rule), which special wiring does not carry, so an obstruction one spacing wider than each of their
# wires on M4 and above keeps the other nets at that distance.
held_shapes = 0
obstructions = 0
for name in connections:
    net = block.findNet(name)
    spaced = net.getNonDefaultRule() is not None
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                x, y = item.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                layer = item.getTechLayer()
                width = min(item.getDX(), item.getDY())
                direction = odb.dbSBox.HORIZONTAL if item.getDX() > item.getDY() else odb.dbSBox.VERTICAL
                odb.dbSBox_create(swire, layer, item.xMin(), item.yMin(), item.xMax(), item.yMax(), "NONE",
                                  direction, width)
                if spaced and layer.getRoutingLevel() >= 4:
                    space = layer.getSpacing()
                    odb.dbObstruction_create(block, layer, item.xMin() - space, item.yMin() - space,
                                             item.xMax() + space, item.yMax() + space)
                    obstructions += 1
            held_shapes += 1
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()

odb.write_def(block, os.path.join(out, "route_held.def"))
with open(os.path.join(out, "route_held.rpt"), "w") as report:
    report.write(f"clock nets held with the base's wires: {len(connections)} ({held_shapes} shapes as special wiring, "
                 f"{restored} given the base's wires again, {obstructions} spacing obstructions); "
                 f"wires destroyed on {unwired} of {len(routed)} nets, global routes of {guided} written\n")
print(open(os.path.join(out, "route_held.rpt")).read().strip())

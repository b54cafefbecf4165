"""Revision B's route repair, first step of a round: the nets that the router's rule check marks, routed again.

Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
which did not close (runs/r19 record).

The router keeps a special net's wires, but it does not check every rule against them: the first route of
revision B (runs/r19 record) ended with 0 violations in the router and 289 in the router's own rule check
(drt::check_drc) of the spliced database, each between a signal wire and a clock wire (corner spacing,
end-of-line keep-out), and two clock nets of recording flops that the ECO had moved lost their pins. A round
reads that check's report on the current database and writes repair_held.def, in which
- every clock net is special with its present wires, except a clock net with a pin that the ECO moved or gave
  another shape (a recording flop moved or resized to another size) and which still carries the base's wires:
  that one is routed again, as the plan's step 4 says of nets whose pins moved;
- every signal net named in a marker loses its wire and is routed again from its global route, with the marked
  spot an obstruction on its layer, so that the router leaves it;
- every other signal net keeps its wire as a plain wire, which the router checks against the new wires (held as
  special wiring in a first version, they hid the same rules again: 197 of 254 markers of the second round lay
  between a net routed in the first round and a held signal wire),
repair_guides.txt, the global routes of the nets that the router takes, and repair_nets.txt, the nets to route.
Run as: OUT=build/pce_top_rev_b BASE=build/pce_top CURRENT=db DRC=report openroad -python -exit
eco/rev_b_repair_hold.py
"""
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from clock_pins import pin_shapes  # noqa: E402
from clock_wires import clock_network, copy_vias, wire_shapes  # noqa: E402

out = os.environ["OUT"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def markers(path):
    """(type, [net names], [instance names], layer, (x1, y1, x2, y2) in um) of each marker of a check_drc report"""
    found = []
    text = open(path).read()
    for block in text.split("violation type: ")[1:]:
        kind = block.splitlines()[0].strip()
        sources = re.search(r"srcs:(.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if sources is None or box is None:
            sys.exit(f"rev_b_repair_hold: unparsed marker in {path}: {block[:200]}")
        tokens = sources.group(1).split()
        nets = [token[4:] for token in tokens if token.startswith("net:")]
        insts = [token[5:] for token in tokens if token.startswith("inst:")]
        found.append((kind, nets, insts, box.group(5), tuple(float(box.group(i)) for i in range(1, 5))))
    return found


base_db, base = load(os.path.join(os.environ["BASE"], "final.odb"))
db, block = load(os.environ["CURRENT"])
copy_vias(base, block)
units = block.getDbUnitsPerMicron()
_, connections = clock_network(block)


def pins_moved(name):
    """True when a pin of the clock net has other shapes than in the base: its instance stands elsewhere or was
    resized to a cell of another layout (a swap of flavour keeps the layout)"""
    for iterm in block.findNet(name).getITerms():
        base_inst = base.findInst(iterm.getInst().getName())
        if base_inst is None or pin_shapes(base_inst.findITerm(iterm.getMTerm().getName())) != pin_shapes(iterm):
            return True
    return False


# The check also marks spots on signal wires alone at its own tiles' edges, where the router, which checks
# signal wires against each other, found nothing. A round takes the markers on a clock net or on a net that an
# earlier round routed, whose wires the router laid beside wires that it held.
routed_file = os.path.join(out, "repair_routed.txt")
routed_before = set(open(routed_file).read().split()) if os.path.exists(routed_file) else set()
moved_clock = sorted(name for name in connections if pins_moved(name))
to_route = {name for name in moved_clock
            if wire_shapes(block.findNet(name)) == wire_shapes(base.findNet(name))}
unrepairable = []
all_marks = markers(os.environ["DRC"])
marks = [mark for mark in all_marks if any(name in connections or name in routed_before for name in mark[1])]
for kind, nets, insts, layer, box in marks:
    routable = [name for name in nets if name not in connections or name in moved_clock]
    if not routable:
        unrepairable.append(f"{kind} on {layer} at {box[0]:.3f} {box[1]:.3f} ({' '.join(nets + insts)})")
    to_route.update(routable)
with open(routed_file, "w") as handle:
    handle.write("\n".join(sorted(routed_before | to_route)) + "\n")
for name in to_route:
    net = block.findNet(name)
    if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        sys.exit(f"rev_b_repair_hold: marked net {name} is not a signal net")

# obstructions on the marked spots, one spacing wider than the marker on its layer
tech = db.getTech()
obstructions = 0
for kind, nets, insts, layer_name, box in marks:
    layer = tech.findLayer(layer_name)
    if layer is None or layer.getRoutingLevel() == 0:
        continue
    space = layer.getSpacing()
    x1, y1, x2, y2 = (int(round(value * units)) for value in box)
    odb.dbObstruction_create(block, layer, x1 - space, y1 - space, x2 + space, y2 + space)
    obstructions += 1

# global routes of every net that the router takes: the nets to route and the signal nets that keep plain wires
guided = 0
with open(os.path.join(out, "repair_guides.txt"), "w") as guides:
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or \
                (name in connections and name not in to_route):
            continue
        boxes = list(net.getGuides())
        if not boxes:
            if name in to_route:
                sys.exit(f"rev_b_repair_hold: net {name} has no global route")
            continue
        guided += 1
        guides.write(f"{name}\n(\n")
        for guide in boxes:
            box = guide.getBox()
            guides.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
        guides.write(")\n")
with open(os.path.join(out, "repair_nets.txt"), "w") as handle:
    handle.write("\n".join(sorted(to_route)) + "\n")

# The marked nets lose their wires. Every other clock net becomes special wiring of the same shapes; the other
# signal nets keep their wires as plain wires, which the router checks fully and may move.
held_nets = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if net.getName() in to_route:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if wire is None or net.getName() not in connections:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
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
                width = min(item.getDX(), item.getDY())
                direction = odb.dbSBox.HORIZONTAL if item.getDX() > item.getDY() else odb.dbSBox.VERTICAL
                odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                                  "NONE", direction, width)
            held_shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held_nets += 1

odb.write_def(block, os.path.join(out, "repair_held.def"))
line = (f"round {os.environ.get('ROUND', '1')}: {len(marks)} of {len(all_marks)} markers on a clock net or a net "
        f"routed in an earlier round, {len(to_route)} nets to route "
        f"({len([name for name in to_route if name in connections])} clock nets whose pins moved), "
        f"{obstructions} obstructions, {held_nets} clock nets held ({held_shapes} shapes)")
if unrepairable:
    line += f"; markers on held nets alone: {len(unrepairable)} ({'; '.join(unrepairable[:5])})"
with open(os.path.join(out, "repair.rpt"), "a") as report:
    report.write(line + "\n")
print(line)

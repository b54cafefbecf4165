"""Revision B against the base top: touched instances within 6% of the base, clock cells, connections and wires
unchanged, except the wires of clock nets that reach a recording-bus flop that the ECO moved or resized to another
layout, which are routed again to its new clock pin (plan, section Revision B, step 4).

Run as: openroad -python -exit scripts/eco_check.py BASE.odb REVISION.odb
"""
import re
import sys

import odb

from clock_pins import pin_shapes
from clock_wires import clock_network, wire_shapes

BUDGET = 0.06
# The recording bus's pipeline flops may move and are not counted.
REC_FLOPS = re.compile(r"^(rec_out_valid_reg|rec_out_data\[\d+\]_reg|u_rec_pass\.stage1_\w+(\[\d+\])?_reg)$")


def fail(message):
    print(f"FAIL eco_check: {message}")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        fail(f"{path}: {error}")
    chip = db.getChip()
    if chip is None:
        fail(f"{path}: no design")
    return db, chip.getBlock()


def is_fill(master):
    return master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER")


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_fill(master):
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 master.isBlock() or master.getType() == "CORE_WELLTAP")
    return found


if len(sys.argv) != 3:
    fail("usage: eco_check.py BASE.odb REVISION.odb")
base_db, base = load(sys.argv[1])
revision_db, revision = load(sys.argv[2])

base_cells = cells(base)
revision_cells = cells(revision)
counted = sum(1 for entry in base_cells.values() if not entry[3])
if counted == 0:
    fail(f"{sys.argv[1]} has no standard cells")

kinds = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
for name in base_cells.keys() | revision_cells.keys():
    if REC_FLOPS.match(name):
        continue
    if name not in revision_cells:
        kinds["removed"] += 1
    elif name not in base_cells:
        kinds["added"] += 1
    elif base_cells[name][0] != revision_cells[name][0]:
        kinds["resized"] += 1
    elif base_cells[name][1:3] != revision_cells[name][1:3]:
        kinds["moved"] += 1
touched = sum(kinds.values())
limit = BUDGET * counted
summary = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
if touched > limit:
    fail(f"{touched} touched instances ({summary}), more than {limit:.0f} (6% of {counted})")
print(f"PASS eco_touched: {touched} touched instances ({summary}), {100.0 * touched / counted:.2f}% of the base's {counted} cells (at most 6%), recording-bus flops aside")

try:
    base_clock_cells, base_connections = clock_network(base)
    revision_clock_cells, revision_connections = clock_network(revision)
except ValueError as error:
    fail(str(error))
if not base_clock_cells:
    fail(f"{sys.argv[1]}: no clock cells traced")
for name in sorted(base_clock_cells.keys() | revision_clock_cells.keys()):
    if base_clock_cells.get(name) != revision_clock_cells.get(name):
        fail(f"clock cell {name}: base {base_clock_cells.get(name)}, revision {revision_clock_cells.get(name)}")
for name in sorted(base_connections.keys() | revision_connections.keys()):
    if base_connections.get(name) != revision_connections.get(name):
        fail(f"clock net {name} differs in its pins")
# recording flops whose clock pin has other shapes than in the base: moved, or resized to another layout
moved_flops = set()
for name in base_cells.keys() & revision_cells.keys():
    if REC_FLOPS.match(name):
        base_inst = base.findInst(name)
        revision_inst = revision.findInst(name)
        if any(pin_shapes(iterm) != pin_shapes(revision_inst.findITerm(iterm.getMTerm().getName()))
               for iterm in base_inst.getITerms() if iterm.getMTerm().getSigType() == "CLOCK"
               or iterm.getMTerm().getName() == "CLK"):
            moved_flops.add(name)
shapes = 0
rerouted = []
differing = []
for name in sorted(base_connections):
    base_shapes = wire_shapes(base.findNet(name))
    if not base_shapes:
        fail(f"clock net {name} has no wires in the base")
    if wire_shapes(revision.findNet(name)) != base_shapes:
        if not any(pin.rsplit("/", 1)[0] in moved_flops for pin in base_connections[name]):
            differing.append(name)
        rerouted.append(name)
        continue
    shapes += len(base_shapes)
pins = sum(len(value) for value in base_connections.values())
if differing:
    fail(f"{len(differing)} of {len(base_connections)} clock nets differ from the base in their wires (segments, vias "
         f"or non-default rule), not only at moved or resized recording flops (first: {', '.join(differing[:3])}); "
         f"the {len(base_clock_cells)} clock cells with their places and every clock net's {pins} pins are the base's")
print(f"PASS eco_clock: {len(base_clock_cells)} clock cells with their places and {len(base_connections)} clock nets ({pins} pins) identical to the base, the wires of {len(base_connections) - len(rerouted)} nets too ({shapes} shapes); routed again to moved or resized recording flops: {len(rerouted)} ({', '.join(rerouted) or 'none'})")

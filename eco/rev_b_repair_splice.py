"""Revision B's route repair, last step of a round: the router's wires of every net that it took (the marked nets
and every signal net that kept a plain wire) put into the current database, each checked shape by shape; the
clock nets that it held keep their wires, and each clock net whose pins did not move keeps the base's.
Run as: OUT=build/pce_top_rev_b BASE=build/pce_top CURRENT=db NEXT=db openroad -python -exit
eco/rev_b_repair_splice.py
"""
import os
import sys

Not in the build: a stage of the held-clock route of revision B, which make route-rev-b runs at commit 1ad8758 and
which did not close (runs/r19 record).

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from clock_wires import clock_network, copy_vias, copy_wire, wire_shapes  # noqa: E402

out = os.environ["OUT"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


base_db, base = load(os.path.join(os.environ["BASE"], "final.odb"))
routed_db, routed = load(os.path.join(out, "repair_signal.odb"))
db, block = load(os.environ["CURRENT"])
copy_vias(base, block)
copy_vias(routed, block)

# Every net that the router took (all but the clock nets that it held) gets the router's wires; the marked nets
# had none, and the router may also have moved other signal wires beside them.
_, connections = clock_network(block)
marked = set(open(os.path.join(out, "repair_nets.txt")).read().split())
shapes = 0
copied = 0
changed = 0
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or (name in connections and name not in marked):
        continue
    source = routed.findNet(name)
    if source is None or source.isSpecial():
        sys.exit(f"rev_b_repair_splice: net {name} is not a plain net of the router's database")
    if source.getWire() is None:
        if name in marked:
            sys.exit(f"rev_b_repair_splice: marked net {name} was not routed")
        continue
    before = wire_shapes(net)
    copy_wire(source, net)
    after = wire_shapes(net)
    if after != wire_shapes(source):
        sys.exit(f"rev_b_repair_splice: net {name} differs from the router's wires after the copy")
    copied += 1
    if after != before:
        changed += 1
        shapes += len(after)

kept = 0
for name in connections:
    if name in marked:
        continue
    if wire_shapes(block.findNet(name)) == wire_shapes(base.findNet(name)):
        kept += 1
odb.write_db(db, os.environ["NEXT"])
line = (f"router's wires of {copied} nets put in, each equal shape by shape; {changed} of them new "
        f"({len(marked)} marked, {shapes} shapes); {kept} of {len(connections)} clock nets with the base's wires")
with open(os.path.join(out, "repair.rpt"), "a") as report:
    report.write(line + "\n")
print(line)

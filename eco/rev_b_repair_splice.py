"""Revision B's route repair, last step of a round: the router's new wires of the nets that the round routed
(the names in repair_guides.txt) put into the current database, each checked shape by shape; every other net
keeps its wires, and each clock net whose pins did not move keeps the base's.
Run as: OUT=build/pce_top_rev_b BASE=build/pce_top CURRENT=db NEXT=db openroad -python -exit
eco/rev_b_repair_splice.py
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
routed_db, routed = load(os.path.join(out, "repair_signal.odb"))
db, block = load(os.environ["CURRENT"])
copy_vias(base, block)
copy_vias(routed, block)

names = [line.strip() for line in open(os.path.join(out, "repair_guides.txt"))
         if line.strip() and line.strip() not in "()" and len(line.split()) == 1]
shapes = 0
for name in names:
    net = block.findNet(name)
    source = routed.findNet(name)
    if net is None or source is None or source.isSpecial() or source.getWire() is None:
        sys.exit(f"rev_b_repair_splice: net {name} was not routed")
    copy_wire(source, net)
    if wire_shapes(net) != wire_shapes(source):
        sys.exit(f"rev_b_repair_splice: net {name} differs from the router's wires after the copy")
    shapes += len(wire_shapes(net))

_, connections = clock_network(block)
kept = 0
for name in connections:
    if name in names:
        continue
    if wire_shapes(block.findNet(name)) == wire_shapes(base.findNet(name)):
        kept += 1
odb.write_db(db, os.environ["NEXT"])
line = (f"router's wires of {len(names)} nets ({shapes} shapes) put in, each equal shape by shape; "
        f"{kept} of {len(connections)} clock nets with the base's wires")
with open(os.path.join(out, "repair.rpt"), "a") as report:
    report.write(line + "\n")
print(line)

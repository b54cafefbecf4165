"""Clock network and wire geometry of a top's database, shared by revision B's route stages and its ECO check."""
import odb

CLOCK_PORTS = ("clk_core", "clk_rec")


# clock network from each clock port: its cells (buffers, inverters, gates) with place, and every net's pins
def clock_network(block, ports=CLOCK_PORTS):
    network_cells = {}
    connections = {}
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise ValueError(f"no net on clock port {port}")
        nets = [bterm.getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            pins = []
            for iterm in net.getITerms():
                inst = iterm.getInst()
                pins.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                if not iterm.isInputSignal():
                    continue
                master = inst.getMaster()
                if master.isBlock() or (master.isSequential() and not master.getName().startswith("ICG")):
                    continue
                network_cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        nets.append(output.getNet())
            connections[net.getName()] = sorted(pins)
    return network_cells, connections


def rule_name(path):
    rule = path.rule
    return rule.getName() if rule is not None else ""


# every segment and via of a net's wire, with the non-default rule of its path, in a sorted tuple
def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return ()
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        rule = rule_name(path)
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                shapes.append(("via", via.getName(), *item.getViaXY(), rule))
            else:
                shapes.append((item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax(), rule))
    return tuple(sorted(shapes))


# the block vias of one database that another of the same technology lacks
def copy_vias(source_block, target_block):
    for via in source_block.getVias():
        if target_block.findVia(via.getName()) is None:
            odb.dbVia_copy(target_block, via)


# wire of a net copied from a net of the same name in another database, whose block vias the target holds
def copy_wire(source_net, target_net):
    wire = target_net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    source = source_net.getWire()
    if source is None:
        return
    wire = odb.dbWire_create(target_net)
    wire.append(source)

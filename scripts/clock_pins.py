"""Pin shapes of a top's database, shared by revision B's route repair and its ECO check."""


# the shapes of an instance pin: its instance's place and orientation and each layer and box of its master pin,
# which a swap of flavour keeps and a move or a resize to another layout changes
def pin_shapes(iterm):
    if iterm is None:
        return ()
    inst = iterm.getInst()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            shapes.append((layer.getName() if layer is not None else "", box.xMin(), box.yMin(), box.xMax(),
                           box.yMax()))
    return (tuple(inst.getLocation()), str(inst.getOrient()), tuple(sorted(shapes)))

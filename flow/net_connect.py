import odb


def wire_shapes(wire, patches=()):
    """The metal of a wire as groups of (layer name, box) that are one piece
    by construction: a segment alone, or the boxes of one via. A box is a
    tuple (x1, y1, x2, y2)."""
    groups = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                bbox = via.getBBox()
                x = item.xMin() - bbox.xMin()
                y = item.yMin() - bbox.yMin()
                groups.append([(box.getTechLayer().getName(),
                                (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                               for box in via.getBoxes()])
            else:
                groups.append([(item.getTechLayer().getName(), (item.xMin(), item.yMin(), item.xMax(), item.yMax()))])
    groups.extend([patch] for patch in patches)
    return groups


def pin_shapes(net):
    """Each pin of the net as (name, [(layer name, box)])."""
    pins = []
    for iterm in net.getITerms():
        pins.append((iterm.getName(), [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                                       for layer, rect in iterm.getGeometries()]))
    for bterm in net.getBTerms():
        pins.append((bterm.getName(), [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                                       for bpin in bterm.getBPins() for box in bpin.getBoxes()]))
    return pins


def pieces(net, patches=()):
    """The net's metal and pins joined where shapes on one layer touch or
    overlap. Returns the pins of each piece that holds a pin, and the number
    of pieces of wire that reach no pin."""
    wire = net.getWire()
    groups = wire_shapes(wire, patches) if wire is not None else []
    pins = pin_shapes(net)
    nodes = [shapes for shapes in groups] + [shapes for _, shapes in pins]
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = {}
    for index, shapes in enumerate(nodes):
        for layer, rect in shapes:
            by_layer.setdefault(layer, []).append((rect, index))
    for shapes in by_layer.values():
        shapes.sort(key=lambda item: item[0][0])
        for position, (box, index) in enumerate(shapes):
            for other, other_index in shapes[position + 1:]:
                if other[0] > box[2]:
                    break
                if other[1] <= box[3] and box[1] <= other[3]:
                    parent[root(index)] = root(other_index)

    pin_pieces = {}
    for offset, (name, _) in enumerate(pins):
        pin_pieces.setdefault(root(len(groups) + offset), []).append(name)
    dangling = {root(index) for index in range(len(groups))} - set(pin_pieces)
    return list(pin_pieces.values()), len(dangling)


def layer_use(wire, patches=()):
    """Length of segments (um, with their extensions) by layer and vias by cut
    layer."""
    use = {}
    for group in wire_shapes(wire, patches):
        if len(group) == 1:
            layer, (x1, y1, x2, y2) = group[0]
            use[layer] = use.get(layer, 0) + max(x2 - x1, y2 - y1)
        else:
            cut = [layer for layer, _ in group if layer.startswith("V")]
            name = cut[0] if cut else "via"
            use[name] = use.get(name, 0) + 1
    return use


# Standalone: openroad -python flow/net_connect.py DATABASE NETS, which checks
# the listed nets of a routed database without their patches.
if __name__ == "__main__":
    import sys

    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    with open(sys.argv[2]) as listing:
        names = [line.strip() for line in listing if line.strip()]
    problems = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            print(f"net_connect: the database has no net {name}")
            problems += 1
            continue
        groups, loose = pieces(net)
        if len(groups) > 1 or loose:
            print(f"net_connect: {name}: {len(groups)} pieces with pins, {loose} without")
            problems += 1
    print(f"net_connect: {len(names)} nets, {problems} open or with loose metal")
    if problems:
        print("CHECK FAILED net_connect")
        sys.exit(1)

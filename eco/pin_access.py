# Pin access held to the base's vias

import odb


def um(value):
    return value / 1000.0


def outside(box, window):
    """The parts of a box that lie outside a window"""
    x1, y1, x2, y2 = box
    wx1, wy1, wx2, wy2 = window
    if wx1 >= x2 or wx2 <= x1 or wy1 >= y2 or wy2 <= y1:
        return [box]
    parts = []
    if x1 < wx1:
        parts.append((x1, y1, wx1, y2))
    if wx2 < x2:
        parts.append((wx2, y1, x2, y2))
    left, right = max(x1, wx1), min(x2, wx2)
    if y1 < wy1:
        parts.append((left, y1, right, wy1))
    if wy2 < y2:
        parts.append((left, wy2, right, y2))
    return parts


def via_centres(shapes, iterm, via_name="VIA12"):
    """Centres of the vias of a wire snapshot that land on one of a pin's M1 boxes"""
    boxes = [geometry for layer, geometry in iterm.getGeometries() if layer.getName() == "M1"]
    centres = set()
    for shape in shapes:
        if shape[0] != via_name:
            continue
        x, y = (shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2
        if any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() for box in boxes):
            centres.add((x, y))
    return sorted(centres)


def hold_access(block, pins, log):
    """Cover each pin's M1 with V1 blockage, leaving a window at each of its base vias.

    The detailed router lands a rerouted net on whichever access point of a pin it reaches first,
    and a new access point changes M1 and V1 in a metal-only respin. A window reaches one cut
    width and one cut spacing from the via's centre, so the only legal cut inside it is the
    base's own. pins holds (dbITerm, base via centres) pairs, and a pin without a base via is
    left free. A pin that the cell also draws on M2 can still be reached there, without a via.
    """
    cut = block.getDataBase().getTech().findLayer("V1")
    reach = cut.getWidth() // 2 + cut.getSpacing()
    blockages = []
    for iterm, centres in pins:
        if not centres:
            continue
        pieces = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for layer, box in iterm.getGeometries() if layer.getName() == "M1"]
        for x, y in centres:
            window = (x - reach, y - reach, x + reach, y + reach)
            pieces = [part for piece in pieces for part in outside(piece, window)]
        pieces = [piece for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1]]
        for piece in pieces:
            blockages.append(odb.dbObstruction_create(block, cut, *piece))
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        spots = " ".join(f"({um(x):.3f} {um(y):.3f})" for x, y in centres)
        log(f"{name} held to its base via at {spots}, {len(pieces)} V1 blockages")
    return blockages


def release_access(blockages):
    """Remove the blockages once the router has run"""
    for blockage in blockages:
        odb.dbObstruction_destroy(blockage)


def draws_m2(iterm):
    return any(layer.getName() == "M2" for layer, box in iterm.getGeometries())


def via_pad(base_shapes, x, y):
    """The base's M2 under a via, as the via's enclosure widened by the base's own patch there, or
    a pad of minimum length where the base ran a longer wire through the via"""
    enclosure = (x - 14, y - 9, x + 14, y + 9)
    patches = [shape for shape in base_shapes if shape[0] == "M2" and shape[3] - shape[1] <= 40
               and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]
    if patches:
        patch = patches[0]
        return (min(patch[1], enclosure[0]), enclosure[1], max(patch[3], enclosure[2]), enclosure[3])
    return (x - 19, y - 9, x + 19, y + 9)


def hold_vias(block, pins, base_shapes, log):
    """Keep the base's via on each pin that the cell also draws on M2, as fixed special wiring of the
    pin's net while the router runs, since the router reaches such a pin on its M2 and leaves V1
    without the base's cut. Returns the held wiring for keep_vias."""
    tech = block.getDataBase().getTech()
    via = tech.findVia("VIA12")
    m2 = tech.findLayer("M2")
    held = []
    for iterm, centres in pins:
        if not centres or not draws_m2(iterm):
            continue
        net = iterm.getNet()
        wiring = odb.dbSWire.create(net, "FIXED")
        pads = []
        for x, y in centres:
            pad = via_pad(base_shapes, x, y)
            odb.dbSBox.create(wiring, via, x, y, "NONE")
            odb.dbSBox.create(wiring, m2, *pad, "NONE")
            pads.append(((x, y), pad))
        held.append((net, wiring, pads))
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        log(f"{name} draws M2, so its base via is held on {net.getName()} "
            + " ".join(f"at ({um(x):.3f} {um(y):.3f}) with M2 {pad}" for (x, y), pad in pads))
    return held


def via_points(net):
    """Name and centre of each via of a net's wire"""
    points = []
    wire = net.getWire()
    if wire is None:
        return points
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                points.append((via.getName(), (shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2))
    return points


def keep_vias(block, held, log):
    """Add each held via and its M2 pad to its net's routed wire"""
    tech = block.getDataBase().getTech()
    m1 = tech.findLayer("M1")
    m2 = tech.findLayer("M2")
    via = tech.findVia("VIA12")
    for net, wiring, pads in held:
        odb.dbSWire.destroy(wiring)

        # Skip a via that the router placed on the same spot, since two equal cuts read as a short
        routed = {(centre_x, centre_y) for name, centre_x, centre_y in via_points(net) if name == via.getName()}
        pads = [item for item in pads if item[0] not in routed]
        if not pads:
            log(f"{net.getName()} has the base vias in its routed wire already")
            continue
        encoder = odb.dbWireEncoder()
        if net.getWire() is None:
            encoder.begin(odb.dbWire.create(net))
        else:
            encoder.append(net.getWire())
        for (x, y), pad in pads:
            encoder.newPath(m1, "ROUTED")
            encoder.addPoint(x, y)
            encoder.addTechVia(via)
            encoder.newPath(m2, "ROUTED")
            encoder.addPoint(x, y)
            encoder.addRect(pad[0] - x, pad[1] - y, pad[2] - x, pad[3] - y)
        encoder.end()
        log(f"{net.getName()} keeps {len(pads)} base vias in its wire")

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

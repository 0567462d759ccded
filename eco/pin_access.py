# Pin access held to the base's vias

import os
import re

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


def track_run(base_shapes, x, y, foreign):
    """The base's M2 run through a via on its track, as (left, right): every M2 wire and M2 via
    enclosure of the snapshot on that track that joins the via's own enclosure, cut back to the M2
    end-to-end spacing (31 nm) from each span that another net holds on the track"""
    pieces = []
    for shape in base_shapes:
        if shape[0] == "M2" and shape[2] <= y <= shape[4]:
            pieces.append((shape[1], shape[3]))
        elif shape[0] in ("VIA12", "VIA23") and (shape[2] + shape[4]) // 2 == y:
            centre = (shape[1] + shape[3]) // 2
            pieces.append((centre - 14, centre + 14))
    left, right = x - 14, x + 14
    grown = True
    while grown:
        grown = False
        for low, high in pieces:
            if low <= right and high >= left and (low < left or high > right):
                left, right = min(left, low), max(right, high)
                grown = True
    for low, high in foreign:
        if high <= x - 14:
            left = max(left, high + 31)
        elif low >= x + 14:
            right = min(right, low - 31)
    return min(left, x - 14), max(right, x + 14)


def foreign_spans(pins, net, y):
    """Spans on the M2 track at y that belong to other nets in the respin: the base via spots of
    their pins and the M2 that their cells draw"""
    spans = []
    for iterm, centres in pins:
        if iterm.getNet() == net:
            continue
        spans += [(cx - 14, cx + 14) for cx, cy in centres if cy == y]
        spans += [(box.xMin(), box.xMax()) for layer, box in iterm.getGeometries()
                  if layer.getName() == "M2" and box.yMin() - 9 < y < box.yMax() + 9]
    return spans


def pad_choices(base_shapes, x, y, foreign):
    """M2 pads to try at a held via, in order: the pad held while the router ran, then the base's run
    on the track from the via's enclosure to the left, to the right and both ways"""
    left, right = track_run(base_shapes, x, y, foreign)
    spans = [via_pad(base_shapes, x, y)[0::2], (left, x + 14), (x - 14, right), (left, right)]
    choices = []
    for low, high in spans:
        if (low, y - 9, high, y + 9) not in choices:
            choices.append((low, y - 9, high, y + 9))
    return choices


def hold_vias(block, pins, base_shapes, log):
    """Keep the base's via on each pin that the cell also draws on M2, as fixed special wiring of the
    pin's net while the router runs, since the router reaches such a pin on its M2 and leaves V1
    without the base's cut. Returns the held wiring and the pads to try for keep_vias."""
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
            choices = pad_choices(base_shapes, x, y, foreign_spans(pins, net, y))
            odb.dbSBox.create(wiring, via, x, y, "NONE")
            odb.dbSBox.create(wiring, m2, *choices[0], "NONE")
            pads.append(((x, y), choices))
        held.append((net, wiring, pads))
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        log(f"{name} draws M2, so its base via is held on {net.getName()} "
            + " ".join(f"at ({um(x):.3f} {um(y):.3f}) with M2 {choices[0]}" for (x, y), choices in pads))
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


def add_via_pad(net, x, y, pad):
    tech = net.getBlock().getDataBase().getTech()
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire.create(net))
    else:
        encoder.append(net.getWire())
    encoder.newPath(tech.findLayer("M1"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(tech.findVia("VIA12"))
    encoder.newPath(tech.findLayer("M2"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(pad[0] - x, pad[1] - y, pad[2] - x, pad[3] - y)
    encoder.end()


def router_markers(design, report):
    """A function that runs the detailed router's checker once in a box and returns every marker, as
    (kind, nets, layer, box in database units). The checker keeps the design that it read at its
    first call, so one session can ask only once. A report that is missing or unread raises."""
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    def markers(box):
        if os.path.exists(report):
            os.remove(report)
        design.evalTclString(f"drt::check_drc -box {{{' '.join(str(value) for value in box)}}} "
                             f"-output_file {report} -marker_name pad_check")
        category = block.findMarkerCategory("pad_check")
        count = category.getMarkerCount() if category is not None else 0
        if category is not None:
            odb.dbMarkerCategory.destroy(category)
        listed = []
        kind = None
        sources = []
        with open(report) as handle:
            for line in handle:
                text = line.strip()
                corners = re.match(r"bbox = \(([\d.-]+), ([\d.-]+)\) - \(([\d.-]+), ([\d.-]+)\) on Layer (\S+)$", text)
                if text.startswith("violation type:"):
                    kind = text.split(":", 1)[1].strip()
                elif text.startswith("srcs:"):
                    sources = [part.split(":", 1)[-1].replace("\\", "") for part in text.split()[1:]]
                elif corners and kind is not None:
                    values = tuple(round(float(value) * units) for value in corners.groups()[:4])
                    listed.append((kind, sources, corners.group(5), values))
                    kind = None
                    sources = []
                elif text:
                    raise RuntimeError(f"unread line in {report}: {text}")
        if len(listed) != count:
            raise RuntimeError(f"{report} lists {len(listed)} markers, the check counted {count}")
        return listed

    return markers


def keep_vias(block, held, log, markers):
    """Add each held via and an M2 pad to its net's routed wire, and return the vias that no pad
    fits.

    The router never checks the held wiring against the wires of other nets, so a pad can leave a
    line end where the base had a continuous wire, against a neighbour that the router did not
    move, or lie across a wire that the router laid. Every pad to try is laid with its via on a
    scratch net of its own, markers(box) runs the router's checker once over them, and each via
    keeps the first pad that meets no net but its own."""
    via = block.getDataBase().getTech().findVia("VIA12")
    trials = []
    for net, wiring, pads in held:
        odb.dbSWire.destroy(wiring)

        # Leave a via that the router placed on the same spot, since two equal cuts read as a short
        routed = {(centre_x, centre_y) for name, centre_x, centre_y in via_points(net) if name == via.getName()}
        for (x, y), choices in pads:
            if (x, y) in routed:
                log(f"{net.getName()} has the base via at ({um(x):.3f} {um(y):.3f}) in its routed wire already")
                continue
            scratch = []
            for pad in choices:
                trial = odb.dbNet_create(block, f"{net.getName()}_pad_{len(trials)}_{len(scratch)}")
                add_via_pad(trial, x, y, pad)
                scratch.append(trial)
            trials.append((net, (x, y), choices, scratch))
    if not trials:
        return []

    # Check every pad at once. A marker between a scratch net, its own net and the other tries at the
    # same via names one net in the end, so only the other nets count.
    boxes = [pad for net, spot, choices, scratch in trials for pad in choices]
    found = markers((min(box[0] for box in boxes) - 1000, min(box[1] for box in boxes) - 1000,
                     max(box[2] for box in boxes) + 1000, max(box[3] for box in boxes) + 1000))
    misses = []
    for net, (x, y), choices, scratch in trials:
        own = {net.getName()} | {trial.getName() for trial in scratch}
        kept = None
        for pad, trial in zip(choices, scratch):
            meets = [(kind, nets, layer) for kind, nets, layer, box in found if trial.getName() in nets
                     and not set(nets) <= own]
            if not meets:
                kept = pad
                break
            log(f"{net.getName()}: M2 {pad} at ({um(x):.3f} {um(y):.3f}) meets "
                + "; ".join(f"{kind} on {layer} with {' '.join(sorted(set(nets) - own))}" for kind, nets, layer in meets))
        if kept is None:
            misses.append(f"no M2 pad fits the base via of {net.getName()} at ({um(x):.3f} {um(y):.3f})")
            kept = choices[0]
        for trial in scratch:
            odb.dbNet_destroy(trial)
        add_via_pad(net, x, y, kept)
        log(f"{net.getName()} keeps its base via at ({um(x):.3f} {um(y):.3f}) with M2 {kept}")
    return misses

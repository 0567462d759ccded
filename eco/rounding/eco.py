# Lane rounding ECO

import json
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "eco"))
import hold_check  # noqa: E402
import pin_access  # noqa: E402

GATE_LIMIT = 30
SIDES = ("i", "q")


def log(text):
    print(f"ECO: {text}", flush=True)


def um(value):
    return value / 1000.0


def where(x, y):
    return f"({um(x):.3f} {um(y):.3f})"


def inside(box, x, y):
    return box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()


def wire_shapes(net):
    """Every shape of a net's wire as (layer or via, box), vias by name"""
    shapes = set()
    wire = net.getWire()
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                name = via.getName()
            else:
                name = shape.getTechLayer().getName()
            shapes.add((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def wire_snapshot(block):
    return {net.getName(): wire_shapes(net) for net in block.getNets()
            if not net.isSpecial() and net.getWire() is not None}


def placement_snapshot(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient())
            for inst in block.getInsts()}


def pin_snapshot(block, prefix):
    return {inst.getName(): tuple((iterm.getMTerm().getName(), iterm.getNet().getName() if iterm.getNet() else "")
                                  for iterm in inst.getITerms())
            for inst in block.getInsts() if inst.getName().startswith(prefix)}


def def_routes(def_path, names):
    """The routed elements of some nets, read from the DEF written beside the database"""
    wanted = {f"- {name} " for name in names}
    routes = {}
    current = None
    with open(def_path) as source:
        for line in source:
            stripped = line.strip()
            if stripped.startswith("- "):
                key = next((name for name in wanted if stripped.startswith(name)), None)
                current = key[2:-1] if key else None
                if current:
                    routes[current] = []
                continue
            if current is None:
                continue
            match = re.match(r"[+]?\s*(?:ROUTED|NEW)\s+(\S+)\s+(.*?)\s*;?$", stripped)
            if match:
                routes[current].append((match.group(1), match.group(2)))
            if stripped.endswith(";"):
                current = None
    return routes


def parse_element(layer, text):
    """Points, via and patch of one DEF routing element"""
    points = []
    x = y = None
    for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text.split("RECT")[0]):
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", text.split("RECT")[0].strip())
    rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", text)
    return {"layer": layer, "points": points, "via": via.group(1) if via else None,
            "rect": tuple(int(value) for value in rect.groups()) if rect else None}


def pin_vias(elements, box):
    """Centres of the VIA12 vias that land inside a pin's box"""
    return [element["points"][0] for element in elements
            if element["via"] == "VIA12" and inside(box, *element["points"][0])]


def tie_stub(elements, point, carry_boxes):
    """The base's M2 at the tie pin's via: its patch, or its whole segment unless that runs over a
    carry-in pin. A segment cut short leaves a new line end, which broke M2 corner spacing."""
    x, y = point
    for element in elements:
        if element["layer"] == "M2" and element["rect"] and element["points"][0] == point:
            return {"rect": element["rect"]}
    for element in elements:
        if element["layer"] != "M2" or element["via"] or len(element["points"]) < 2:
            continue
        (x0, y0), (x1, y1) = element["points"][:2]
        if (x0, y0) == point or (x1, y1) == point:
            far = (x1, y1) if (x0, y0) == point else (x0, y0)
            if not any(inside(box, *far) for box in carry_boxes):
                return {"segment": far}
            step = 36
            return {"segment": (x + step * ((far[0] > x) - (far[0] < x)), y + step * ((far[1] > y) - (far[1] < y)))}
    return {}


def stub_boxes(point, stub):
    """Absolute M2 boxes of a tie stub, 18 nm wide like the kit's M2"""
    x, y = point
    if "rect" in stub:
        dx1, dy1, dx2, dy2 = stub["rect"]
        return [(x + dx1, y + dy1, x + dx2, y + dy2)]
    if "segment" in stub:
        ex, ey = stub["segment"]
        return [(min(x, ex) - 9, min(y, ey) - 9, max(x, ex) + 9, max(y, ey) + 9)]
    return []


def insert_delay_pair(block, insertion, used, number):
    """Put two free spare inverters in series ahead of a hold endpoint"""
    inst_name, pin_name = insertion["endpoint"].rsplit("/", 1)
    endpoint = block.findInst(inst_name).findITerm(pin_name)
    location = endpoint.getBBox()
    free = []
    for inst in block.getInsts():
        if not re.match(r"spare_.*_invx1$", inst.getName()) or inst.getName() in used:
            continue
        net = inst.findITerm("A").getNet()
        if net is None or not net.getName().endswith("_tie_lo"):
            continue
        x, y = inst.getLocation()
        free.append((abs(x - location.xMin()) + abs(y - location.yMin()), inst))
    free.sort(key=lambda item: item[0])
    if len(free) < 2:
        raise RuntimeError(f"fewer than two free spare inverters for {insertion['endpoint']}")
    first, second = free[0][1], free[1][1]
    data_net = endpoint.getNet()
    middle = odb.dbNet.create(block, f"eco_hold_{number}_middle")
    delayed = odb.dbNet.create(block, f"eco_hold_{number}_delayed")
    # Lift each spare's dont_touch for the rewiring only, since odb refuses to disconnect its pins
    for inst, input_net, output_net in ((first, data_net, middle), (second, middle, delayed)):
        inst.setDoNotTouch(False)
        inst.findITerm("A").disconnect()
        inst.findITerm("A").connect(input_net)
        inst.findITerm("Y").connect(output_net)
        inst.setDoNotTouch(True)
        used.add(inst.getName())
    endpoint.disconnect()
    endpoint.connect(delayed)
    log(f"hold delay {first.getName()} and {second.getName()} ahead of {insertion['endpoint']}")
    return [data_net, middle, delayed]


# Open the base as the flow's later stages do
base_db = Path(os.environ["BASE_DB"]).resolve()
out_dir = Path(os.environ["OUT_DIR"]).resolve()
out_dir.mkdir(parents=True, exist_ok=True)
os.environ["BUILD_DIR"] = str(base_db.parent)
os.environ.setdefault("LEVEL", "ifd_lane")
os.environ.setdefault("SDC_FILE", str(ROOT / "constraints/ifd_lane_func.sdc"))
tech = Tech()
design = Design(tech)
design.evalTclString(f"set input_db {base_db.name}")
design.evalTclString(f"source {ROOT}/flow/setup_corners.tcl")
block = design.getBlock()
db_tech = tech.getDB().getTech()
m1 = db_tech.findLayer("M1")
m2 = db_tech.findLayer("M2")
via12 = db_tech.findVia("VIA12")
clearance = m2.getSpacing()
log(f"read {base_db}")

# Check the hold plan with the sign-off timer before anything is applied
plan_path = Path(os.environ.get("HOLD_PLAN", ROOT / "eco/rounding/hold_plan.json"))
plan = json.loads(plan_path.read_text())
kept, dropped = hold_check.check_insertions(
    plan, base_db.with_suffix(".v"), base_db.with_suffix(".spef"), "ifd_lane", out_dir / "hold_check")

# Find the ties, their carry-in pins and the guard nets
base_def = base_db.with_suffix(".def")
changes = {}
for side in SIDES:
    tie = block.findInst(f"u_round_tie_{side}")
    guard_net = block.findNet(f"est_guard_{side}")
    if tie is None or guard_net is None:
        sys.exit(f"ECO: u_round_tie_{side} or est_guard_{side} is missing from {base_db}")
    tie_net = tie.findITerm("L").getNet()
    carry_pins = [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]
    if not carry_pins:
        sys.exit(f"ECO: {tie_net.getName()} drives no carry-in pin, so {base_db} already has the change")
    driver = [iterm for iterm in guard_net.getITerms() if iterm.isOutputSignal()][0]
    changes[side] = {"tie": tie, "tie_net": tie_net, "guard_net": guard_net, "carry_pins": carry_pins,
                     "driver": driver}
    log(f"{tie_net.getName()} drives {len(carry_pins)} carry-in pins, {guard_net.getName()} is driven by "
        f"{driver.getInst().getName()}/{driver.getMTerm().getName()}")
    if guard_net.getWire() is None:
        log(f"{guard_net.getName()} has no wire in the base, so its driver gets a new VIA12 here")

# Read the base's vias on the tie and carry-in pins
routes = def_routes(base_def, [change["tie_net"].getName() for change in changes.values()])
for side, change in changes.items():
    elements = [parse_element(layer, text) for layer, text in routes.get(change["tie_net"].getName(), [])]
    tie_vias = pin_vias(elements, change["tie"].findITerm("L").getBBox())
    if len(tie_vias) != 1:
        sys.exit(f"ECO: expected one VIA12 on {change['tie'].getName()}/L in {base_def}, found {len(tie_vias)}")
    change["tie_via"] = tie_vias[0]
    change["tie_stub"] = tie_stub(elements, tie_vias[0], [iterm.getBBox() for iterm in change["carry_pins"]])
    change["access"] = {}
    for iterm in change["carry_pins"]:
        vias = pin_vias(elements, iterm.getBBox())
        change["access"][f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"] = vias
    log(f"{change['tie'].getName()}/L keeps its VIA12 at {where(*tie_vias[0])}, stub {change['tie_stub']}")

# Snapshot the base
placement_before = placement_snapshot(block)
spares_before = pin_snapshot(block, "spare_")
log("reading the wires of every signal net")
wires_before = wire_snapshot(block)

# Start the incremental global route on the extracted tree
design.evalTclString("set ::clock_tree_built 1; read_sdc $sdc_file; set_propagated_clock [all_clocks]")
design.evalTclString("global_route -start_incremental")

# Apply the hold insertions that the timer confirmed
touched = []
used_spares = set()
for number, insertion in enumerate(kept):
    touched += insert_delay_pair(block, insertion, used_spares, number)

# Move each carry-in pin from its tie net to the guard net
for side, change in changes.items():
    for iterm in change["carry_pins"]:
        iterm.disconnect()
        iterm.connect(change["guard_net"])
        log(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} moved to {change['guard_net'].getName()}")
    touched += [change["tie_net"], change["guard_net"]]

# Hold each tie pin's via and M2 as special wiring while the router runs, because the detailed
# router drops the wire of a net with one pin and would route other nets over the spot
for change in changes.values():
    odb.dbWire.destroy(change["tie_net"].getWire())
    change["tie_net"].setSpecial()
    held = odb.dbSWire.create(change["tie_net"], "FIXED")
    x, y = change["tie_via"]
    odb.dbSBox.create(held, via12, x, y, "NONE")
    for box in stub_boxes(change["tie_via"], change["tie_stub"]):
        odb.dbSBox.create(held, m2, *box, "NONE")
    change["held"] = held

# Leave any guard wire of the base in place, so that a stub on the driver keeps its via
for change in changes.values():
    if change["guard_net"].getWire() is not None:
        log(f"{change['guard_net'].getName()} keeps its base wire")

# Hold every pin of the guard nets to the via that it had in the base, on either net
base_shapes = set().union(*(wires_before.get(change[kind].getName(), set())
                            for change in changes.values() for kind in ("guard_net", "tie_net")))
access_pins = [(iterm, pin_access.via_centres(base_shapes, iterm))
               for change in changes.values() for iterm in change["guard_net"].getITerms()]
blockages = pin_access.hold_access(block, access_pins, log)
held_vias = pin_access.hold_vias(block, access_pins, base_shapes, log)

# Route the changed nets
design.evalTclString("global_route -end_incremental")
design.evalTclString(f"detailed_route -output_drc {out_dir}/route_drc.rpt -verbose 1")
pin_access.release_access(blockages)
pad_misses = pin_access.keep_vias(block, held_vias, log, pin_access.router_markers(design, f"{out_dir}/pad_check.rpt"))
design.evalTclString("global_connect")

# Turn each held tie stub back into an ordinary wire, and check that nothing was routed against it.
# The gap is taken between via boxes, and M2's minimum spacing is the bound.
failures = list(pad_misses)
routed = wire_snapshot(block)
new_shapes = [shape for name, shapes in routed.items() for shape in shapes - wires_before.get(name, set())
              if shape[0] in ("M1", "M2", "VIA12", "VIA23")]
for change in changes.values():
    odb.dbSWire.destroy(change["held"])
    change["tie_net"].clearSpecial()
    x, y = change["tie_via"]
    wire = odb.dbWire.create(change["tie_net"])
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m1, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(via12)
    if "segment" in change["tie_stub"]:
        encoder.addPoint(*change["tie_stub"]["segment"])
    if "rect" in change["tie_stub"]:
        encoder.newPath(m2, "ROUTED")
        encoder.addPoint(x, y)
        encoder.addRect(*change["tie_stub"]["rect"])
    encoder.end()
    gaps = [max(shape[1] - stub[3], stub[1] - shape[3], shape[2] - stub[4], stub[2] - shape[4])
            for stub in wire_shapes(change["tie_net"]) for shape in new_shapes]
    nearest = min(gaps, default=None)
    log(f"{change['tie'].getName()}/L has its VIA12 at {where(x, y)} again, nearest rerouted shape {nearest} nm")
    if nearest is not None and nearest < clearance:
        failures.append(f"{change['tie'].getName()}/L via lies {nearest} nm from a rerouted shape")
design.evalTclString("check_antennas")

# Write the respin's database, DEF and netlist
design.evalTclString(f"write_db {out_dir}/6_final.odb")
design.evalTclString(f"write_def {out_dir}/6_final.def")
design.evalTclString(f"write_verilog -remove_cells {{DECAP* FILLER* TAPCELL*}} {out_dir}/6_final.v")
log(f"wrote {out_dir}/6_final.odb, .def and .v")

# Count the cells that the change took
placement_after = placement_snapshot(block)
added = sorted(set(placement_after) - set(placement_before))
removed = sorted(set(placement_before) - set(placement_after))
altered = sorted(name for name in set(placement_after) & set(placement_before)
                 if placement_after[name] != placement_before[name])
log(f"instances added {len(added)}, removed {len(removed)}, moved or resized {len(altered)}")
spares_after = pin_snapshot(block, "spare_")
rewired = sorted(name for name in spares_before if spares_after[name] != spares_before[name])
log(f"spare gates used {len(rewired)} of at most {GATE_LIMIT}: {' '.join(rewired) or 'none'}")
if len(rewired) > GATE_LIMIT:
    failures.append(f"{len(rewired)} spare gates used")
for name in rewired:
    if "sdfhx1" not in name:
        continue
    clock_before = dict(spares_before[name])["CLK"]
    clock_after = dict(spares_after[name])["CLK"]
    if clock_before != clock_after:
        failures.append(f"spare flop {name} moved from clock leaf {clock_before} to {clock_after}")
log(f"nets with changed pins {len(touched)}: {' '.join(net.getName() for net in touched)}")

# Compare every signal net's wires with the base
wires_after = wire_snapshot(block)
layers = {}
rerouted = []
for name in sorted(set(wires_before) | set(wires_after)):
    before = wires_before.get(name, set())
    after = wires_after.get(name, set())
    if before == after:
        continue
    rerouted.append(name)
    for shape in before ^ after:
        layers[shape[0]] = layers.get(shape[0], 0) + 1
    m1_change = sorted(shape for shape in before ^ after if shape[0] in ("M1", "VIA12"))
    log(f"net {name} rerouted, {len(before)} shapes before, {len(after)} after, M1 and VIA12 changes {len(m1_change)}")
log(f"nets rerouted {len(rerouted)}")
log(f"layers touched (shapes added or removed): {' '.join(f'{layer} {count}' for layer, count in sorted(layers.items()))}")

# Report whether the ties and carry-in pins keep their base vias. The sign-off frozen check judges
# them, so only the respin's own limits on spares stop the script.
for side, change in changes.items():
    tie_name = change["tie_net"].getName()
    x, y = change["tie_via"]
    kept_via = any(shape[0] == "VIA12" and shape[1] < x < shape[3] and shape[2] < y < shape[4]
                   for shape in wires_after.get(tie_name, set()))
    log(f"{change['tie'].getName()}/L {'keeps' if kept_via else 'lost'} its VIA12 at {where(x, y)}")
    guard_shapes = wires_after.get(change["guard_net"].getName(), set())
    for pin, vias in change["access"].items():
        for x, y in vias:
            landed = any(shape[0] == "VIA12" and shape[1] < x < shape[3] and shape[2] < y < shape[4]
                         for shape in guard_shapes)
            log(f"{pin} {'keeps' if landed else 'lost'} its access via at {where(x, y)}")

for failure in failures:
    log(f"FAIL {failure}")
log("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)

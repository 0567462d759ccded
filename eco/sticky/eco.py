# Decision sticky-bit ECO

import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "eco"))
import pin_access  # noqa: E402

GATE_LIMIT = 30
GROUP = os.environ.get("SPARE_GROUP", "spare_status_0")
STATUS_REGISTER = "status\\[28\\]$_SDFF_PP0_"


def log(text):
    print(f"ECO: {text}", flush=True)


def um(value):
    return value / 1000.0


def where(x, y):
    return f"({um(x):.3f} {um(y):.3f})"


def centre(shape):
    return where((shape[1] + shape[3]) // 2, (shape[2] + shape[4]) // 2)


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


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
                                  for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND"))
            for inst in block.getInsts() if inst.getName().startswith(prefix)}


def pin_vias(shapes, iterm):
    """The VIA12 boxes of a wire whose centre lies on a pin"""
    box = iterm.getBBox()
    return sorted(shape for shape in shapes if shape[0] == "VIA12"
                  and box.xMin() <= (shape[1] + shape[3]) // 2 <= box.xMax()
                  and box.yMin() <= (shape[2] + shape[4]) // 2 <= box.yMax())


def pin_reached(shapes, iterm):
    """True when a wire shape on M1 or M2, or a via landing there, touches one of the pin's boxes"""
    reaching = {"M1": ("M1", "VIA12"), "M2": ("M2", "VIA12", "VIA23")}
    for layer, geometry in iterm.getGeometries():
        names = reaching.get(layer.getName(), ())
        for shape in shapes:
            if (shape[0] in names and shape[1] <= geometry.xMax() and geometry.xMin() <= shape[3]
                    and shape[2] <= geometry.yMax() and geometry.yMin() <= shape[4]):
                return True
    return False


def output_pin(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def distance(iterm, location):
    box = iterm.getBBox()
    return abs(box.xCenter() - location[0]) + abs(box.yCenter() - location[1])


def buffer_copies(net):
    """A net and every net behind it through buffers alone, so of the same polarity"""
    copies = [net]
    for copy in copies:
        for iterm in copy.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
                output = output_pin(iterm.getInst()).getNet()
                if output is not None and output not in copies:
                    copies.append(output)
    return copies


# Open the base as the flow's later stages do
base_db = Path(os.environ["BASE_DB"]).resolve()
out_dir = Path(os.environ["OUT_DIR"]).resolve()
out_dir.mkdir(parents=True, exist_ok=True)
os.environ["BUILD_DIR"] = str(base_db.parent)
os.environ.setdefault("LEVEL", "ifd_decision")
os.environ.setdefault("SDC_FILE", str(ROOT / "constraints/ifd_decision_func.sdc"))
tech = Tech()
design = Design(tech)
design.evalTclString(f"set input_db {base_db.name}")
design.evalTclString(f"source {ROOT}/flow/setup_corners.tcl")
block = design.getBlock()
log(f"read {base_db}")
failures = []

# Find the bit 29 buffer and the status register
port = block.findBTerm("stat_word[29]")
if port is None:
    sys.exit(f"ECO: {base_db} has no port stat_word[29]")
bit_buffer = driver(port.getNet()).getInst()
buffer_input = bit_buffer.findITerm("A")
old_tie_net = buffer_input.getNet()
old_tie = driver(old_tie_net).getInst()
log(f"stat_word[29] is driven by {bit_buffer.getName()} ({bit_buffer.getMaster().getName()}), "
    f"its input on {old_tie_net.getName()} from {old_tie.getName()} ({old_tie.getMaster().getName()})")
if not old_tie.getMaster().getName().startswith("TIELO"):
    sys.exit(f"ECO: {pin_name(buffer_input)} is not tied low, so {base_db} already has a change on bit 29")

status = block.findInst(STATUS_REGISTER)
if status is None:
    sys.exit(f"ECO: {base_db} has no register {STATUS_REGISTER}")
status_next = status.findITerm("D").getNet()
log(f"{status.getName()} on {status.findITerm('CLK').getNet().getName()}, D on {status_next.getName()}")

# Find the spare group and check that it stands as the base flow wired it: the group's own links
# made (NOR2 Y to both AO22 A inputs, AO22 Y to the flop's D, QN to NOR2 B and the inverter, the
# inverter to the XOR2), and the inputs that the respin takes still on the group's tie
spares = {kind: block.findInst(f"{GROUP}_{kind}")
          for kind in ("sdfhx1", "nor2x1", "ao22x1", "invx1", "xor2x1", "nand2x1", "tie")}
missing = [kind for kind, inst in spares.items() if inst is None]
if missing:
    sys.exit(f"ECO: spare group {GROUP} lacks {' '.join(missing)} in {base_db}")
group_tie_net = spares["tie"].findITerm("L").getNet()
flop_output_name = spares["sdfhx1"].findITerm("QN").getNet().getName()
expected = {
    "nor2x1": {"A": group_tie_net.getName(), "B": flop_output_name, "Y": "limit_sticky_hold"},
    "ao22x1": {"A1": "limit_sticky_hold", "A2": "limit_sticky_hold", "B1": group_tie_net.getName(),
               "B2": group_tie_net.getName(), "Y": "limit_sticky_next"},
    "sdfhx1": {"D": group_tie_net.getName()},
    "nand2x1": {"A": "limit_sticky_next"},
    "invx1": {"A": flop_output_name, "Y": "limit_sticky"},
    "xor2x1": {"A": "limit_sticky"},
}
for kind, pins in expected.items():
    for pin, net_name in pins.items():
        net = spares[kind].findITerm(pin).getNet()
        if net is None or net.getName() != net_name:
            sys.exit(f"ECO: {spares[kind].getName()}/{pin} is on {net.getName() if net else 'nothing'}, "
                     f"not on {net_name} as the base flow wires the group, so {GROUP} is in use or not provided")
flop = spares["sdfhx1"]
flop_output = flop.findITerm("QN").getNet()
flop_clock = flop.findITerm("CLK").getNet()
log(f"{flop.getName()} on {flop_clock.getName()}, QN on {flop_output.getName()}")

# Check the provisions of the base
if flop_clock != status.findITerm("CLK").getNet():
    failures.append(f"{flop.getName()} is on {flop_clock.getName()}, not on the leaf of {status.getName()}")
if status.findITerm("SI").getNet() != flop_output:
    failures.append(f"{flop.getName()} is not chained directly ahead of {status.getName()}")
if old_tie_net != group_tie_net:
    failures.append(f"{pin_name(buffer_input)} is on {old_tie_net.getName()}, not on a branch of {group_tie_net.getName()}")

# Take the copy of the registered reset nearest the NOR2. Yosys keeps the RTL name on the net of
# the same polarity, and buffers keep it.
reset_net = block.findNet("reset")
if reset_net is None:
    sys.exit(f"ECO: {base_db} has no net reset")
nor_location = spares["nor2x1"].getLocation()
reset_copy = min(buffer_copies(reset_net),
                 key=lambda net: min(distance(iterm, nor_location) for iterm in net.getITerms()))
reset_gap = min(distance(iterm, nor_location) for iterm in reset_copy.getITerms())
log(f"reset copy {reset_copy.getName()} from {driver(reset_copy).getInst().getName()}, "
    f"{um(reset_gap):.1f} um from {spares['nor2x1'].getName()}")

# Snapshot the base
placement_before = placement_snapshot(block)
spares_before = pin_snapshot(block, "spare_")
log("reading the wires of every signal net")
wires_before = wire_snapshot(block)
flag_net = block.findNet("limit_sticky")
changed_nets = [old_tie_net, reset_copy, status_next, flag_net, block.findNet("limit_sticky_next")]
if group_tie_net.getName() != old_tie_net.getName():
    changed_nets.append(group_tie_net)
base_vias = {pin_name(iterm): pin_vias(wires_before.get(net.getName(), set()), iterm)
             for net in changed_nets for iterm in net.getITerms()}

# Check that the base is routed, since the router would route any open net along with the change
unrouted = sorted(net.getName() for net in block.getNets()
                  if not net.isSpecial() and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1)
if unrouted:
    failures.append(f"the base has {len(unrouted)} signal nets with no wire: {' '.join(unrouted[:10])}")
log(f"signal nets with no wire in the base: {len(unrouted)}")

# Start the incremental global route on the extracted tree, with the adjustments of the flow's route.
# An incremental route of the decision once stopped on congestion (GRT-0232), so the end allows
# it and leaves the rest to the detailed router.
design.evalTclString("set ::clock_tree_built 1; read_sdc $sdc_file; set_propagated_clock [all_clocks]")
design.evalTclString("set_global_routing_layer_adjustment M2-M3 0.35")
design.evalTclString("set_global_routing_layer_adjustment M4-$max_layer 0.2")
design.evalTclString("global_route -start_incremental")

# Finish the flag from the spares. The flop keeps the flag itself and its QN the inverse, so
# D = (~reset & ~QN) | D of status[28], which holds ~reset & last_limit. The base already has the
# group's own links; the respin joins the reset copy and the D net of status[28], and the flop's D.
next_net = block.findNet("limit_sticky_next")
wiring = [
    (spares["nor2x1"], {"A": reset_copy}),
    (spares["ao22x1"], {"B1": status_next, "B2": status_next}),
    (spares["sdfhx1"], {"D": next_net}),
]

# Lift each spare's dont_touch for the rewiring only, since odb refuses to disconnect its pins
for inst, pins in wiring:
    touch = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    for pin, net in pins.items():
        iterm = inst.findITerm(pin)
        if iterm.getNet() is not None:
            iterm.disconnect()
        net_touch = net.isDoNotTouch()
        net.setDoNotTouch(False)
        iterm.connect(net)
        net.setDoNotTouch(net_touch)
        log(f"{pin_name(iterm)} on {net.getName()}")
    inst.setDoNotTouch(touch)

# Move the bit 29 buffer from its tie to the flag. The base keeps repair off the flag's net with
# dont_touch, which odb also holds against a new pin, so it is lifted for the move.
buffer_input.disconnect()
flag_net.setDoNotTouch(False)
buffer_input.connect(flag_net)
flag_net.setDoNotTouch(True)
log(f"{pin_name(buffer_input)} moved from {old_tie_net.getName()} to {flag_net.getName()}")

# Cut the tie wire that reached the moved pins. The nets that only gain pins keep their wires. The
# router replaces base pin vias put back on a net as seeds, so none is put back.
tie_nets = list({net.getName(): net for net in (old_tie_net, group_tie_net)}.values())
for net in tie_nets:
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
        log(f"{net.getName()} ripped up, {net.getITermCount() - 1} loads left")

# Hold every pin of the changed nets to the via that it had in the base, on any of them
base_shapes = set().union(*(wires_before.get(net.getName(), set()) for net in changed_nets))
access_pins = [(iterm, pin_access.via_centres(base_shapes, iterm))
               for net in changed_nets for iterm in net.getITerms()]
blockages = pin_access.hold_access(block, access_pins, log)
held_vias = pin_access.hold_vias(block, access_pins, base_shapes, log)

# Route the changed nets
design.evalTclString("global_route -end_incremental -allow_congestion")
design.evalTclString(f"detailed_route -output_drc {out_dir}/route_drc.rpt -verbose 1")
pin_access.release_access(blockages)
failures += pin_access.keep_vias(block, held_vias, log, pin_access.router_markers(design, f"{out_dir}/pad_check.rpt"))
design.evalTclString("global_connect")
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
if added or removed or altered:
    failures.append(f"instances added {added}, removed {removed}, moved or resized {altered}")
spares_after = pin_snapshot(block, "spare_")
# The gates that the flag takes: those rewired now and those that the base wired for it
used = sorted(set(name for name in spares_before if spares_after[name] != spares_before[name])
              | {spares[kind].getName() for kind in expected})
log(f"spare gates used {len(used)} of at most {GATE_LIMIT}: {' '.join(used) or 'none'}")
if len(used) > GATE_LIMIT:
    failures.append(f"{len(used)} spare gates used")
for name in used:
    if not name.endswith("sdfhx1"):
        continue
    for pin in ("CLK", "SE", "SI", "QN"):
        if dict(spares_before[name])[pin] != dict(spares_after[name])[pin]:
            failures.append(f"spare flop {name} moved its {pin} from {dict(spares_before[name])[pin]}")
log(f"nets with changed pins {len(changed_nets)}: {' '.join(net.getName() for net in changed_nets)}")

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

# Check that every pin of a changed net is reached, and report the pin vias against the base.
# The sign-off frozen check judges the vias, so only a pin left open stops the script.
all_vias_before = {shape for shapes in wires_before.values() for shape in shapes if shape[0] == "VIA12"}
all_vias_after = {shape for shapes in wires_after.values() for shape in shapes if shape[0] == "VIA12"}
for net in changed_nets:
    shapes = wires_after.get(net.getName(), set())
    for iterm in net.getITerms():
        name = pin_name(iterm)
        if not pin_reached(shapes, iterm):
            failures.append(f"{name} on {net.getName()} is not reached by its wire")
        vias = pin_vias(shapes, iterm)
        old = base_vias.get(name, [])
        if vias == old:
            state = "keeps its VIA12" if vias else "has no VIA12, as in the base"
        elif not old:
            state = f"new VIA12 at {' '.join(centre(via) for via in vias)}, none in the base"
        else:
            state = (f"VIA12 moved from {' '.join(centre(via) for via in old) or 'nowhere'} "
                     f"to {' '.join(centre(via) for via in vias) or 'nowhere'}")
        log(f"{name} on {net.getName()}: {state}")
log(f"VIA12 anywhere: {len(all_vias_after - all_vias_before)} new, {len(all_vias_before - all_vias_after)} gone")

for failure in failures:
    log(f"FAIL {failure}")
log("FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)

import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

env = os.environ
reports = env["HELD_REPORTS"]
bottom, top = env["HELD_LAYERS"].split()


def fail(message):
    print(f"CHECK FAILED route_held: {message}")
    sys.exit(1)


# Tool commands are evaluated in Tcl, which hands an error back as the
# command's result and raises nothing in Python, so each one goes through
# catch and a failed command stops the session.
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::held_message")
    message = design.evalTclString("set ::held_message")
    if status != "0":
        fail(f"{command.split()[0]} failed: {message}")
    return message


# The Python binding returns no patch offsets from the wire decoder
# (getRect), so patches are read from the DEF that odb writes, in the
# decoder's order, and each is matched to the decoder's own RECT and its
# point.
patch_line = re.compile(r"(?:NEW|ROUTED|FIXED) (\S+)(?: TAPER| TAPERRULE \S+| STYLE \d+)* "
                        r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")


def def_patches(path):
    patches = {}
    inside = False
    name = None
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                for match in patch_line.finditer(line):
                    layer, *numbers = match.groups()
                    patches.setdefault(name, []).append([layer, *map(int, numbers)])
    if not inside:
        fail(f"{path} has no NETS section")
    return patches


def rect_count(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        count += op == odb.dbWireDecoder.RECT
        op = decoder.next()
    return count


tech = Tech()
design = Design(tech)
tcl(f"set_thread_count {env['THREADS']}")

# SCRATCH DESIGN
# The session starts from the DEF. A database would also bring the access
# points and guides kept from the level's own route.
tcl("source $::env(TECH_SETUP)")
tcl("foreach lef $tech(lefs) { read_lef $lef }")
tcl(f"read_def {env['HELD_DEF']}")
block = design.getBlock()

# CHANGED NETS
with open(env["HELD_NETS"]) as listing:
    changed = {line.strip() for line in listing if line.strip()}
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        fail(f"the scratch DEF has no net {name}")
    if net.getWire() is not None or net.isSpecial():
        fail(f"changed net {name} has wires or is special in the scratch DEF")

# HELD NETS
# Every other net becomes special, its wire turned into special wires of the
# same shapes, so that the router neither routes nor moves it and sees it as
# fixed metal of that net. The shapes are given a wire shape type other than
# NONE, which the router would extend by half a width at both ends.
start = time.time()
input_patches = def_patches(env["HELD_DEF"])
held = 0
held_shapes = 0
odd = []
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    box = via.getBBox()
                    odb.dbSBox_create(swire, via, item.xMin() - box.xMin(), item.yMin() - box.yMin(), "COREWIRE")
                else:
                    # The router reads a special box as a path along its
                    # longer side, half an even width from its centre line.
                    if item.getDX() % 2 and item.getDY() % 2:
                        odd.append(net.getName())
                    odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(),
                                      "COREWIRE")
                held_shapes += 1
        patches = input_patches.get(net.getName(), [])
        if len(patches) != rect_count(wire):
            fail(f"{net.getName()} has {rect_count(wire)} patches in the database and {len(patches)} in the DEF")
        for layer, x, y, x1, y1, x2, y2 in patches:
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                odd.append(net.getName())
            odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x + x1, y + y1, x + x2, y + y2,
                              "COREWIRE")
            held_shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
if odd:
    fail(f"{len(odd)} shapes odd in both directions, first on {odd[0]}")
print(f"route_held: {held} nets held as special wiring, {held_shapes} shapes, {time.time() - start:.0f} s")

# FILL
# Fill and decap cells farther than 5 um from every pin of a changed net are
# dropped from the scratch design, which the router loads in every pass. The
# route reaches M1 only at those pins, and pin access groups each run of
# abutting cells, so the cells near them stay.
start = time.time()
dbu = block.getDbUnitsPerMicron()
reach = 5 * dbu
bucket = 10 * dbu
pins = {}
for name in changed:
    net = block.findNet(name)
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        for x in range((box.xMin() - reach) // bucket, (box.xMax() + reach) // bucket + 1):
            for y in range((box.yMin() - reach) // bucket, (box.yMax() + reach) // bucket + 1):
                pins.setdefault((x, y), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
dropped = 0
for inst in list(block.getInsts()):
    if inst.getMaster().getType() != "CORE_SPACER":
        continue
    box = inst.getBBox()
    x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    near = [pin for x in range(x1 // bucket, x2 // bucket + 1) for y in range(y1 // bucket, y2 // bucket + 1)
            for pin in pins.get((x, y), [])]
    if not any(x1 - reach <= px2 and px1 <= x2 + reach and y1 - reach <= py2 and py1 <= y2 + reach
               for px1, py1, px2, py2 in near):
        odb.dbInst_destroy(inst)
        dropped += 1
print(f"route_held: {dropped} fill cells dropped, {time.time() - start:.0f} s")

# GLOBAL ROUTE
# The global router counts the supply nets' wires as obstructions but neither
# their via arrays nor other special nets. Its guides then crossed the M3
# bars of the supply's via arrays, which the detailed router reached in its
# stubborn-tile pass only (6 GB more there, 13.1 GB peak on 60 nets). Every
# held shape and every supply via's metal on the routing layers is therefore
# an obstruction for the global route, taken out before the detailed route.
start = time.time()
db_tech = tech.getDB().getTech()
levels = range(db_tech.findLayer(bottom).getRoutingLevel(), db_tech.findLayer(top).getRoutingLevel() + 1)
obstructions = []
for net in block.getNets():
    if not net.isSpecial():
        continue
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                bbox = via.getBBox()
                x = box.xMin() - bbox.xMin()
                y = box.yMin() - bbox.yMin()
                shapes = [(part.getTechLayer(), part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y)
                          for part in via.getBoxes()]
            elif supply:
                continue
            else:
                shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            for layer, x1, y1, x2, y2 in shapes:
                if layer.getType() == "ROUTING" and layer.getRoutingLevel() in levels:
                    obstructions.append(odb.dbObstruction_create(block, layer, x1, y1, x2, y2))
print(f"route_held: {len(obstructions)} obstructions for the global route, {time.time() - start:.0f} s")

tcl(f"set_routing_layers -signal {bottom}-{top}")
tcl(f"global_route -congestion_report_file {reports}/route_held_congestion.rpt -allow_congestion -verbose")
for obstruction in obstructions:
    odb.dbObstruction_destroy(obstruction)

# DETAILED ROUTE
drc_report = f"{reports}/route_held_drc.rpt"
if os.path.exists(drc_report):
    os.remove(drc_report)
tcl(f"detailed_route -output_drc {drc_report} "
    f"-drc_report_iter_step 1 -droute_end_iter {env['ROUTE_ITERATIONS']} -verbose 1")

# RESULT
if not os.path.exists(drc_report):
    fail(f"the detailed router wrote no report ({drc_report})")
with open(drc_report) as report:
    violations = len(re.findall(r"^violation type:", report.read(), re.M))

# Only the changed nets may come back with regular wires.
for net in block.getNets():
    if net.getName() not in changed and net.getWire() is not None:
        fail(f"held net {net.getName()} got a wire")

# The held shapes are dropped before the routed DEF is written, which then
# holds the changed nets' patches alone.
for net in block.getNets():
    if net.getName() not in changed and net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
        net.destroySWires()
routed_def = env["HELD_WIRES"] + ".def"
tcl(f"write_def {routed_def}")
routed_patches = def_patches(routed_def)

# Each changed net's wire is written as the decoder reads it, for the
# session that holds the input database to encode again.
ops = {odb.dbWireDecoder.PATH: "path", odb.dbWireDecoder.JUNCTION: "junction", odb.dbWireDecoder.SHORT: "short",
       odb.dbWireDecoder.VWIRE: "vwire", odb.dbWireDecoder.POINT: "point", odb.dbWireDecoder.POINT_EXT: "point",
       odb.dbWireDecoder.VIA: "via", odb.dbWireDecoder.TECH_VIA: "tech_via", odb.dbWireDecoder.RECT: "rect",
       odb.dbWireDecoder.ITERM: "iterm", odb.dbWireDecoder.BTERM: "bterm", odb.dbWireDecoder.RULE: "rule"}
wires = {}
unrouted = []
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        unrouted.append(name)
        continue
    patches = list(routed_patches.get(name, []))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    items = []
    layer = None
    point = None
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        kind = ops[op]
        if kind in ("path", "junction", "short", "vwire"):
            layer = decoder.getLayer().getName()
            item = [kind, layer, decoder.getWireType()]
            if kind == "junction":
                item.append(decoder.getJunctionValue())
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
            item = [kind, decoder.getJunctionId(), *point]
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            point = [x, y]
            item = [kind, decoder.getJunctionId(), x, y, ext]
        elif kind in ("tech_via", "via"):
            via = decoder.getTechVia() if kind == "tech_via" else decoder.getVia()
            layer = None
            item = [kind, decoder.getJunctionId(), via.getName()]
        elif kind == "rect":
            if not patches:
                fail(f"{name} has more patches in the database than in the routed DEF")
            patch_layer, x, y, *offsets = patches.pop(0)
            if [x, y] != point or (layer is not None and patch_layer != layer):
                fail(f"{name}: the DEF's patch at {patch_layer} ({x} {y}) is not the decoder's at {layer} {point}")
            item = [kind, *offsets]
        elif kind == "iterm":
            iterm = decoder.getITerm()
            item = [kind, iterm.getInst().getName(), iterm.getMTerm().getName()]
        elif kind == "bterm":
            item = [kind, decoder.getBTerm().getName()]
        else:
            rule = decoder.getRule()
            item = [kind, rule.getNonDefaultRule().getName(), rule.getLayer().getName()]
        items.append(item)
        op = decoder.next()
    if patches:
        fail(f"{name} has {len(patches)} patches in the routed DEF that the decoder did not read")
    wires[name] = {"wire_type": net.getWireType(), "ops": items}

with open(env["HELD_WIRES"], "w") as output:
    json.dump({"violations": violations, "unrouted": unrouted, "wires": wires}, output)
print(f"route_held: {len(wires)} changed nets routed, {len(unrouted)} without a wire, {violations} router violations")

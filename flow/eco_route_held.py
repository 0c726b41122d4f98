import json
import os
import resource
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from openroad import Design, Tech

from net_connect import layer_use, pieces

env = os.environ
level_dir = env["LEVEL_DIR"]
reports = f"{level_dir}/reports"
work = f"{level_dir}/route_held"
os.makedirs(reports, exist_ok=True)
os.makedirs(work, exist_ok=True)
bottom, top = env["HELD_LAYERS"].split()
begin = time.time()


def fail(message):
    print(f"CHECK FAILED route_held: {message}")
    sys.exit(1)


tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
db_tech = block.getTech()
layers = [layer.getName() for layer in db_tech.getLayers()]
for name in (bottom, top):
    if name not in layers or db_tech.findLayer(name).getType() != "ROUTING":
        fail(f"{name} is no routing layer")
top_level = db_tech.findLayer(top).getRoutingLevel()

# CHANGED NETS
# Each must be a signal net with two pins or more and no wire, and every other
# net is held as it is.
with open(env["HELD_NETS"]) as listing:
    names = [line.strip() for line in listing if line.strip()]
if not names or len(set(names)) != len(names):
    fail(f"{env['HELD_NETS']} lists no net, or one net twice")
nets = []
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"the database has no net {name}")
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        fail(f"{name} is a special or supply net")
    if net.getWire() is not None:
        fail(f"{name} still has wires")
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        fail(f"{name} has fewer than two pins")
    nets.append(net)
instances = len(block.getInsts())

# SCRATCH ROUTE
scratch_def = f"{work}/input.def"
wires_path = f"{work}/wires.json"
for path in (scratch_def, wires_path):
    if os.path.exists(path):
        os.remove(path)
odb.write_def(block, scratch_def)
scratch_env = dict(env, HELD_DEF=scratch_def, HELD_WIRES=wires_path, HELD_REPORTS=reports)
openroad = env.get("OPENROAD", "openroad")
start = time.time()
sys.stdout.flush()
scratch = subprocess.run([openroad, "-python", "-no_init", "-no_splash", "-exit",
                          os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_route_scratch.py")],
                         env=scratch_env)
scratch_seconds = time.time() - start
scratch_memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
if scratch.returncode:
    fail(f"the scratch session exited with {scratch.returncode}")
with open(wires_path) as source:
    routed = json.load(source)
if routed["violations"]:
    fail(f"the route ended with {routed['violations']} router violations")
if routed["unrouted"]:
    fail(f"{len(routed['unrouted'])} changed nets got no wire, first {routed['unrouted'][0]}")

# SPLICE
# The changed nets' wires are encoded again into the input database, which
# otherwise stays as it was read.
patches = {}
for net in nets:
    name = net.getName()
    ops = routed["wires"][name]["ops"]
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    point = None
    layer = None
    patches[name] = []
    for index, item in enumerate(ops):
        kind = item[0]
        if kind in ("path", "junction"):
            layer = db_tech.findLayer(item[1])
            rule = None
            if index + 1 < len(ops) and ops[index + 1][0] == "rule":
                ndr = block.findNonDefaultRule(ops[index + 1][1]) or db_tech.findNonDefaultRule(ops[index + 1][1])
                rule = ndr.getLayerRule(db_tech.findLayer(ops[index + 1][2])) if ndr else None
                if rule is None:
                    fail(f"{name}: no rule {ops[index + 1][1]} on {ops[index + 1][2]}")
            start_at = layer if kind == "path" else junctions[item[3]]
            if rule is None:
                encoder.newPath(start_at, item[2])
            else:
                encoder.newPath(start_at, item[2], rule)
        elif kind == "point":
            point = item[2:4]
            if len(item) == 5:
                junctions[item[1]] = encoder.addPoint(item[2], item[3], item[4], 0)
            else:
                junctions[item[1]] = encoder.addPoint(item[2], item[3])
        elif kind == "tech_via":
            via = db_tech.findVia(item[2])
            if via is None:
                fail(f"{name}: no technology via {item[2]}")
            junctions[item[1]] = encoder.addTechVia(via)
            layer = None
        elif kind == "via":
            via = block.findVia(item[2])
            if via is None:
                fail(f"{name}: the database has no via {item[2]}")
            junctions[item[1]] = encoder.addVia(via)
            layer = None
        elif kind == "rect":
            encoder.addRect(*item[1:5])
            x, y = point
            patches[name].append((layer.getName(), (x + item[1], y + item[2], x + item[3], y + item[4])))
        elif kind == "iterm":
            encoder.addITerm(block.findInst(item[1]).findITerm(item[2]))
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(item[1]))
        elif kind != "rule":
            fail(f"{name}: unsupported wire element {kind}")
    encoder.end()
    net.setWireType(routed["wires"][name]["wire_type"])

# CHECKS
# Every pin of a changed net must be on one piece of its metal, no piece may
# be left without a pin, and no shape may lie above the top layer.
opens = []
dangling = []
above = []
use = {}
for net in nets:
    name = net.getName()
    groups, loose = pieces(net, patches[name])
    if len(groups) > 1:
        opens.append(f"{name}: {len(groups)} pieces, {' | '.join(' '.join(group) for group in groups)}")
    if loose:
        dangling.append(f"{name}: {loose} pieces with no pin")
    for layer, amount in layer_use(net.getWire(), patches[name]).items():
        use.setdefault(name, {})[layer] = amount
        level = db_tech.findLayer(layer).getRoutingLevel() if layer in layers else 0
        if layer.startswith("V"):
            level = db_tech.findLayer(layer).getUpperLayer().getRoutingLevel()
        if level > top_level:
            above.append(f"{name} on {layer}")
if len(block.getInsts()) != instances:
    fail(f"the instance count went from {instances} to {len(block.getInsts())}")

used = [layer for layer in layers if any(layer in use[name] for name in names)]
with open(f"{reports}/route_held_layers.txt", "w") as report:
    report.write("net " + " ".join(used) + "\n")
    for name in names:
        row = [f"{use[name].get(layer, 0) / 1000:.1f}" if not layer.startswith("V") else str(use[name].get(layer, 0))
               for layer in used]
        report.write(f"{name} {' '.join(row)}\n")
    totals = [sum(use[name].get(layer, 0) for name in names) for layer in used]
    report.write("total " + " ".join(f"{value / 1000:.1f}" if not layer.startswith("V") else str(value)
                                     for layer, value in zip(used, totals)) + "\n")

summary_lines = [f"changed_nets {len(nets)}", f"router_violations {routed['violations']}",
                 f"open_nets {len(opens)}", f"dangling_nets {len(dangling)}", f"above_top {len(above)}",
                 f"scratch_seconds {scratch_seconds:.0f}", f"scratch_peak_gb {scratch_memory:.1f}",
                 f"session_peak_gb {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024:.1f}"]
for problem in opens + dangling + above:
    print(f"route_held: {problem}")
if opens or dangling or above:
    with open(f"{reports}/route_held_summary.txt", "w") as summary:
        summary.write("\n".join(summary_lines) + "\n")
    fail(f"{len(opens)} open nets, {len(dangling)} with loose metal, {len(above)} shapes above {top}")

# OUTPUT
output = env["OUTPUT"]
design.writeDb(output + ".tmp")
os.replace(output + ".tmp", output)
summary_lines.append(f"total_seconds {time.time() - begin:.0f}")
with open(f"{reports}/route_held_summary.txt", "w") as summary:
    summary.write("\n".join(summary_lines) + "\n")
print("\n".join(summary_lines))

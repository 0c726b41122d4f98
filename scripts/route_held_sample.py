"""Strips the wires of a mixed sample of the routed top's signal nets, for a
test of flow/eco_route_held.py: short local nets, nets of 100 to 250 um,
nets on partition pins, clock leaf nets, a clock net with a non-default rule,
the nets of the two ports below M7 and the scan-enable net of bus 0's u_cmd_second.skid_data[9]_reg.
Writes the stripped database and the list of its nets.

Usage: openroad -python scripts/route_held_sample.py INPUT.odb OUTPUT.odb NETS.txt
"""
import random
import sys

from openroad import Design, Tech

import odb

if len(sys.argv) != 4:
    sys.exit(__doc__)
source, output, listing = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def spread(net):
    points = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
    xs = [box.xCenter() for box in points]
    ys = [box.yCenter() for box in points]
    return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000


# The top's ports are on M7 but two on M6, which a route held below M7 can
# reach.
def below_m7(net):
    return all(box.getTechLayer().getRoutingLevel() < 7
               for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes())


routed = [net for net in block.getNets()
          if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None
          and len(net.getITerms()) + len(net.getBTerms()) > 1]
span = {net.getName(): spread(net) for net in routed}
partition = {net.getName() for net in routed
             if any(iterm.getInst().getMaster().isBlock() for iterm in net.getITerms())}
signal = [net for net in routed if net.getSigType() == "SIGNAL" and net.getNonDefaultRule() is None
          and not net.getBTerms()]

random.seed(7)
groups = {
    "short": random.sample([n for n in signal if span[n.getName()] < 10 and n.getName() not in partition], 20),
    "long": random.sample([n for n in signal if 100 <= span[n.getName()] <= 250], 15),
    "partition": random.sample([n for n in signal if n.getName() in partition], 12),
    "medium": random.sample([n for n in signal if 10 <= span[n.getName()] < 100 and n.getName() not in partition], 6),
    "clock_leaf": random.sample([n for n in routed if n.getName().startswith("clknet_leaf_")], 3),
    "clock_rule": random.sample([n for n in routed if n.getSigType() == "CLOCK" and n.getNonDefaultRule() is not None
                                 and span[n.getName()] < 20], 1),
    "port": [n for n in routed if n.getSigType() == "SIGNAL" and n.getBTerms() and below_m7(n)],
}
flop = block.findInst(r"u_spine.gen_bus\[0\].u_cmd_second.skid_data\[9\]_reg")
groups["scan_enable"] = [flop.findITerm("SE").getNet()]

chosen = {}
for group, nets in groups.items():
    for net in nets:
        chosen.setdefault(net.getName(), (group, net))
with open(listing, "w") as out:
    for name, (group, net) in chosen.items():
        out.write(name + "\n")
        print(f"{group:12s} {span[name]:7.1f} um {len(net.getITerms()) + len(net.getBTerms()):4d} pins {name}")
        odb.dbWire_destroy(net.getWire())
design.writeDb(output)
print(f"{len(chosen)} nets stripped")

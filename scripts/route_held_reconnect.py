"""Reconnects three spare cells of the routed top, as a metal-only change
would, for a routing test of flow/eco_route_held.py. Each spare's input A
leaves its tie net for an existing signal net whose nearest pin is about
150 um away, and its output drives a new net to input A of another spare.
Every touched net loses its wires. Writes the database and the list of nets
to route. The function of the result does not matter.

Usage: openroad -python scripts/route_held_reconnect.py INPUT.odb OUTPUT.odb NETS.txt
"""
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

CHANGES = [  # spare, the spare that its output drives
    ("spare_sp1_and2_0", "spare_sp2_inv_0"),
    ("spare_sp4_nor2_0", "spare_sp4_buf_0"),
    ("spare_sp7_xor2_0", "spare_sp8_inv_0"),
]


def centre(iterm):
    box = iterm.getBBox()
    return box.xCenter(), box.yCenter()


def distance(a, b):
    return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / 1000


# Candidate nets are plain signal nets between ordinary cells.
candidates = []
for net in block.getNets():
    iterms = list(net.getITerms())
    if (net.getSigType() != "SIGNAL" or net.getNonDefaultRule() is not None or net.getBTerms()
            or net.getName().startswith("spare_") or not 2 <= len(iterms) <= 6 or net.getWire() is None
            or any(iterm.getInst().getMaster().isBlock() for iterm in iterms)):
        continue
    candidates.append(net)

touched = {}
used = set()
for number, (spare_name, load_name) in enumerate(CHANGES, 1):
    spare = block.findInst(spare_name)
    load = block.findInst(load_name)
    spare_input = spare.findITerm("A")
    load_input = load.findITerm("A")
    here = centre(spare_input)
    target = min((net for net in candidates if net.getName() not in used),
                 key=lambda net: (abs(min(distance(here, centre(i)) for i in net.getITerms()) - 150), net.getName()))
    used.add(target.getName())
    reach = min(distance(here, centre(i)) for i in target.getITerms())

    # Spares and their tie nets are dont_touch, which odb enforces on a
    # connection, so the flag is lifted around the edit.
    ties = [spare_input.getNet(), load_input.getNet()]
    for item in (spare, load, *ties):
        item.setDoNotTouch(False)
    for iterm in (spare_input, load_input):
        touched[iterm.getNet().getName()] = iterm.getNet()
        iterm.disconnect()
    new_net = odb.dbNet_create(block, f"eco_route_test_{number}")
    spare_input.connect(target)
    spare.findITerm("Y").connect(new_net)
    load_input.connect(new_net)
    for item in (spare, load, *ties):
        item.setDoNotTouch(True)
    touched[target.getName()] = target
    touched[new_net.getName()] = new_net
    print(f"{spare_name}/A to {target.getName()} (nearest pin {reach:.1f} um), "
          f"{spare_name}/Y to {load_name}/A on {new_net.getName()} "
          f"({distance(centre(spare.findITerm('Y')), centre(load_input)):.1f} um)")

# A net left with one pin keeps no wire and is not routed.
with open(listing, "w") as out:
    for name, net in touched.items():
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        pins = len(net.getITerms()) + len(net.getBTerms())
        if pins > 1:
            out.write(name + "\n")
        print(f"{name}: {pins} pins{'' if pins > 1 else ', not routed'}")
design.writeDb(output)

# Run as: openroad -python -no_splash -exit scripts/picture_data.py, with INPUT (a final database), OUTPUT (.json) and TILE (um)
import json
import math
import os
import sys

import odb


def fail(message):
    print(f"picture_data: FAIL, {message}")
    sys.exit(1)


input_path = os.environ["INPUT"]
output_path = os.environ["OUTPUT"]
tile_um = float(os.environ["TILE"])
if not os.path.exists(input_path):
    fail(f"no database {input_path}")

db = odb.dbDatabase.create()
odb.read_db(db, input_path)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()

die = block.getDieArea()
tile = int(round(tile_um * dbu))
columns = math.ceil(die.dx() / tile)
rows = math.ceil(die.dy() / tile)


def um(value):
    return round(value / dbu, 3)


# CELLS
# Standard-cell area in each tile, without fill and decap (CORE_SPACER).
cells = [[0.0] * columns for _ in range(rows)]
macros = []
placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append({"name": inst.getName().replace("\\", ""), "master": master.getName(),
                       "orientation": inst.getOrient(), "box": [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]})
        continue
    if master.getType() == "CORE_SPACER" or not inst.isPlaced():
        continue
    placed += 1
    for row in range(max(0, box.yMin() // tile), min(rows, (box.yMax() - 1) // tile + 1)):
        low_y = max(box.yMin(), row * tile)
        high_y = min(box.yMax(), (row + 1) * tile)
        for column in range(max(0, box.xMin() // tile), min(columns, (box.xMax() - 1) // tile + 1)):
            low_x = max(box.xMin(), column * tile)
            high_x = min(box.xMax(), (column + 1) * tile)
            cells[row][column] += (high_x - low_x) * (high_y - low_y)
if placed == 0:
    fail(f"{input_path} has no placed standard cell")

# WIRES
# Signal wire length by tile and layer, each segment shared among the tiles
# it crosses along its own direction. Vias are left out.
wires = {}
segments = 0
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
walker = odb.dbWirePathItr()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    walker.begin(net.getWire())
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = shape.layer.getName()
            grid = wires.setdefault(layer, [[0.0] * columns for _ in range(rows)])
            segments += 1
            centre_x = (box.xMin() + box.xMax()) // 2
            centre_y = (box.yMin() + box.yMax()) // 2
            horizontal = box.getDX() >= box.getDY()
            low, high = (box.xMin(), box.xMax()) if horizontal else (box.yMin(), box.yMax())
            position = max(low, 0)
            while position < high:
                step_end = min(high, (position // tile + 1) * tile)
                if horizontal:
                    row, column = centre_y // tile, position // tile
                else:
                    row, column = position // tile, centre_x // tile
                if 0 <= row < rows and 0 <= column < columns:
                    grid[row][column] += step_end - position
                position = step_end
if segments == 0:
    fail(f"{input_path} has no routed signal wire")

# TRACKS
# Track use of a tile on its busiest layer, from M2 up to the highest layer
# that holds a signal wire. A tile's capacity on a layer is its length times
# the layer's tracks across it.
routing = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
top_index = max(index for index, layer in enumerate(routing) if layer.getName() in wires)
used_layers = routing[1:top_index + 1]
empty = [[0.0] * columns for _ in range(rows)]
tile_area = float(tile * tile)
cell_share = [[round(min(1.0, value / tile_area), 4) for value in row] for row in cells]
wire_share = [[round(max(wires.get(layer.getName(), empty)[row][column] * layer.getPitch() / tile_area
                         for layer in used_layers), 4)
               for column in range(columns)] for row in range(rows)]

# SPARE CELLS
# A spare is used once an input has left its tie or its output drives a net
# with a load, as scripts/spare_table.tcl counts them.
def spare_used(inst):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isOutputSignal():
            if net is not None and len(net.getITerms()) > 1:
                return True
        elif net is None or not net.getName().startswith("spare_"):
            return True
    return False


spares = []
used_spares = []
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and inst.isPlaced():
        box = inst.getBBox()
        entry = [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]
        kind = inst.getName().split("_")[2]
        if kind not in ("tielo", "tiehi") and spare_used(inst):
            used_spares.append(entry)
        else:
            spares.append(entry)

# PINS
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins.append([um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())])

summary = {
    "design": block.getName(),
    "source": input_path,
    "die": [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())],
    "tile_um": um(tile),
    "columns": columns,
    "rows": rows,
    "layers": [layer.getName() for layer in used_layers],
    "macros": sorted(macros, key=lambda macro: macro["name"]),
    "pins": sorted(pins),
    "spares": sorted(spares),
    "used_spares": sorted(used_spares),
    "cells": cell_share,
    "wires": wire_share,
}
with open(output_path + ".tmp", "w") as handle:
    json.dump(summary, handle, separators=(",", ":"))
os.replace(output_path + ".tmp", output_path)
peak = max(map(max, wire_share))
print(f"picture_data {summary['design']}: {placed} cells, {len(spares)} free and {len(used_spares)} used spares, {segments} wire segments on "
      f"{summary['layers'][0]} to {summary['layers'][-1]}, {columns} x {rows} tiles of {um(tile)} um, "
      f"peak track use {100 * peak:.0f}%")

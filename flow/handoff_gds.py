import re
import sys

import pya

# Globals from klayout -rd: partition_gds, top_gds, top_def, empty_ok, report.

PARTITION = "npe_partition"
TOP = "pawnee_npe"


def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def instance_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def survey(path, top_name):
    layout = pya.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        failures.append(f"{path}: top cells {tops}, expected {top_name}")
        return None
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        if not name.startswith(tuple(empty_ok.split())):
            failures.append(f"{path}: cell {name} has no layout")
    return layout, empty


failures = []
lines = []

# PARTITION
partition = survey(partition_gds, PARTITION)
if partition:
    layout, empty = partition
    cell = layout.cell(PARTITION)
    partition_layers = layer_counts(layout, cell)
    partition_children = instance_counts(cell)
    macros = {name: partition_children.get(name, 0) for name in empty}
    lines.append(
        f"{partition_gds}: top cell {PARTITION}, {layout.cells()} cells, "
        f"{sum(partition_layers.values())} shapes of its own on {len(partition_layers)} layers; "
        "empty cells: " + (", ".join(f"{name} ({count} placed)" for name, count in macros.items()) or "none")
    )

# TOP
# The partition's cell in the merged file must be its own layout, placed once
# for each instance of the top's DEF.
placed = 0
with open(top_def) as handle:
    for line in handle:
        if re.match(rf"^\s*-\s+\S+\s+{PARTITION}\b", line):
            placed += 1
top = survey(top_gds, TOP)
if top and partition:
    layout, empty = top
    top_cell = layout.cell(TOP)
    merged = layout.cell(PARTITION)
    if merged is None:
        failures.append(f"{top_gds}: no cell {PARTITION}")
    else:
        merged_layers = layer_counts(layout, merged)
        if merged_layers != partition_layers:
            failures.append(f"{top_gds}: {PARTITION} differs from {partition_gds} in its shapes by layer")
        if instance_counts(merged) != partition_children:
            failures.append(f"{top_gds}: {PARTITION} differs from {partition_gds} in its child cells")
        instances = instance_counts(top_cell).get(PARTITION, 0)
        if instances != placed or placed == 0:
            failures.append(f"{top_gds}: {instances} instances of {PARTITION}, {placed} in {top_def}")
        macro_cells = [name for name in empty if layout.cell(name).parent_cells()]
        match = "the same as" if not failures else "against"
        lines.append(
            f"{top_gds}: top cell {TOP}, {layout.cells()} cells, {instances} instances of {PARTITION} "
            f"({placed} in the DEF), whose cell has {sum(merged_layers.values())} shapes of its own, by layer "
            f"and with its child cells {match} {partition_gds}; empty cells: " + (", ".join(macro_cells) or "none")
        )

with open(report, "w") as handle:
    for line in lines + [f"FAIL {failure}" for failure in failures]:
        print(line)
        handle.write(line + "\n")
if failures:
    print(f"handoff_gds: FAIL, {len(failures)} faults")
    sys.exit(1)
print("handoff_gds: PASS")

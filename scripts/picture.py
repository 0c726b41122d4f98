#!/usr/bin/env python3
import argparse
import json
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLACEMENT_BINS = [0.01, 0.2, 0.4, 0.6, 0.8]
PLACEMENT_COLOURS = ["#deebf7", "#b7d4ea", "#84bcdb", "#4a98c9", "#1c6aa8"]
ROUTING_BINS = [0.01, 0.2, 0.4, 0.6, 0.8]
ROUTING_COLOURS = ["#fee391", "#fdb44b", "#f7782f", "#dc3b1e", "#99000d"]

LABELS = [
    (r"gen_partition\[(\d+)\]", "partition {0}"),
    (r"g_slot\[(\d+)\]", "slot {0}"),
    (r"u_(\w+?)_ram", "{0}"),
]

TEXT = db.TextGenerator.default_generator()


def fail(message):
    print(f"picture: FAIL, {message}")
    sys.exit(1)


def label_of(macro):
    for pattern, text in LABELS:
        match = re.search(pattern, macro["name"])
        if match:
            return text.format(*match.groups())
    return macro["master"]


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, fill, frame=None, width=1, solid=True):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame or fill, width, solid))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    # Text as polygons, so that its size follows the drawing's scale.
    def text(self, layer, string, x, y, height, anchor="left", vertical=False):
        region = TEXT.text(string, self.layout.dbu, height / TEXT.dheight())
        box = region.bbox()
        shift_x = {"left": -box.left, "centre": -box.center().x, "right": -box.right}[anchor]
        region.move(shift_x, -box.center().y)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        region.move(int(round(x / self.layout.dbu)), int(round(y / self.layout.dbu)))
        self.top.shapes(layer).insert(region)
        return box.width() * self.layout.dbu

    def save(self, path, view, width, height):
        panel = lay.LayoutView()
        panel.set_config("background-color", "#ffffff")
        panel.set_config("grid-visible", "false")
        panel.set_config("text-visible", "false")
        index = panel.show_layout(self.layout, False)
        panel.clear_layers()
        # Later entries of the list are drawn over earlier ones.
        for layer, fill, frame, line_width, solid in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{self.layout.get_info(layer).layer}/0@{index + 1}"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.width = line_width
            node.dither_pattern = 0 if solid else 1
            panel.insert_layer(panel.end_layers(), node)
        panel.max_hier()
        panel.save_image_with_options(path, width, height, 0, 2, 0, view, False)


def bin_of(value, bins):
    chosen = -1
    for number, bottom in enumerate(bins):
        if value >= bottom:
            chosen = number
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("output")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        with open(args.data) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.data}: {error}")
    for key in ("design", "die", "tile_um", "columns", "rows", "layers", "macros", "pins", "spares", "cells", "wires"):
        if key not in data:
            fail(f"{args.data} has no {key}")
    if len(data["cells"]) != data["rows"] or len(data["wires"]) != data["rows"]:
        fail(f"{args.data} has {len(data['cells'])} and {len(data['wires'])} tile rows, not {data['rows']}")

    # PANELS
    # Side by side for a near-square die, one above the other for a wide one.
    x0, y0, x1, y1 = data["die"]
    die_width, die_height = x1 - x0, y1 - y0
    beside = die_width < 1.5 * die_height
    margin = 0.04 * die_width
    gap = 0.08 * die_width
    total_width = 2 * margin + (2 * die_width + gap if beside else die_width)
    scale = args.width / total_width
    text_height = 13 / scale
    title_height = 16 / scale
    band_above = 2.4 * title_height
    band_below = 5.5 * text_height
    panel_height = band_above + die_height + band_below
    total_height = 2 * margin + (panel_height if beside else 2 * panel_height + gap / 2)
    if beside:
        origins = [(margin, margin + band_below), (margin + die_width + gap, margin + band_below)]
    else:
        origins = [(margin, margin + panel_height + gap / 2 + band_below), (margin, margin + band_below)]

    canvas = Canvas()
    placement_layers = [canvas.layer(colour) for colour in PLACEMENT_COLOURS]
    routing_layers = [canvas.layer(colour) for colour in ROUTING_COLOURS]
    macro_fill = canvas.layer("#c9ccd1", "#3a3f47", width=2)
    macro_frame = canvas.layer("#3a3f47", "#3a3f47", width=2, solid=False)
    pin_layer = canvas.layer("#d62728")
    spare_layer = canvas.layer("#17a34a")
    used_layer = canvas.layer("#d6249f")
    die_layer = canvas.layer("#000000", "#000000", width=2, solid=False)
    ink = canvas.layer("#111111")
    tile = data["tile_um"]

    panels = [
        ("placement", data["cells"], PLACEMENT_BINS, placement_layers, f"{data['design']} cell area"),
        ("routing", data["wires"], ROUTING_BINS, routing_layers,
         f"{data['design']} track use on the busiest of {data['layers'][0]} to {data['layers'][-1]}"),
    ]
    for (kind, grid, bins, layers, title), (left, bottom) in zip(panels, origins):
        # TILES
        for row, values in enumerate(grid):
            for column, value in enumerate(values):
                chosen = bin_of(value, bins)
                if chosen < 0:
                    continue
                canvas.box(layers[chosen], left + column * tile, bottom + row * tile,
                           left + min(die_width, (column + 1) * tile), bottom + min(die_height, (row + 1) * tile))

        # MACROS
        for macro in data["macros"]:
            mx0, my0, mx1, my1 = macro["box"]
            canvas.box(macro_fill if kind == "placement" else macro_frame,
                       left + mx0 - x0, bottom + my0 - y0, left + mx1 - x0, bottom + my1 - y0)
            label = label_of(macro)
            if macro["orientation"] != "R0" and kind == "placement":
                label += f", {macro['orientation']}"
            vertical = (my1 - my0) > 1.5 * (mx1 - mx0)
            room = (my1 - my0) if vertical else (mx1 - mx0)
            height = min(text_height, 0.9 * room / (len(label) * TEXT.dwidth() / TEXT.dheight()))
            canvas.text(ink, label, left + (mx0 + mx1) / 2 - x0, bottom + (my0 + my1) / 2 - y0, height,
                        anchor="centre", vertical=vertical)

        # SPARE CELLS
        # Each spare is marked at its centre, since a cell is below a pixel.
        if kind == "placement":
            mark = 1.5 / scale
            for sx0, sy0, sx1, sy1 in data["spares"]:
                centre_x = left + (sx0 + sx1) / 2 - x0
                centre_y = bottom + (sy0 + sy1) / 2 - y0
                canvas.box(spare_layer, centre_x - mark, centre_y - mark, centre_x + mark, centre_y + mark)
            for sx0, sy0, sx1, sy1 in data.get("used_spares", []):
                centre_x = left + (sx0 + sx1) / 2 - x0
                centre_y = bottom + (sy0 + sy1) / 2 - y0
                canvas.box(used_layer, centre_x - mark, centre_y - mark, centre_x + mark, centre_y + mark)

        # PINS
        if kind == "placement":
            mark = 1.5 / scale
            for px0, py0, px1, py1 in data["pins"]:
                centre_x = left + (px0 + px1) / 2 - x0
                centre_y = bottom + (py0 + py1) / 2 - y0
                canvas.box(pin_layer, centre_x - mark, centre_y - mark, centre_x + mark, centre_y + mark)

        canvas.box(die_layer, left, bottom, left + die_width, bottom + die_height)
        canvas.text(ink, title, left, bottom + die_height + band_above / 2, title_height)

        # LEGEND
        key_y = bottom - 1.6 * text_height
        key_x = left
        swatch = text_height
        for number, (bottom_value, layer) in enumerate(zip(bins, layers)):
            top_value = bins[number + 1] if number + 1 < len(bins) else None
            if top_value is None:
                words = f"{100 * bottom_value:.0f}% and more"
            else:
                words = f"{max(1, 100 * bottom_value):.0f} to {100 * top_value:.0f}%"
            canvas.box(layer, key_x, key_y - swatch / 2, key_x + swatch, key_y + swatch / 2)
            key_x += 1.4 * swatch + canvas.text(ink, words, key_x + 1.4 * swatch, key_y, text_height) + 1.5 * swatch

        # SCALE BAR AND NOTES
        notes_y = bottom - 3.8 * text_height
        bar = 10 ** len(str(int(die_width / 6))) / 10
        bar = max(step * bar for step in (1, 2, 5) if step * bar <= die_width / 6)
        canvas.box(ink, left, notes_y - swatch / 6, left + bar, notes_y + swatch / 6)
        notes_x = left + bar + 0.6 * swatch
        notes_x += canvas.text(ink, f"{bar:g} um", notes_x, notes_y, text_height) + 1.5 * swatch
        notes_x += canvas.text(ink, f"tiles of {tile:g} um", notes_x, notes_y, text_height) + 1.5 * swatch
        if kind == "placement":
            canvas.box(pin_layer, notes_x, notes_y - swatch / 4, notes_x + swatch / 2, notes_y + swatch / 4)
            notes_x += swatch + canvas.text(ink, "signal pin", notes_x + swatch, notes_y, text_height) + 1.5 * swatch
            canvas.box(spare_layer, notes_x, notes_y - swatch / 4, notes_x + swatch / 2, notes_y + swatch / 4)
            notes_x += swatch + canvas.text(ink, f"spare cell ({len(data['spares'])})", notes_x + swatch, notes_y,
                                            text_height) + 1.5 * swatch
            if data.get("used_spares"):
                canvas.box(used_layer, notes_x, notes_y - swatch / 4, notes_x + swatch / 2, notes_y + swatch / 4)
                canvas.text(ink, f"spare cell in use ({len(data['used_spares'])})", notes_x + swatch, notes_y,
                            text_height)

    view = db.DBox(0, 0, total_width, total_height)
    canvas.save(args.output, view, args.width, int(round(args.width * total_height / total_width)))
    print(f"picture {data['design']}: {args.output}, {args.width} x {int(round(args.width * total_height / total_width))} px")


if __name__ == "__main__":
    main()

"""Picture of the ECO revision: the cells that the edit added, against the base's cells, the walker and the room kept for ECO cells."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import macro_sizes

PLACED = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
ROOM = re.compile(r"PLACEMENT \+ PARTIAL \S+ RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)")
SKIPPED = ("FILLER", "DECAP", "TAPCELL")
WALKER = "u_table.u_walker."

COLOURS = {"cells": 0x3A3A3A, "walker": 0x9A7A10, "macro": 0xBBBBBB, "die": 0xFFFFFF,
           "room": 0x00E0E0, "added": 0xFF2020}


def components(text, path):
    found = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not found:
        sys.exit("eco picture: no COMPONENTS in " + path)
    cells = {}
    for entry in found.group(1).split(";"):
        placed = PLACED.search(entry)
        if placed:
            name, master, x, y, orient = placed.groups()
            cells[name] = (master, int(x), int(y), orient)
    return cells


def main(base_path, eco_path, png_path, lef_files):
    sizes = macro_sizes(lef_files)
    base = components(open(base_path).read(), base_path)
    text = open(eco_path).read()
    eco = components(text, eco_path)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    rooms = [[int(value) for value in found] for found in ROOM.findall(text)]
    if not rooms:
        sys.exit("eco picture: no partial placement blockage (the ECO room) in " + eco_path)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("cgp_eco")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}

    # die and room as frames of four thin boxes
    def frame(x0, y0, x1, y1, layer, width):
        for box in (db.Box(x0, y0, x1, y0 + width), db.Box(x0, y1 - width, x1, y1),
                    db.Box(x0, y0, x0 + width, y1), db.Box(x1 - width, y0, x1, y1)):
            top.shapes(layers[layer]).insert(box)

    frame(*die, "die", round(0.4 * dbu))
    for room in rooms:
        frame(*room, "room", round(0.6 * dbu))

    added = 0
    # an added cell is drawn 0.8 um larger on each side, so that a single cell shows
    halo = round(0.8 * dbu)
    for name, (master, x, y, orient) in eco.items():
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            sys.exit(f"eco picture: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + round(width * dbu), y + round(height * dbu))
        if master.startswith("fakeram"):
            layer = "macro"
        elif name not in base:
            layer = "added"
            box = box.enlarged(halo, halo)
            added += 1
        elif name.lstrip("\\").startswith(WALKER):
            layer = "walker"
        else:
            layer = "cells"
        top.shapes(layers[layer]).insert(box)
    if not added:
        sys.exit("eco picture: no cell of the ECO layout is missing from the base")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for name, colour in COLOURS.items():
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    width = 1000
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)
    print(f"eco picture: {added} added cells drawn into {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])

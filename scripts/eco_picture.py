"""Picture of the ECO revision: the spares that the edit took and those left free, against the base's cells and the walker."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import macro_sizes

PLACED = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
TAKEN = re.compile(r"^spare (\S+) ", re.M)
SKIPPED = ("FILLER", "DECAP", "TAPCELL")
WALKER = "u_table.u_walker."

COLOURS = {"cells": 0x3A3A3A, "walker": 0x9A7A10, "macro": 0xBBBBBB, "die": 0xFFFFFF,
           "free": 0x00C0C0, "taken": 0xFF2020}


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


def main(eco_path, summary_path, png_path, lef_files):
    sizes = macro_sizes(lef_files)
    text = open(eco_path).read()
    eco = components(text, eco_path)
    taken = set(TAKEN.findall(open(summary_path).read()))
    if not taken:
        sys.exit("eco picture: no spare listed in " + summary_path)
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("cgp_eco")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(COLOURS)}
    width = round(0.4 * dbu)
    for box in (db.Box(die[0], die[1], die[2], die[1] + width), db.Box(die[0], die[3] - width, die[2], die[3]),
                db.Box(die[0], die[1], die[0] + width, die[3]), db.Box(die[2] - width, die[1], die[2], die[3])):
        top.shapes(layers["die"]).insert(box)

    # a spare is drawn larger on each side, so that a single cell shows
    counts = {"taken": 0, "free": 0}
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
        elif name in taken:
            layer = "taken"
            box = box.enlarged(round(0.8 * dbu), round(0.8 * dbu))
        elif name.startswith("spare_") and not master.startswith("TIE"):
            layer = "free"
            box = box.enlarged(round(0.4 * dbu), round(0.4 * dbu))
        elif name.lstrip("\\").startswith(WALKER):
            layer = "walker"
        else:
            layer = "cells"
        if layer in counts:
            counts[layer] += 1
        top.shapes(layers[layer]).insert(box)
    if counts["taken"] != len(taken):
        sys.exit(f"eco picture: {counts['taken']} of the {len(taken)} spares listed are in the layout")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    # taken spares drawn last, on top
    for name, colour in sorted(COLOURS.items(), key=lambda item: item[0] == "taken"):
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
    print(f"eco picture: {counts['taken']} taken and {counts['free']} free spares drawn into {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])

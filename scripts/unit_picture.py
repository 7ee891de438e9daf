"""Picture of a placed or routed DEF: macros, keep-outs and the cells of each unit in colours of their own."""
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("intake", "u_intake.", 0xE6194B),
    ("walker", "u_table.u_walker.", 0xFFE119),
    ("training", "u_table.u_training.", 0x3CB44B),
    ("banks", "u_table.u_bank", 0x4363D8),
    ("table", "u_table.", 0x911EB4),
    ("candidate queue", "u_candidate_queue.", 0xF58231),
    ("output", "u_output.", 0x42D4F4),
    ("registers", "u_registers.", 0xF032E6),
    ("ring node", "u_ring_node.", 0xBFEF45),
]
OTHER = 0x808080
MACRO = 0xDDDDDD


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main(def_path, png_path, lef_files):
    sizes = macro_sizes(lef_files)
    text = open(def_path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        sys.exit("unit picture: no COMPONENTS in " + def_path)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("cgp")
    layers = {}
    for index, (name, _, _) in enumerate(UNITS):
        layers[name] = layout.layer(index + 1, 0)
    layers["other"] = layout.layer(20, 0)
    layers["macro"] = layout.layer(21, 0)
    layers["die"] = layout.layer(22, 0)
    # the die's outline as a frame of four thin boxes
    frame = round(0.4 * dbu)
    x0, y0, x1, y1 = die
    for box in (db.Box(x0, y0, x1, y0 + frame), db.Box(x0, y1 - frame, x1, y1),
                db.Box(x0, y0, x0 + frame, y1), db.Box(x1 - frame, y0, x1, y1)):
        top.shapes(layers["die"]).insert(box)

    placed = 0
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.group(1).split(";"):
        found = pattern.search(entry)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            sys.exit(f"unit picture: no size for {master}")
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
        if master.startswith("fakeram"):
            layer = "macro"
        else:
            layer = "other"
            for unit, prefix, _ in UNITS:
                if name.lstrip("\\").startswith(prefix):
                    layer = unit
                    break
        top.shapes(layers[layer]).insert(box)
        placed += 1
    if not placed:
        sys.exit("unit picture: no placed component")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.max_hier()
    colours = {name: colour for name, _, colour in UNITS}
    colours.update({"other": OTHER, "macro": MACRO, "die": 0xFFFFFF})
    # unnamed cells (repair, clock and hold buffers) go first, so that the units are drawn over them
    order = ["other", "die", "macro"] + [name for name, _, _ in UNITS]
    for name in order:
        layer = layers[name]
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    width = 1000
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)
    print(f"unit picture: {placed} cells and macros drawn into {png_path}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
